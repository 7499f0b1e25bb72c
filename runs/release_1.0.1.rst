.. ===========================================================================
.. release_1.0.1.rst: release 1.0.1 record, written by scripts/release_record.py
.. ===========================================================================

==============================
Release 1.0.1
==============================

1 Build
=======

Release 1.0.1 is the design at commit 0b8199dfd9a8, built from a clean clone
(an empty build folder) with the commands below, run in the clone in this
order. Commands on one line with ``&`` ran side by side.

::

    make -j4 signoff SIGNOFF_FLAGS=--release
    make handoff
    git pull --ff-only
    make -j4 signoff SIGNOFF_FLAGS=--release
    make handoff

The clone was made at commit 3b19f0a into an empty folder, with the
specification's locked limits beside it. The first make signoff built every
level to GDS and signed off the slice and the directory with the release
bars. The top's run failed rebuilt alone: the flow of this commit builds
another top than release 1.0's, whose Liberty views were still the committed
ones, so the three Liberty files differed from the built ones (657 to 822
entries, the clk cell_fall arc at FF 131.8 ps committed against 271.6 ps
built). make stopped there, before the reset and scan simulations and the
reports, and make handoff then wrote every level's views and the hand-off
folder.

The top's Liberty views had been committed in a4d759f from fx_1, a build of
the same flow from an empty work folder in the working checkout, which
equals the clone's top in 4_cts.odb, 6_final.odb, the netlist, the SPEF, the
GDS and every view (runs/top_repeat.rst section 7). The pull brought commit
0b8199d, whose changes since 3b19f0a are the top's three Liberty views, the
top's rows of runs/signoff.csv, the README, the datasheet and run records,
and no flow input. The second make signoff rebuilt no flow stage (each stage
of every level had nothing to be done, and each final stage was up to date),
wrote every level's views again with equal content, and ended SIGNOFF PASS
at every level, with the reset and scan simulations and every report after
it. make handoff then wrote the hand-off folder again, so that its
commit.txt names the pulled commit, and section 5 compares that folder.

Section 3 gives the summary lines of all four logs, so the first make's
SIGNOFF FAIL of the top stands there among them.

The clone's tracked files were unchanged after the build. This page was
written from the clone's build folder by::

    scripts/release_1.0.1_record.sh CACHE

This page was written in a checkout at commit 4d0338f136bd, which changes these files since the build: README.rst, doc/design_review.rst, doc/integration.rst, doc/layout_small.png, runs/pictures/cmc_top_release_1.0.1.png, runs/release_1.0.1.rst, runs/release_1.0.rst, runs/runs.rst, scripts/release_1.0.1_record.sh.
Of the 166 committed files that the three sign-off runs read and hashed
(report.json, inputs), none differs from this commit's copy.

2 Verdicts
==========

Each level's sign-off run is given below, from its report.json.

=========  =======  ============  ======  ===  ======  =======
Level      Verdict  Release bars  Passed  N/A  Failed  signoff
=========  =======  ============  ======  ===  ======  =======
cmc_slice  PASS     yes           30      4    none    1.6d
cmc_dir    PASS     yes           30      4    none    1.6d
cmc_top    PASS     yes           31      3    none    1.6d
=========  =======  ============  ======  ===  ======  =======

The main figures of those runs are given below (setup at SS and hold at FF in
func mode, utilization, IR drop, power in mW, DRC count, placed cells, and
mutants caught over all modules and in control logic).

=========  ========  ========  =====  =====  =====  ===  =====  =============
Level      Setup SS  Hold FF   Util.  IR     Power  DRC  Cells  Mutants
=========  ========  ========  =====  =====  =====  ===  =====  =============
cmc_slice  +25.2 ps  +7.1 ps   52.3%  0.36%  31.7   0    25885  93.3% / 95.0%
cmc_dir    +2.0 ps   +3.5 ps   53.9%  0.60%  37.2   0    31609  96.7% / 85.0%
cmc_top    +28.3 ps  +11.8 ps  57.9%  1.34%  171.8  0    15825  86.7% / 90.0%
=========  ========  ========  =====  =====  =====  ===  =====  =============

Each level's verdict in release 1.0's build and in this one is given below.

=========  ===========  =============
Level      Release 1.0  Release 1.0.1
=========  ===========  =============
cmc_slice  PASS         PASS
cmc_dir    PASS         PASS
cmc_top    PASS         PASS
=========  ===========  =============

Of the 303 figures in release 1.0's report.json files, those that differ
in this release's are given below.

=========  ===================================  ===================  ===================
Level      Figure                               Release 1.0          Release 1.0.1
=========  ===================================  ===================  ===================
cmc_slice  rtl_simulation_s                     13.847999999999999   17.798
cmc_dir    rtl_simulation_s                     15.187999999999999   16.671
cmc_top    cell_area_um2                        2143.97442           2143.9161
cmc_top    clock_arrival_clk_capture_FF_ns      0.28556346244131453  0.2840440058685446
cmc_top    clock_arrival_clk_capture_SS_ns      0.4503439419014085   0.44835802406103287
cmc_top    clock_arrival_clk_capture_TT_ns      0.34453807218309856  0.34284242312206575
cmc_top    clock_arrival_clk_func_FF_ns         0.28556346244131453  0.2840440058685446
cmc_top    clock_arrival_clk_func_SS_ns         0.4503439419014085   0.44835802406103287
cmc_top    clock_arrival_clk_func_TT_ns         0.34453807218309856  0.34284242312206575
cmc_top    clock_arrival_clk_shift_FF_ns        0.28556346244131453  0.2840440058685446
cmc_top    clock_arrival_clk_shift_SS_ns        0.4503439419014085   0.44835802406103287
cmc_top    clock_arrival_clk_shift_TT_ns        0.34453807218309856  0.34284242312206575
cmc_top    clock_arrival_reg_clk_capture_FF_ns  0.2546009655172414   0.254541275862069
cmc_top    clock_arrival_reg_clk_capture_SS_ns  0.4367941609195402   0.4364784022988506
cmc_top    clock_arrival_reg_clk_capture_TT_ns  0.31948535632183905  0.31932232183908044
cmc_top    clock_arrival_reg_clk_func_FF_ns     0.2546009655172414   0.254541275862069
cmc_top    clock_arrival_reg_clk_func_SS_ns     0.4367941609195402   0.4364784022988506
cmc_top    clock_arrival_reg_clk_func_TT_ns     0.31948535632183905  0.31932232183908044
cmc_top    clock_arrival_reg_clk_shift_FF_ns    0.2546009655172414   0.254541275862069
cmc_top    clock_arrival_reg_clk_shift_SS_ns    0.4367941609195402   0.4364784022988506
cmc_top    clock_arrival_reg_clk_shift_TT_ns    0.31948535632183905  0.31932232183908044
cmc_top    clock_latency_ns                     0.4503439419014085   0.44835802406103287
cmc_top    clock_power_mw                       1.290673583781654    1.288921526992226
cmc_top    clock_skew_ns                        0.039522             0.03445600000000004
cmc_top    clock_slew_ps                        34.038               34.005
cmc_top    combinational_power_mw               3.823695466572315    3.8239066190225617
cmc_top    drc_stock_markers                    419163               420082
cmc_top    hold_slack_capture_FF_ns             0.012179             0.011796
cmc_top    hold_slack_capture_SS_ns             0.030824             0.032815
cmc_top    hold_slack_capture_TT_ns             0.022103             0.023165
cmc_top    hold_slack_func_FF_ns                0.012179             0.011796
cmc_top    hold_slack_func_SS_ns                0.030824             0.032815
cmc_top    hold_slack_func_TT_ns                0.022103             0.023165
cmc_top    hold_slack_ns                        0.012179             0.011796
cmc_top    hold_slack_shift_FF_ns               0.012179             0.011796
cmc_top    hold_slack_shift_SS_ns               0.030824             0.032815
cmc_top    hold_slack_shift_TT_ns               0.022103             0.023165
cmc_top    internal_power_mw                    3.510376890030792    3.5112317912869004
cmc_top    leakage_power_mw                     0.6491112847692064   0.6489264068753235
cmc_top    placed_cells                         15833                15825
cmc_top    port_skew_ns                         0.0222519419014085   0.02054002406103289
cmc_top    power_mw                             171.82856100221696   171.826778377721
cmc_top    rtl_simulation_s                     15.662999999999998   19.959000000000003
cmc_top    sequential_power_mw                  1.5907901937319835   1.590548473575204
cmc_top    setup_slack_capture_FF_ns            5.510664             5.514081
cmc_top    setup_slack_capture_SS_ns            5.096793             5.101438
cmc_top    setup_slack_capture_TT_ns            5.363082             5.365795
cmc_top    setup_slack_func_FF_ns               0.246953             0.242659
cmc_top    setup_slack_func_SS_ns               0.026067             0.028332
cmc_top    setup_slack_func_TT_ns               0.164676             0.162094
cmc_top    setup_slack_ns                       0.026067             0.028332
cmc_top    setup_slack_shift_FF_ns              5.510664             5.514081
cmc_top    setup_slack_shift_SS_ns              5.096793             5.101438
cmc_top    setup_slack_shift_TT_ns              5.363082             5.365795
cmc_top    switching_power_mw                   3.0454366646174247   3.042984008951267
cmc_top    utilisation_pct                      57.922291451915754   57.9222464392717
cmc_top    vias                                 144301               144554
cmc_top    wire_capacitance_FF_pf               64.36454168708005    64.29050577158988
cmc_top    wire_capacitance_SS_pf               64.36454168708005    64.29050577158988
cmc_top    wire_capacitance_TT_pf               64.36454168708005    64.29050577158988
cmc_top    wire_length_M2_um                    182244.6             181956.186
cmc_top    wire_length_M3_um                    64225.611            63952.446
cmc_top    wire_length_M4_um                    87409.185            87089.037
cmc_top    wire_length_M5_um                    36575.908            36848.832
cmc_top    wire_length_M6_um                    34552.252            35102.256
cmc_top    wire_length_M7_um                    9501.632             9470.784
cmc_top    wire_length_um                       414509.188           414419.541
cmc_top    workload_energy_nj                   1765.6482627482596   1765.6299451424666
=========  ===================================  ===================  ===================

Each of the 51 figures in the committed runs/signoff.csv equals its value
in the release runs' report.json.

3 Project scripts and reports
=============================

The summary lines of the reset and scan simulations, the reports and the
verdicts are given below, as the build commands printed them.

::

    SIGNOFF PASS cmc_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cmc_dir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL cmc_top (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, faults
    check_sensor_views: 51 passed, 0 failed
    SIGNOFF PASS cmc_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cmc_dir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cmc_top: 31 passed; not applicable: frozen, antenna, faults
    reset-xcheck cmc_slice (RTL): PASS, 6 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_dir (RTL): PASS, 10 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_slice (netlist build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.v): PASS, 6 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_dir (netlist build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.v): PASS, 10 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_top (RTL): PASS, 25 control outputs known for 600 cycles after a 16-cycle reset
    scan-shift cmc_slice: PASS, 4 chains shift as listed
    scan-shift cmc_dir: PASS, 4 chains shift as listed
    reset-xcheck cmc_top (netlist build/flow/cmc_top/results/asap7/cmc_top/base/6_final.v build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.v build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.v): PASS, 25 control outputs known for 600 cycles after a 16-cycle reset
    scan-shift cmc_top: PASS, 24 chains shift as listed
    report_layout cmc_slice: 3 passed, 0 failed
    report_layout cmc_dir: 3 passed, 0 failed
    report_layout cmc_top: 8 passed, 0 failed
    report_clock cmc_slice slow: 9 passed, 0 failed
    report_clock cmc_slice fast: 9 passed, 0 failed
    report_clock cmc_dir slow: 11 passed, 0 failed
    report_clock cmc_dir fast: 11 passed, 0 failed
    report_clock cmc_top slow: 5 passed, 0 failed
    report_clock cmc_top fast: 5 passed, 0 failed
    flat_sta func_slow (final views): 14 passed, 0 failed
    flat_sta shift_slow (final views): 14 passed, 0 failed
    flat_sta capture_slow (final views): 14 passed, 0 failed
    flat_sta func_typical (final views): 14 passed, 0 failed
    flat_sta shift_typical (final views): 14 passed, 0 failed
    flat_sta capture_typical (final views): 14 passed, 0 failed
    flat_sta func_fast (final views): 14 passed, 0 failed
    flat_sta shift_fast (final views): 14 passed, 0 failed
    flat_sta capture_fast (final views): 14 passed, 0 failed
    report_ir_sensor cmc_top: 2 passed, 0 failed
    report_interfaces: 0 failed at slow in func
    report_interfaces: 0 failed at slow in shift
    report_interfaces: 0 failed at slow in capture
    report_interfaces: 0 failed at typical in func
    report_interfaces: 0 failed at typical in shift
    report_interfaces: 0 failed at typical in capture
    report_interfaces: 0 failed at fast in func
    report_interfaces: 0 failed at fast in shift
    report_interfaces: 0 failed at fast in capture
    check_sensor_views: 51 passed, 0 failed

1 of these lines report a failure.

4 Flat timing
=============

``make flat-sta`` timed the assembly flat from the 6_final netlists and
SPEF of every level, one session for each mode and corner. The summaries
are given below.

=======  ======  ==========  ========  =========  ======
Mode     Corner  Setup WNS   Hold WNS  Setup TNS  Result
=======  ======  ==========  ========  =========  ======
func     SS      +2.0 ps     +25.7 ps  0.0 ps     PASS
shift    SS      +5101.4 ps  +25.7 ps  0.0 ps     PASS
capture  SS      +5101.4 ps  +25.7 ps  0.0 ps     PASS
func     TT      +162.1 ps   +17.5 ps  0.0 ps     PASS
shift    TT      +5365.8 ps  +17.5 ps  0.0 ps     PASS
capture  TT      +5365.8 ps  +17.5 ps  0.0 ps     PASS
func     FF      +242.7 ps   +3.7 ps   0.0 ps     PASS
shift    FF      +5514.1 ps  +3.7 ps   0.0 ps     PASS
capture  FF      +5514.1 ps  +3.7 ps   0.0 ps     PASS
=======  ======  ==========  ========  =========  ======

The five worst setup endpoints in func mode at each corner are given below,
from the PATH lines of build/reports/flat/flat_func_CORNER.log.

SS::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1           2.0  u_dir/u_decide.x[78]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 2           3.7  u_dir/u_decide.x[77]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 3           4.2  u_dir/u_decide.x[79]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 4           5.0  u_slice3/u_response.u_output_icg.u_icg/ENA                   l2_3_rsp_ready
    PATH 5           6.3  u_dir/u_decide.x[80]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN

TT::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         162.1  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         171.6  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         178.0  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         178.4  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         188.3  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid

FF::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         242.7  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         256.1  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         257.1  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         259.6  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         265.1  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid

5 Views
=======

build/handoff holds 55 files (409.3 MB of distinct content, since the three
SPEF names of a level are one extraction). Each is compared below with
release_1.0.rst by size and the first 16 digits of its SHA-256.

===========================  =========  ================  ===================
File                         Bytes      SHA-256           Against release_1.0
===========================  =========  ================  ===================
cmc_dir.gds                  53869596   6d23854af9504534  equal but dates
cmc_dir.lef                  110014     23b82102d0ad5ea5  equal
cmc_dir.v                    3772734    21919f79596fbf71  equal
cmc_dir_fast.lib             480212     376ca667dea5d649  equal
cmc_dir_fast.spef            69010066   c3480581977ed39f  equal but dates
cmc_dir_func_fast.sdc        270588     d95aa227fc8f7d53  equal
cmc_dir_func_slow.sdc        270885     2d16402359bcc553  equal
cmc_dir_func_typical.sdc     270588     066112cbf5594d08  equal
cmc_dir_shift_fast.sdc       271264     91b0afd3df54465d  equal
cmc_dir_shift_slow.sdc       271264     96e5f580d91fba13  equal
cmc_dir_shift_typical.sdc    271264     fc4d017c4edf6d90  equal
cmc_dir_slow.lib             481519     3f31fb5da2855168  equal
cmc_dir_slow.spef            69010066   c3480581977ed39f  equal but dates
cmc_dir_typical.lib          480683     5be7890cc6b27270  equal
cmc_dir_typical.spef         69010066   c3480581977ed39f  equal but dates
cmc_slice.gds                39190798   74d948f9b3f2b120  equal but dates
cmc_slice.lef                103967     8f5ffe7db581e70a  equal
cmc_slice.v                  3050824    4061a4519eacf856  equal
cmc_slice_fast.lib           531239     1730a60ae1c9a489  equal
cmc_slice_fast.spef          46823447   f2b71256491a4f47  equal but dates
cmc_slice_func_fast.sdc      250521     3597646901dd439e  equal
cmc_slice_func_slow.sdc      250596     2c76cb5d172ed31b  equal
cmc_slice_func_typical.sdc   250596     91d9a2123ea7068b  equal
cmc_slice_shift_fast.sdc     251161     93df4667a69928e7  equal
cmc_slice_shift_slow.sdc     251161     53ce5ce820b6c834  equal
cmc_slice_shift_typical.sdc  251161     4bf11255081b10c1  equal
cmc_slice_slow.lib           532576     ae1e0a3553a9b150  equal
cmc_slice_slow.spef          46823447   f2b71256491a4f47  equal but dates
cmc_slice_typical.lib        531655     9dbe2c8832d3d325  equal
cmc_slice_typical.spef       46823447   f2b71256491a4f47  equal but dates
cmc_top.gds                  139661304  09dc01c00679a1f4  differs
cmc_top.lef                  537955     d1c7e5eba5b02e03  equal
cmc_top.v                    1620551    f8eac80eb2a5a47d  differs
cmc_top_capture_fast.sdc     1302660    04f31bf661f2f070  differs
cmc_top_capture_slow.sdc     1302660    42b0f63505a182f9  differs
cmc_top_capture_typical.sdc  1302660    7af086d4f729271f  differs
cmc_top_fast.lib             2618637    6178fe1b3b36797f  differs
cmc_top_fast.spef            25745298   06799c4b0017017d  differs
cmc_top_func_fast.sdc        1299657    9d8f8c6057bf0806  differs
cmc_top_func_slow.sdc        1299717    50516960b2f9a3fa  differs
cmc_top_func_typical.sdc     1298528    9157e7370ababbaa  differs
cmc_top_shift_fast.sdc       1302658    e751392a0f89b33f  differs
cmc_top_shift_slow.sdc       1302658    e5a68b7cffc9ec78  differs
cmc_top_shift_typical.sdc    1302658    e0314984bbe57829  differs
cmc_top_slow.lib             2625084    c22f2cfe7f816d76  differs
cmc_top_slow.spef            25745298   06799c4b0017017d  differs
cmc_top_typical.lib          2620545    649d04d267bab93f  differs
cmc_top_typical.spef         25745298   06799c4b0017017d  differs
commit.txt                   13         d0c5de937c00a9ab  new
sources.sha256               752        f007f9dc887f2a1e  new
thermal_sensor.lef           3737       7c3ec09c6979cee6  equal
thermal_sensor.sv            1276       35da7b3ab2e33351  new
thermal_sensor_ff.lib        9085       2796517efaa528ce  equal
thermal_sensor_ss.lib        9117       19cc64ebd9784c83  equal
thermal_sensor_tt.lib        9096       b2bd246bca2572a4  equal
===========================  =========  ================  ===================

8 views differ from release_1.0.rst only in their time stamps: their SHA-256
is equal once the GDS library and cell dates, the SPEF ``*DATE`` line and the
Liberty date are taken out of both copies (``--previous-folder``, the earlier
folder whose files still carry the recorded checksums).

20 files differ or are new, and 0 of the earlier record are missing.

6 Not checked
=============

The checks that the sign-off runs found not applicable are given below.

=========  =======  ======================================================
Level      Check    Reason
=========  =======  ======================================================
cmc_slice  frozen   the configuration freezes nothing
cmc_slice  antenna  the kit has no antenna rules
cmc_slice  levels   no macro is a hardened block with a gds and no netlist
cmc_slice  faults   no [[fault]] is listed for this run
cmc_dir    frozen   the configuration freezes nothing
cmc_dir    antenna  the kit has no antenna rules
cmc_dir    levels   no macro is a hardened block with a gds and no netlist
cmc_dir    faults   no [[fault]] is listed for this run
cmc_top    frozen   the configuration freezes nothing
cmc_top    antenna  the kit has no antenna rules
cmc_top    faults   no [[fault]] is listed for this run
=========  =======  ======================================================

The release did not check the following either.

1. The bad cases of the project's own checks were not run in the clone. make
   bench-bad, check-sensor-views-bad and reset-xcheck-bad ran in the working
   checkout at commit 5646b4e, and make reports-bad there on fx_1 at
   0b8199d, and each caught its planted faults. scan-shift-bad,
   check-plain-sdc-bad, eco-checks-bad and eco-markers-bad were not run on
   this release's build.
2. LVS: ASAP7 has no LVS deck, so sign-off traced each level's metal and
   vias to the cells' pins and extracted no device. The top's run does not
   look inside the partitions, which their own runs cover.
3. Figures that rest on an SRAM are estimates, since the fakeram views are
   typical-only abstracts with a 10% derate and empty GDS cells. The sensor
   has no layout, only its abstract.
4. Top mutant 24 survives in the sign-off command's count, which simulates
   only the main testbench. The counter preload testbench kills it in make
   bench-bad-issue_count_bit_11_stuck.
