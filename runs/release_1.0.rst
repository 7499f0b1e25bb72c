.. ===========================================================================
.. release_1.0.rst: release 1.0 record, written by scripts/release_record.py
.. ===========================================================================

==============================
Release 1.0
==============================

.. note::

   This note was added after the page was written. A clean build of this
   release's commit does not reliably repeat its top: the top's tree-stage
   timing repair orders its buffer removal by memory address, so a build
   gives one of two tops, and a later clean build of 613c65a gave the other
   one, run 14's (runs/top_repeat.rst). The explanation given in section 1,
   that run 14's tree log lacked the scan reorder and repair, is wrong: that
   log came from a later tree run that was stopped. Release 1.0.1
   (runs/release_1.0.1.rst) replaces this release. It is built with the
   flow that runs the top's tree-stage repair in a process of its own. The
   text below is as it was written.

1 Build
=======

Release 1.0 is the design at commit 95a6bc5b5c9f, built from a clean clone
(an empty build folder) with the commands below, run in the clone in this
order. Commands on one line with ``&`` ran side by side.

::

    make -j4 signoff SIGNOFF_FLAGS="--release --record"
    make handoff
    signoff run signoff/cmc_slice.toml -j 6 --release --out build/signoff/cmc_slice
    signoff run signoff/cmc_dir.toml -j 4 --release --out build/signoff/cmc_dir
    signoff run signoff/cmc_top.toml -j 12 --release --out build/signoff/cmc_top & make reports
    make -o slice-views -o dir-views reset-xcheck scan-shift
    git pull --ff-only
    signoff run signoff/cmc_top.toml -j 14 --release --out build/signoff/cmc_top

The clone was made at commit c6b1588 and built there. The first command
built the slice and part of the directory, and then stopped at the slice's
sign-off run with SIGNOFF ERROR, because signoff 1.6d refuses --release and
--record in one run (mk/signoff.mk now says so). make handoff then brought
every level up to date through its flow targets and wrote the views. Each
level's sign-off was then run with the release bars by the command that make
signoff gives it, the partitions' runs while the top's flow was running, and
the reports and the reset and scan simulations by their make targets. The -o
options kept the partitions' view targets from writing the views again while
the top's sign-off run read them.

The top's first release run passed every check but rebuilt, so two of the
summary lines in section 3 report a failure, that run's verdict and the
SIGNOFF ERROR above. The top's views committed from run 14 differed from the
clean build's (577 to 722 Liberty entries, the clk cell_fall arc at FF 131.8
ps built against 271.4 ps committed). The top's placement equals run 14's,
and its clock-tree database does not. The clean build's Liberty was
committed (95a6bc5), pulled into the clone, and the top's run repeated. Its
second run passed.

The clone's tracked files were unchanged after the build. This page was
written from the clone's build folder by::

    scripts/release_1.0_record.sh CACHE

This page was written in a checkout at commit 31ce07e6fe84, which changes these files since the build: README.rst, doc/design_review.rst, doc/integration.rst, doc/layout_small.png, runs/pictures/cmc_top_release_1.0.png, runs/release_1.0.rst, runs/runs.rst, scripts/release_1.0_record.sh, scripts/release_record.py.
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
cmc_top    +26.1 ps  +12.2 ps  57.9%  1.34%  171.8  0    15833  86.7% / 90.0%
=========  ========  ========  =====  =====  =====  ===  =====  =============

Of the 51 figures in the committed runs/signoff.csv, those whose
value in the release runs' report.json differs are given below.

=======  ==============  =========  ========
Level    Figure          Committed  Release
=======  ==============  =========  ========
cmc_top  cell_area_um2   2143.65    2143.97
cmc_top  hold_slack_ns   0.011194   0.012179
cmc_top  setup_slack_ns  0.024403   0.026067
cmc_top  wire_length_um  414463     414509
=======  ==============  =========  ========

3 Project scripts and reports
=============================

The summary lines of the reset and scan simulations, the reports and the
verdicts are given below, as the build commands printed them.

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    check_sensor_views: 51 passed, 0 failed
    SIGNOFF PASS cmc_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cmc_dir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL cmc_top (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, faults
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
    reset-xcheck cmc_slice (RTL): PASS, 6 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_dir (RTL): PASS, 10 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_top (RTL): PASS, 25 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_slice (netlist build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.v): PASS, 6 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_dir (netlist build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.v): PASS, 10 control outputs known for 600 cycles after a 16-cycle reset
    reset-xcheck cmc_top (netlist build/flow/cmc_top/results/asap7/cmc_top/base/6_final.v build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.v build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.v): PASS, 25 control outputs known for 600 cycles after a 16-cycle reset
    scan-shift cmc_slice: PASS, 4 chains shift as listed
    scan-shift cmc_dir: PASS, 4 chains shift as listed
    scan-shift cmc_top: PASS, 24 chains shift as listed
    SIGNOFF PASS cmc_top: 31 passed; not applicable: frozen, antenna, faults

2 of these lines report a failure.

4 Flat timing
=============

``make flat-sta`` timed the assembly flat from the 6_final netlists and
SPEF of every level, one session for each mode and corner. The summaries
are given below.

=======  ======  ==========  ========  =========  ======
Mode     Corner  Setup WNS   Hold WNS  Setup TNS  Result
=======  ======  ==========  ========  =========  ======
func     SS      +2.0 ps     +25.7 ps  0.0 ps     PASS
shift    SS      +5096.8 ps  +25.7 ps  0.0 ps     PASS
capture  SS      +5096.8 ps  +25.7 ps  0.0 ps     PASS
func     TT      +164.7 ps   +17.6 ps  0.0 ps     PASS
shift    TT      +5363.1 ps  +17.6 ps  0.0 ps     PASS
capture  TT      +5363.1 ps  +17.6 ps  0.0 ps     PASS
func     FF      +247.0 ps   +4.5 ps   0.0 ps     PASS
shift    FF      +5510.7 ps  +4.5 ps   0.0 ps     PASS
capture  FF      +5510.7 ps  +4.5 ps   0.0 ps     PASS
=======  ======  ==========  ========  =========  ======

The five worst setup endpoints in func mode at each corner are given below,
from the PATH lines of build/reports/flat/flat_func_CORNER.log.

SS::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1           2.0  u_dir/u_decide.x[78]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 2           2.7  u_slice3/u_response.u_output_icg.u_icg/ENA                   l2_3_rsp_ready
    PATH 3           3.7  u_dir/u_decide.x[77]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 4           4.2  u_dir/u_decide.x[79]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 5           6.3  u_dir/u_decide.x[80]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN

TT::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         164.7  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         180.0  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         182.1  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         182.6  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         192.8  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid

FF::

    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         247.0  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         262.9  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         263.3  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         266.3  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         271.6  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid

5 Views
=======

build/handoff holds 55 files (409.2 MB of distinct content, since the three
SPEF names of a level are one extraction). Each is compared below with
handoff_run14.rst by size and the first 16 digits of its SHA-256.

===========================  =========  ================  =====================
File                         Bytes      SHA-256           Against handoff_run14
===========================  =========  ================  =====================
cmc_dir.gds                  53869596   8408be4f05f7d355  equal but dates
cmc_dir.lef                  110014     23b82102d0ad5ea5  equal
cmc_dir.v                    3772734    21919f79596fbf71  equal
cmc_dir_fast.lib             480212     376ca667dea5d649  equal
cmc_dir_fast.spef            69010066   75dec01e79ec2e33  equal but dates
cmc_dir_func_fast.sdc        270588     d95aa227fc8f7d53  equal
cmc_dir_func_slow.sdc        270885     2d16402359bcc553  equal
cmc_dir_func_typical.sdc     270588     066112cbf5594d08  equal
cmc_dir_shift_fast.sdc       271264     91b0afd3df54465d  equal
cmc_dir_shift_slow.sdc       271264     96e5f580d91fba13  equal
cmc_dir_shift_typical.sdc    271264     fc4d017c4edf6d90  equal
cmc_dir_slow.lib             481519     3f31fb5da2855168  equal
cmc_dir_slow.spef            69010066   75dec01e79ec2e33  equal but dates
cmc_dir_typical.lib          480683     5be7890cc6b27270  equal
cmc_dir_typical.spef         69010066   75dec01e79ec2e33  equal but dates
cmc_slice.gds                39190798   aa559b0c068a4ec6  equal but dates
cmc_slice.lef                103967     8f5ffe7db581e70a  equal
cmc_slice.v                  3050824    4061a4519eacf856  equal
cmc_slice_fast.lib           531239     1730a60ae1c9a489  equal
cmc_slice_fast.spef          46823447   ef1e61cca7d87f71  equal but dates
cmc_slice_func_fast.sdc      250521     3597646901dd439e  equal
cmc_slice_func_slow.sdc      250596     2c76cb5d172ed31b  equal
cmc_slice_func_typical.sdc   250596     91d9a2123ea7068b  equal
cmc_slice_shift_fast.sdc     251161     93df4667a69928e7  equal
cmc_slice_shift_slow.sdc     251161     53ce5ce820b6c834  equal
cmc_slice_shift_typical.sdc  251161     4bf11255081b10c1  equal
cmc_slice_slow.lib           532576     ae1e0a3553a9b150  equal
cmc_slice_slow.spef          46823447   ef1e61cca7d87f71  equal but dates
cmc_slice_typical.lib        531655     9dbe2c8832d3d325  equal
cmc_slice_typical.spef       46823447   ef1e61cca7d87f71  equal but dates
cmc_top.gds                  139627746  3df660740aab04d8  differs
cmc_top.lef                  537955     d1c7e5eba5b02e03  equal
cmc_top.v                    1621128    10f6e50487328bf9  differs
cmc_top_capture_fast.sdc     1302660    6fdfbbc754ff8aed  differs
cmc_top_capture_slow.sdc     1302660    1fa3ac9d2e4cf626  differs
cmc_top_capture_typical.sdc  1302660    bda898725190ddc6  differs
cmc_top_fast.lib             2618638    080a89f4207aa76c  differs
cmc_top_fast.spef            25703858   8a500f7f9195c01e  differs
cmc_top_func_fast.sdc        1299657    754723f3a8636804  differs
cmc_top_func_slow.sdc        1299717    3a3a7f648ec5d07e  differs
cmc_top_func_typical.sdc     1298528    692418856987601f  differs
cmc_top_shift_fast.sdc       1302658    205021dd78566084  differs
cmc_top_shift_slow.sdc       1302658    3fa03403d94231e5  differs
cmc_top_shift_typical.sdc    1302658    e333e44e2245017e  differs
cmc_top_slow.lib             2625081    dded9fd7d50d7134  differs
cmc_top_slow.spef            25703858   8a500f7f9195c01e  differs
cmc_top_typical.lib          2620547    4bf46ac4c4f249b5  differs
cmc_top_typical.spef         25703858   8a500f7f9195c01e  differs
commit.txt                   13         2e61dd0931571a73  new
sources.sha256               752        dc374ec53803c3b7  new
thermal_sensor.lef           3737       7c3ec09c6979cee6  equal
thermal_sensor.sv            1276       35da7b3ab2e33351  new
thermal_sensor_ff.lib        9085       2796517efaa528ce  equal
thermal_sensor_ss.lib        9117       19cc64ebd9784c83  equal
thermal_sensor_tt.lib        9096       b2bd246bca2572a4  equal
===========================  =========  ================  =====================

8 views differ from handoff_run14.rst only in their time stamps: their SHA-256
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

1. make signoff was not seen to run through in one piece. Its parts ran as
   listed in section 1, with the flow targets reached through make handoff.
2. runs/signoff.csv keeps run 14's figures, since no run with --record was
   made on the release. The release runs' record check passed against them,
   and the four top figures that moved are given in section 2.
3. The partitions' sign-off runs judged commit c6b1588. Every committed file
   that they hashed equals this commit's copy (section 1).
4. The bad cases of the project's own checks (make bench-bad, reports-bad,
   scan-shift-bad, reset-xcheck-bad and the rest) were not run in the clone.
   make bench-counters, bench-bad-issue_count_bit_11_stuck and
   bench-bad-done_event_cleared ran in the working build on this commit's
   testbench.
5. LVS: ASAP7 has no LVS deck, so sign-off traced each level's metal and
   vias to the cells' pins and extracted no device. The top's run does not
   look inside the partitions, which their own runs cover.
6. Figures that rest on an SRAM are estimates, since the fakeram views are
   typical-only abstracts with a 10% derate and empty GDS cells. The sensor
   has no layout, only its abstract.
7. Top mutant 24 survives in the sign-off command's count, which simulates
   only the main testbench. The counter preload testbench kills it in make
   bench-bad-issue_count_bit_11_stuck.
