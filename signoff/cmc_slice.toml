# ============================================================================
# cmc_slice.toml: sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/cmc_slice.limits.toml", "signoff/cmc_slice.budgets.toml", "signoff/cmc_slice.rebuilt.toml"]
design  = "designs/cmc_slice.json"

[files]
synth = "build/flow/cmc_slice/results/asap7/cmc_slice/base/1_2_yosys.v"
odb   = "build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.odb"
gds   = "build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cmc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmc_slice.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Inside the other partition, for the bench at the top
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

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
names  = ["l2_rsp_data[134]", "l2_wb_data[133]", "up_flit[69]", "up_flit[68]", "up_flit[7]", "up_flit[6]"]
reason = "reserved bits that the interface gives as 0, and the upper type bits, which no message from a slice uses; the top ties them again"

[[allow]]
what   = "unread_input"
names  = ["l2_req_data[63]", "l2_req_data[16]", "l2_req_data[17]", "l2_req_data[18]", "l2_req_data[19]", "l2_req_data[20]", "l2_req_data[21]", "l2_req_data[22]", "l2_req_data[23]", "l2_req_data[2]", "l2_req_data[3]", "l2_req_data[4]", "l2_req_data[5]", "l2_req_data[6]", "l2_req_data[7]", "l2_req_data[8]", "l2_req_data[9]", "l2_req_data[10]", "l2_req_data[11]", "l2_req_data[12]", "l2_req_data[13]", "l2_req_data[14]", "l2_req_data[15]", "down_flit[7]"]
reason = "reserved request bits, the byte offset PA[7:0] within a 256-byte tile, and the down flit's reserved bit 7, all ignored by the interface"
