# Slice partition: port budgets, outside the partition, from the mean clock
# arrival at its registers

# L2 channels: the top's 445 ps and 30 ps of top wire
[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Links to the directory: 70% of the period outside
[[timing.port]]
name       = ["up_*", "down_*"]
modes      = ["func"]
input_pct  = [0, 70]
output_pct = [0, 70]

# Reset: 60% outside, since the slice clears its L2 port registers from
# rst_n at the pin, through two gates
[[timing.port]]
name       = ["rst_n"]
modes      = ["func"]
input_pct  = [0, 60]

# Scan ports, and every port in shift mode
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0
