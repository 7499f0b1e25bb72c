# ============================================================================
# cmc_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/cmc_top.limits.toml", "signoff/cmc_top.rebuilt.toml"]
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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of either response is always 0"

[[allow]]
what   = "constant_output"
names  = ["l2_0_rsp_data[134]", "l2_1_rsp_data[134]", "l2_2_rsp_data[134]", "l2_3_rsp_data[134]", "l2_0_wb_data[133]", "l2_1_wb_data[133]", "l2_2_wb_data[133]", "l2_3_wb_data[133]"]
reason = "reserved bit 134 of a response and bit 5 of the writeback tag (below 32 with at most 28 pending entries), driven low by the slices and tied at the top so that the ports keep an arc"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the widest writable register field is the 10-bit threshold, so write data above bit 9 and the strobes of bytes 2 and 3 select nothing"

[[allow]]
what   = "unread_input"
names  = ["fe_cmd_data[52]", "fe_cmd_data[53]", "fe_cmd_data[54]", "fe_cmd_data[55]", "fe_cmd_data[60]", "fe_cmd_data[61]", "fe_cmd_data[62]"]
reason = "reserved bits of the transition command between its tag, flush and first-line fields, as at the directory's cmd_data"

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
