# Directory partition: port budgets, outside the partition, from the mean
# clock arrival at its registers

# Links to the four slices and the reset: 70% of the period outside
[[timing.port]]
name       = ["s0_*", "s1_*", "s2_*", "s3_*", "rst_n"]
modes      = ["func"]
input_pct  = [0, 70]
output_pct = [0, 70]

# Command and done queues, registered in the top at both ends: 50%
[[timing.port]]
name       = ["cmd_*", "done_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports, and every port in shift mode
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0
