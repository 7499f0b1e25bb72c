# ============================================================================
# cmc_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/cmc_top.limits.toml"
design  = "designs/cmc_top.json"

[files]
synth = "build/flow/cmc_top/results/asap7/cmc_top/base/1_2_yosys.v"
odb   = "build/flow/cmc_top/results/asap7/cmc_top/base/6_final.odb"
gds   = "build/flow/cmc_top/results/asap7/cmc_top/base/6_final.gds"

# The partitions' hand-off views, as their -views targets write them. Trial
# views elsewhere are named by -D partition_views=FOLDER.
[vars]
partition_views = "build/views"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cmc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmc_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cmc_top.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions and black boxes
# ----------------------------------------------------------------------------
[[macro]]
name = "cmc_slice"
lef  = "$partition_views/cmc_slice/cmc_slice.lef"
gds  = "$partition_views/cmc_slice/cmc_slice.gds"
lib  = { slow = "$partition_views/cmc_slice/cmc_slice_slow.lib", typical = "$partition_views/cmc_slice/cmc_slice_typical.lib", fast = "$partition_views/cmc_slice/cmc_slice_fast.lib" }

[[macro]]
name = "cmc_dir"
lef  = "$partition_views/cmc_dir/cmc_dir.lef"
gds  = "$partition_views/cmc_dir/cmc_dir.gds"
lib  = { slow = "$partition_views/cmc_dir/cmc_dir_slow.lib", typical = "$partition_views/cmc_dir/cmc_dir_typical.lib", fast = "$partition_views/cmc_dir/cmc_dir_fast.lib" }

[[macro]]
name  = "thermal_sensor"
lef   = "views/thermal_sensor.lef"
lib   = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["sim/thermal_sensor.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously at the port and pass a two-flop synchroniser on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "in test modes the resets are scan-controlled inputs and their synchronisers shift as ordinary chain flops"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the top's own logic forms chains 20 to 23"
