.. ===========================================================================
.. top_route.rst: first routing and final stage of the top
.. ===========================================================================

==============================
Top routing, first run
==============================

1 Design
========

The top reads the partitions from the folder PARTITION_VIEWS, which holds
one folder for each partition as its -views target writes it
(``cmc_slice/cmc_slice.lef``, ``cmc_slice_slow.lib``, ``_typical.lib``,
``_fast.lib`` and ``cmc_slice.gds``). The default is build/views. Each
stage's checksum in mk/flow_top.mk holds the folder's path and the content
of the views that the stage reads: synthesis the slow Liberty, the
floorplan the LEF and the fast Liberty, and the final stage the GDS. A new
view therefore rebuilds the stage that reads it and every later one.

``make top-route`` runs global and detailed routing on M2 to M7, with M8
and M9 left to the grid, antenna repair after each (the ASAP7 technology
LEF has no antenna rules, so both found nothing) and filler cells.
``make top-final`` runs the final report and merges the partitions' GDS
into the top's. The final report sets the resistance of M8 and M9 for its
drop analysis (flow/cmc_top/layer_rc.tcl) and reads the SPEF once for each
corner before it reports the metrics again (flow/cmc_top/final_corners.tcl),
which also writes 6_final_corners.rpt in func mode with scan_en held low.

The stacked vias of the top grid were checked against the deck's cut
spacing on the placed database. Every cut of the supply vias was measured
against its neighbours: V5, V6 and V7 stand 46 nm apart (the deck wants 33,
45 and 45 nm) and V8 74 nm (57 nm), so the cut pitches of 0.078 um (M5 to
M8) and 0.114 um (M8 to M9) in flow/cmc_top/pdn.tcl stay as they are.

The partitions' SRAMs and the sensor have no layout, so GDS_ALLOW_EMPTY
names them. PARTITION_GDS_MISSING adds a partition to that list and drops
its GDS from the merge. It exists for trial views without a GDS and must be
empty for a hand-off GDS, which is its default.

2 Runs
======

The views of the trial folder were written from the partitions' placed
databases. The first two runs stopped in the clock-tree step, as given
below.

===  ===========================  ==========  ==============================
Run  Views                        Time        Outcome
===  ===========================  ==========  ==============================
1    trial, placed partitions     660 s       stops in post_cts.tcl
2    trial, placed partitions     247 s       hold repair stops, RSZ-0060
3    written from 4_cts           748 s       through the tree
4    written from 4_cts           6,256 s     through the final stage
===  ===========================  ==========  ==============================

Run 1 stopped on ``can't read "::macro_clock_pins"``: the top's post-CTS
hook sources flow/common/post_cts.tcl, whose first step hangs the macro
clock pins that the partitions' own pre-CTS hook collects. The top hangs its
blocks itself, so its hook now sets that list empty.

Run 2 stopped after 4,230 hold buffers. A placed partition's view gives its
clock pin the load of its whole ideal clock net (1,264 fF for the slice) and
a max_clock_tree_path of that net's delay (416.8 ps). The partitions'
registers then came out at 1,007 ps, and the top's stopped at 840 ps after
the limit of 16 delay stages. Such a view now stops the flow in
post_cts.tcl with FLW-986 (runs/top_clock_tree.rst, section 5).

Runs 3 and 4 used views written by flow/common/write_abstract.tcl, one
corner a session, from copies of the partitions' 4_cts databases of the
rebuild that was then in progress, with the partitions' committed SDC. The slice's GDS is the trial folder's, from the previous
routed slice, and the directory has none (``PARTITION_GDS_MISSING=cmc_dir``).
The clock insertion of these views is 292.3 ps (slice) and 293.7 ps
(directory) at SS.

3 Results
=========

Run 4 is ``make top-final`` on run 3's tree, at 4 threads. Global routing
overflowed only in the strip between the directory's south edge and the die
(y below 8.6 um, x from 150 to 275 um), where the command and done queues,
the ``fe_`` port buffers and the clock port stand. The overflow fell over the
congestion iterations and reached none::

    congestion after iteration 5, 10, 15, 20, 25: 652, 371, 285, 130, 32
    Total         10103706        738340            7.31%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:20:39

The stage times and the figures at global route are given below. The slack
is the flow's own, with scan_en free and both corners in one session.

=========================================  ===========================
Item                                       Run 4
=========================================  ===========================
Global route, first pass                   20 min 39 s, overflow 0
repair_design at global route              6 min, 430 buffers
repair_timing at global route              11 min 26 s, 13 hold buffers
Setup at global route, flow                -71.55 ps, TNS -1.80 ns
Hold at global route, flow                 +11.47 ps
Antenna repair                             0 net and 0 pin violations
Detailed route violations, passes 0 to 4   5,574, 739, 471, 31, 0
=========================================  ===========================

Every failing setup path at global route starts at scan_en, which is timed
at the functional period only while the flow leaves it free::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_cmd_queue.read_index[2]$_SDFF_PP0_
                                    -71.55   slack (VIOLATED)

The worst hold path at global route runs between two command-queue entries
(``u_cmd_queue.g_entry[5].stored[54]`` into ``g_entry[2].stored[54]``,
+11.47 ps). Detailed routing took 54 minutes and ended clean. The final
stage merged the trial slice's GDS, left the directory, the SRAMs and the
sensor empty, and its drop analysis read 6.2 mV on VDD and 6.0 mV on VSS,
with the flow's own sources. Its func report with one SPEF per corner
(6_final_corners.rpt) gives +14.65 ps of setup at SS and +7.29 ps of hold.

Sign-off timing (``signoff run signoff/cmc_top.toml -j 4 --only timing -D
partition_views=...views_cts``, 304 s) gave::

    figures: period_ns=1.111 setup_slack_ns=0.012102 hold_slack_ns=0.007531 timed_endpoints=19752
    fail port_skew/func/SS/clk: 0.063197 ns (at most 0.05555), u_done_queue.spare_valid_q$_SDFF_PP0_/CLK at 0.4243, mean 0.4875; 86 of 1567 port registers over
    fail slew/func/SS: 228 pins over; worst wire11004/A 0.8142 ns (at most 0.32), wire10371/A 0.7764 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_cmd_queue.dir_cleared$_SDFF_PP0_/QN 51.73 fF (at most 46.08)

Slack, corners, parasitics, exceptions and constraints passed. The port
skew is the early leaves of runs/top_clock_tree.rst, section 5, which this
tree does not yet delay. The slew misses start at buffers that
repair_design inserted (wire11004, wire10371). Their cause was not examined
in this run.

The placed and routed top is drawn by ``make top-picture-final`` from
6_final.odb. flow/cmc_top/picture.tcl takes the stage from PICTURE_SOURCE
and shows the signal wires for every stage after placement. It was tried on
3_place and 5_1_grt.

4 What failed or went unchecked
===============================

- Sign-off timing failed on port skew (63.2 ps against 55.55) and on slew
  (228 pins, 0.814 ns against 0.32) and capacitance (one pin, 51.7 fF
  against 46.1). No other sign-off group was run, drc and lvs included.
- The trial views of the placed partitions cannot build the top's tree
  (run 2). The runs with a tree rest on views written from the partitions'
  4_cts databases, whose insertion reads longer than a routed partition's,
  so every clock figure here is an estimate until the final views exist.
- The merged GDS of this run holds the previous routed slice and no
  directory (``PARTITION_GDS_MISSING=cmc_dir``), so its DRC and LVS would
  say nothing about the hand-off.
- The strip below the directory overflowed at global route before the
  congestion iterations cleared it. It costs 20 minutes of global routing
  and leaves little room for more buffers there.
- The flow's setup repair works on scan_en paths that sign-off holds
  constant, and stopped with RSZ-0062 at global route.
- The leaf step of runs/top_clock_tree.rst, section 5, was added after run 3
  and is not in run 4's tree.
