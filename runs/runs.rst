.. ===========================================================================
.. runs.rst: table of the implementation runs
.. ===========================================================================

==============================
Himalia-CMC runs
==============================

1 Run table
===========

Each row is one flow run at 900 MHz with the corners slow (SS) and fast (FF).
Placement figures use estimated parasitics and ideal clocks, and rest on the
SRAMs' typical-only views with a 10% derate, so they are estimates. Hold is
the worst hold slack at FF before the clock tree unless the stage says
otherwise. Overflow and DRC are given only once global and detailed routing
have run. Area is the placed standard-cell area without fill and taps, and
utilisation counts macros as in doc/spec.rst.

The runs are listed below, newest last.

=====  =========  ==========  =========  ==========  ========  ========  ===  =================  ======================
Run    Level      Stage       WNS SS     TNS SS      Hold FF   Overflow  DRC  Area               Record
=====  =========  ==========  =========  ==========  ========  ========  ===  =================  ======================
1      cmc_slice  placed      +61 ps     0           -50 ps    -         -    4,052 um2, 49%     trial_placement.rst
1      cmc_slice  CTS trial   -9 ps      -0.09 ns    -27 ps    -         -    -                  trial_placement.rst
1      cmc_dir    placed      -467 ps    -473 ns     -0.4 ps   -         -    4,615 um2, 51%     trial_placement.rst
1      cmc_top    placed      +133 ps    0           +0.9 ps   -         -    1,513 um2          trial_placement.rst
2      cmc_slice  placed      +45 ps     0           -79 ps    -         -    3,214 um2, 49%     sizing.rst
3      cmc_slice  global rt.  -          -           -         559       -    -                  slice_route.rst
4      cmc_slice  routed      +90 ps     0           -43 ps    0         0    -                  slice_route.rst
5      cmc_slice  placed      +70 ps     0           -25 ps    -         -    49.7%              this page
5      cmc_slice  routed      +9.4 ps    0           +0.1 ps   0         0    3,767 um2, 53.4%   this page
5      cmc_dir    placed      +24 ps     0           -0.3 ps   -         -    50.5%              dir_timing.rst
5      cmc_top    placed      +220 ps    0           -         -         -    9,790 cells        this page
6      cmc_dir    global rt.  +0.5 ps    0           +10 ps    319       -    +3.6% hold bufs    dir_route.rst
7      cmc_slice  routed      +18.1 ps   0           +11.5 ps  0         0    3,840 um2, 54.3%   full_pass.rst
7      cmc_dir    routed      -22.7 ps   -0.024 ns   +0.1 ps   0         0    56%                full_pass.rst
7      cmc_dir    Vt ECO      +3.8 ps    0           +0.1 ps   0         -    21 cells to SLVT   full_pass.rst
7      cmc_top    tree        +42.1 ps   0           +9.9 ps   -         -    -                  full_pass.rst
7      cmc_top    global rt.  -          -           -         1,157     -    -                  full_pass.rst
8      cmc_top    routed      -130.4 ps  -0.891 ns   see rec.  0         -    2,167 um2 std.     full_pass.rst
9      cmc_slice  routed      -          -           -         0         -    26 slew misses     full_pass.rst
9      cmc_top    global rt.  -          -           -         1,066     -    dense M6           full_pass.rst
9      cmc_top    detail rt.  -          -           -         0         14   stopped            full_pass.rst
10     cmc_slice  routed      -5.4 ps    -0.021 ns   see rec.  0         0    38 slew misses     full_pass.rst
11     cmc_dir    routed      +0.35 ps   0           -1.3 ps   0         0    4,835 um2, 56.8%   full_pass.rst
11     cmc_top    ECO         +11.8 ps   0           +3.5 ps   0         0    2,117 um2 std.     full_pass.rst
12     cmc_slice  ECO         +17.9 ps   0           +13.6 ps  0         0    3,850 um2, 54.4%   partition_eco.rst
13     cmc_slice  routed      +22.9 ps   0           +7.0 ps   0         0    3,694 um2, 51.9%   partition_rebuild.rst
13     cmc_dir    ECO         +2.0 ps    0           +3.5 ps   0         0    4,621 um2, 53.4%   partition_rebuild.rst
13     cmc_top    tree trial  +2.0 ps    0           -30.7 ps  -         -    1,898 hold bufs    top_branches.rst
14     cmc_slice  routed      +25.2 ps   0           +7.1 ps   0         0    3,697 um2, 51.9%   slice_closure.rst
14     cmc_top    ECO         +24.4 ps   0           +11.2 ps  0         0    15,832 cells       top_closure.rst
14     assembly   flat        +1.0 ps    0           +4.5 ps   -         -    150,981 cells      flat_run14.rst
1.0    cmc_slice  release     +25.2 ps   0           +7.1 ps   0         0    3,697 um2, 51.9%   release_1.0.rst
1.0    cmc_dir    release     +2.0 ps    0           +3.5 ps   0         0    4,621 um2, 53.4%   release_1.0.rst
1.0    cmc_top    release     +26.1 ps   0           +12.2 ps  0         0    15,833 cells       release_1.0.rst
1.0    assembly   flat        +2.0 ps    0           +4.5 ps   -         -    150,982 cells      release_1.0.rst
fx_1   cmc_top    sign-off    +28.3 ps   0           +11.8 ps  0         0    15,825 cells       top_repeat.rst
1.0.1  cmc_slice  release     +25.2 ps   0           +7.1 ps   0         0    3,697 um2, 51.9%   release_1.0.1.rst
1.0.1  cmc_dir    release     +2.0 ps    0           +3.5 ps   0         0    4,621 um2, 53.4%   release_1.0.1.rst
1.0.1  cmc_top    release     +28.3 ps   0           +11.8 ps  0         0    15,825 cells       release_1.0.1.rst
1.0.1  assembly   flat        +2.0 ps    0           +3.7 ps   -         -    150,974 cells      release_1.0.1.rst
hb_1   cmc_slice  sign-off    +3.5 ps    0           +1.6 ps   0         0    3,603 um2, 51.2%   hold_recovery.rst
hb_1   cmc_top    global rt.  +29 ps     -           -         0         -    892 hold buffers   hold_recovery.rst
sd_1   cmc_slice  global rt.  -9.7 ps    -           -         0         -    -                  slice_defects.rst
sd_1   cmc_slice  routed      -1.7 ps    -0.002 ns   +5.2 ps   0         0    -                  slice_defects.rst
sd_1   cmc_dir    routed      -2.7 ps    -0.007 ns   +6.8 ps   0         0    15 slew pins       slice_defects.rst
sd_2   cmc_slice  global rt.  +0.7 ps    0           -         0         -    -                  slice_defects.rst
sd_2   cmc_slice  sign-off    +6.1 ps    0           +6.1 ps   0         0    3,596 um2, 51.6%   slice_defects.rst
sd_2   cmc_dir    global rt.  +1.3 ps    0           -         0         -    -                  slice_defects.rst
sd_2   cmc_dir    routed      -2.7 ps    -0.007 ns   +6.8 ps   0         0    15 slew pins       slice_defects.rst
sd_2   cmc_dir    sign-off    +1.4 ps    0           +9.4 ps   0         0    4,545 um2, 53.4%   slice_defects.rst
sd_2   cmc_top    ECO         +5.4 ps    0           +5.1 ps   0         0    0 slew pins        slice_defects.rst
sd_2   cmc_top    sign-off    +6.3 ps    0           +6.2 ps   0         0    11,930 cells       slice_defects.rst
sd_2   assembly   flat        -28.6 ps   -1.150 ns   +4.4 ps   -         -    111,785 cells      slice_defects.rst
sd_3   cmc_slice  global rt.  +0.3 ps    0           -         0         -    -                  slice_defects.rst
sd_3   cmc_slice  sign-off    +21.1 ps   0           +6.7 ps   0         0    3,612 um2, 51.7%   slice_defects.rst
sd_3   cmc_dir    sign-off    +1.4 ps    0           +9.4 ps   0         0    4,545 um2, 53.4%   slice_defects.rst
sd_3   cmc_top    ECO         -18.0 ps   -0.018 ns   +6.9 ps   0         0    0 slew pins        slice_defects.rst
sd_3   cmc_top    ECO         +9.2 ps    0           +5.9 ps   0         0    0 slew pins        slice_defects.rst
sd_3   cmc_top    sign-off    +10.6 ps   0           +5.9 ps   0         0    12,049 cells       slice_defects.rst
sd_3   assembly   flat        +1.4 ps    0           +5.9 ps   -         -    111,785 cells      slice_defects.rst
al_1   cmc_top    routed      -71.7 ps   -0.098 ns   +2.4 ps   0         0    2 slew pins        slice_defects.rst
al_1   cmc_top    ECO         -          -           -         -         1    stopped            slice_defects.rst
=====  =========  ==========  =========  ==========  ========  ========  ===  =================  ======================

The slice and directory rows come from ``make slice-place dir-place`` with
the flow of commit 068074b, on the RTL in the working tree while commits
b9c3e3c to 899ea04 were made (the RTL changed during the runs, so the cell
counts moved by a few hundred between them). The top row comes from a
placement on those partitions' abstracts (written from their 3_place
databases) with the top flow of commit 781e88a and a scan stitcher that took
the port offset, which the committed stitcher of commit 25d3aa1 now does.

Run 2 is the slice at 16 pending entries on the 92.34 x 147.96 um core,
placed by .ci/run (``make slice-ci``) in a fresh clone of commit 61d0455: 23,659
standard cells, 4,016 flops in four chains of 1,004, and the floorplan and
scan check passed all 14 of its items. Its WNS and hold are the flow's own
placement metrics (worst over the loaded corners), not a sign-off figure.

Run 5 places every level on the RTL of this page's commit: the slice with
overlapped fills, the directory with its grants picked a cycle ahead
(runs/dir_timing.rst) on a core cut from 121 to 116.64 um square, and the
top with its reserved bits tied. The slice row of run 5 at placement is the
flow's own metric over both corners with scan_en free. Its routed row is
sign-off's (``signoff run signoff/cmc_slice.toml``): setup +9.4 ps at SS,
hold +0.1 ps at FF and +21.9 ps at SS in func mode, skew at the port
registers 26 ps, no router or DRC marker, static drop 0.34%, 31.8 mW
(25.8 mW of it in the SRAMs). Every check passed there except gatesim, which
fails on an RTL assertion before the first reset (signoff/pending), and
structure, whose reserved pins are now listed. The directory's row is the
flow's metric with scan_en free. The top's row is an OpenSTA session on its
3_place.odb at SS in func mode with the partitions' abstracts from their
3_place databases, ideal clocks and estimated parasitics; the flow's own
metric, with scan_en free, reads -260 ps, all of it on scan_en paths into
the slices that exist only at the functional period.

Run 7 is the first full pass of every level on the RTL of commit c8cd57c
(runs/full_pass.rst). Its slice row is sign-off's, whose whole run is OPEN
on scan-enable slew alone. The directory's routed row is the flow's final
report and sign-off's setup item, which agree to 0.01 ps, and its ECO row is
the flow's final report after the Vt swap; hold is the flow's figure at FF.
The top's tree row is the clock report on 4_cts with the partitions' final
views and placement parasitics (SS setup, FF hold), and its global route
stopped on congestion. Run 8 is the top again with a south margin of
17.28 um; its row is sign-off's on the partitions' views (func mode at SS).
Run 9 rebuilt the top on a new grid (M6 and M7 straps, dense M6 over the
partitions) and the slice's routing with a slew margin; neither reached a
final database in this run, see runs/full_pass.rst. Run 11's directory row
is its whole sign-off run with the flow's fixes for register naming,
extraction and far registers. Run 11's top row is its whole sign-off run
after the post-route ECO, on the directory's run-11 and the slice's run-7
views. Run 12 is the slice with the post-route ECO, whose whole sign-off
run is the first SIGNOFF PASS of any level (runs/partition_eco.rst).

Run 13 rebuilds both partitions from synthesis on their resized outlines
(runs/partition_rebuild.rst). Its slice row is sign-off's whole run of the
routed database before the ECO, which could not be routed again
(``signoff run signoff/cmc_slice.toml --out
build/signoff/cmc_slice_run13_preeco``: FAIL on slew alone, and on record,
whose figures are run 12's). Its directory row is the whole sign-off run
after the ECO. The top row is the tree trial of the top on abstracts of
the partitions' 4_cts databases, with placement parasitics. Utilization is
scripts/report_layout.tcl's on 5_3_fillcell.

Release 1.0 rebuilds every level from a clean clone with the committed
flow (runs/release_1.0.rst). The slice and the directory equal runs 14 and
13. The top's placement equals run 14's but its clock-tree database does
not. The top's rows are the release's own, and
runs/pictures/cmc_top_release_1.0.png is its routed picture
(flow/cmc_top/picture.tcl on the release's 6_final). The release's record
put the difference down to run 14's tree log, which lacks the scan reorder
and the timing repair. That log was written by a later tree run that was
stopped. The cause was the top's tree-stage timing repair, which ordered its
buffer removal by memory address, so that two builds of one commit placed
the same cells under swapped database ids (runs/top_repeat.rst).
That record also holds the tree stage's reruns, two builds of the top
through the fixed-layout wrapper (equal to each other and to release 1.0's
top), a clone at another path that got run 14's tree database despite the
wrapper, and the split of the top's tree-stage repair into a process of its
own that put an end to it.

Run fx_1 is the top built with that split, from an empty work folder on
release 1.0's partition views. Its row is its sign-off run with the release
bars at commit a4d759f, which holds its Liberty views (runs/top_repeat.rst
section 7).

Runs hb_1 rebuild the slice from release 1.0.1's placement with delay-cell
hold repair, and build the top as a trial on release 1.0.1's partition
views, to global route in the row above (runs/hold_recovery.rst). The
top's WNS is between registers, since the flow's own report at global
route also times scan_en paths that sign-off holds by case analysis.

Runs sd_1 build the slice with its five mends and the directory from empty
work folders with the flow of the hold-buffer recovery, before their
post-route ECO (runs/slice_defects.rst section 4).

Runs sd_2 build them again from empty work folders with the slice's reset
budget at 60% outside (runs/slice_defects.rst section 5). The slice's
sign-off row is ``signoff run signoff/cmc_slice.toml --release`` at commit
c417906, the directory's routed row is its post-route ECO's first
reading, and its sign-off row is ``signoff run signoff/cmc_dir.toml
--record`` at commit 431ca65, after the ECO, which ``--release`` at
commit bf9cae7 repeated.
The top's rows are its post-route ECO's own extracted reading, its
``signoff run signoff/cmc_top.toml --record`` at commit d0be6d7, which
``--release`` at commit dcad444 repeated, and
``make flat-sta`` on the 6_final views of every level (runs/slice_defects.rst
section 6). runs/pictures/cmc_top_sd_2.png is the routed top
(flow/cmc_top/picture.tcl on its 6_final).

Runs sd_3 build every level again from empty work folders with the
slice's ``l2_`` inputs at 535 ps outside and -46 ps inside
(runs/slice_defects.rst section 7). The slice's and the directory's rows
are ``signoff run signoff/LEVEL.toml --release`` at commit 05ab0bb. The
top's first ECO row is the build eco1, whose ECO routed every net again
and left u_slice3/scan_in[1] 18.0 ps short at SS; the second is eco2,
whose ECO also splits long two-pin wires on failing paths. The top's
sign-off row is ``signoff run signoff/cmc_top.toml --record`` on eco2
(commit 0644827, which ``--release`` repeated), and the flat row is
``make flat-sta`` on the 6_final views of every level of eco2 (section
7.3). runs/pictures/cmc_top_sd_3.png is the routed eco2 top
(flow/cmc_top/picture.tcl on its 6_final).

Run al_1 builds the sd_3 top again from its tree stage with the slices
aimed 15 ps after the top's mean (commit a36b801). Its routed row is the
post-route ECO's reading before its first round; the ECO's full route
ended with one marker and the run has no final stage (runs/slice_defects.rst
section 7.4).

Release 1.0.1 builds every level in a fresh clone with the split flow
(runs/release_1.0.1.rst). The slice and the directory equal release 1.0's,
and the top equals fx_1. The rows are the release's sign-off runs and its
flat timing, and runs/pictures/cmc_top_release_1.0.1.png is its routed
picture (flow/cmc_top/picture.tcl on the release's 6_final).

The pictures in runs/pictures are drawn from the placed databases of run 5
by ``make slice-picture``, ``make dir-picture`` and ``make top-picture``.
cmc_slice_routed.png and cmc_dir_routed.png are the pictures that the
flow's final report wrote for the routed slice and directory of sd_2.
