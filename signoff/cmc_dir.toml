# ============================================================================
# cmc_dir.toml: sign-off configuration of the directory partition
# ============================================================================

include = ["signoff/cmc_dir.limits.toml", "signoff/cmc_dir.budgets.toml", "signoff/cmc_dir.rebuilt.toml"]
design  = "designs/cmc_dir.json"

[files]
synth = "build/flow/cmc_dir/results/asap7/cmc_dir/base/1_2_yosys.v"
odb   = "build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.odb"
gds   = "build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cmc_dir.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmc_dir.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Inside the other partition, for the bench at the top
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Inside the other partition, for the bench at the top
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The top's black box, for the bench at the top
[[macro]]
name  = "thermal_sensor"
model = ["sim/thermal_sensor.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s0_down_flit[5]", "s0_down_flit[7]", "s1_down_flit[5]", "s1_down_flit[7]", "s2_down_flit[5]", "s2_down_flit[7]", "s3_down_flit[5]", "s3_down_flit[7]"]
reason = "bit 5 of the down link's transaction index, since the directory has 32 entries, and reserved bit 7, both given as 0"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]"]
reason = "reserved bits of the transition command between its tag, flush and first-line fields"

[[allow]]
what   = "unread_input"
names  = ["s0_up_flit[5]", "s0_up_flit[6]", "s0_up_flit[7]", "s0_up_flit[8]", "s0_up_flit[9]", "s0_up_flit[10]", "s0_up_flit[11]", "s0_up_flit[12]", "s0_up_flit[13]", "s0_up_flit[14]", "s0_up_flit[15]", "s0_up_flit[16]", "s0_up_flit[17]", "s0_up_flit[18]", "s0_up_flit[19]", "s0_up_flit[20]", "s0_up_flit[21]", "s0_up_flit[22]", "s0_up_flit[23]", "s0_up_flit[24]", "s0_up_flit[25]", "s0_up_flit[26]", "s0_up_flit[27]", "s0_up_flit[28]", "s0_up_flit[29]", "s0_up_flit[30]", "s0_up_flit[31]", "s0_up_flit[32]", "s0_up_flit[33]", "s1_up_flit[5]", "s1_up_flit[6]", "s1_up_flit[7]", "s1_up_flit[8]", "s1_up_flit[9]", "s1_up_flit[10]", "s1_up_flit[11]", "s1_up_flit[12]", "s1_up_flit[13]", "s1_up_flit[14]", "s1_up_flit[15]", "s1_up_flit[16]", "s1_up_flit[17]", "s1_up_flit[18]", "s1_up_flit[19]", "s1_up_flit[20]", "s1_up_flit[21]", "s1_up_flit[22]", "s1_up_flit[23]", "s1_up_flit[24]", "s1_up_flit[25]", "s1_up_flit[26]", "s1_up_flit[27]", "s1_up_flit[28]", "s1_up_flit[29]", "s1_up_flit[30]", "s1_up_flit[31]", "s1_up_flit[32]", "s1_up_flit[33]", "s2_up_flit[5]", "s2_up_flit[6]", "s2_up_flit[7]", "s2_up_flit[8]", "s2_up_flit[9]", "s2_up_flit[10]", "s2_up_flit[11]", "s2_up_flit[12]", "s2_up_flit[13]", "s2_up_flit[14]", "s2_up_flit[15]", "s2_up_flit[16]", "s2_up_flit[17]", "s2_up_flit[18]", "s2_up_flit[19]", "s2_up_flit[20]", "s2_up_flit[21]", "s2_up_flit[22]", "s2_up_flit[23]", "s2_up_flit[24]", "s2_up_flit[25]", "s2_up_flit[26]", "s2_up_flit[27]", "s2_up_flit[28]", "s2_up_flit[29]", "s2_up_flit[30]", "s2_up_flit[31]", "s2_up_flit[32]", "s2_up_flit[33]", "s3_up_flit[5]", "s3_up_flit[6]", "s3_up_flit[7]", "s3_up_flit[8]", "s3_up_flit[9]", "s3_up_flit[10]", "s3_up_flit[11]", "s3_up_flit[12]", "s3_up_flit[13]", "s3_up_flit[14]", "s3_up_flit[15]", "s3_up_flit[16]", "s3_up_flit[17]", "s3_up_flit[18]", "s3_up_flit[19]", "s3_up_flit[20]", "s3_up_flit[21]", "s3_up_flit[22]", "s3_up_flit[23]", "s3_up_flit[24]", "s3_up_flit[25]", "s3_up_flit[26]", "s3_up_flit[27]", "s3_up_flit[28]", "s3_up_flit[29]", "s3_up_flit[30]", "s3_up_flit[31]", "s3_up_flit[32]", "s3_up_flit[33]"]
reason = "the up link's count field (bits 33 to 8), which only the directory's Range messages use, its reserved bits 7 and 6, and bit 5 of the transaction index, since the directory has 32 entries"
