# ============================================================================
# cmc_dir.toml: sign-off configuration of the directory partition
# ============================================================================

include = ["signoff/cmc_dir.limits.toml", "signoff/cmc_dir.budgets.toml"]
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
