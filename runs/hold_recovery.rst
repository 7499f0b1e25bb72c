.. ===========================================================================
.. hold_recovery.rst: hold buffers of release 1.0.1 by cause, and the fixes
.. ===========================================================================

==============================
Hold-buffer recovery
==============================

1 Release 1.0.1 by cause
========================

Release 1.0.1 signs off with 4,901 hold buffers among the top's 15,825
placed cells, 2,653 in each slice and 2,853 in the directory. Every one of
them is a BUFx2_ASAP7_75t_R, counted on the release clone's routed
databases. The counts by cause are those of ``make report-hold-slice
report-hold-dir report-hold-top`` on the release 1.0.1 build.

=============  ======  =====  =====
Cause          Top     Slice  Dir
=============  ======  =====  =====
scan shift     157     453    695
macro inputs   695     138    182
port inputs    3,583   1,413  963
functional     466     649    1,013
total          4,901   2,653  2,853
=============  ======  =====  =====

The worst paths of the largest port group were read at FF on the release
clone's sign-off parasitics, in an OpenSTA session with the sign-off
run's own libraries, SPEF and SDC. ``xbar_in_data[100]`` to
``u_xbar_stage1.data_out[100]`` is typical::

    263.4 ^ u_cmd_queue.g_entry[1].stored[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  263.4 v input external delay
     11.9  276.0 v hold15682/Y (BUFx2_ASAP7_75t_R)
    ...                                 four more hold buffers, the port buffer
    347.8   data arrival time
    297.3 ^ u_xbar_stage1.data_out[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  305.3   clock uncertainty
      0.0  305.3   clock reconvergence pessimism
      5.9  311.2   library hold time
     36.6   slack (MET)

The reference register (the register nearest the mean arrival) is read
with the early derate and the capture register with the late one. An input
delay counts from a reference pin, so no clock reconvergence pessimism is
credited, and the derates alone part the two clocks by about 10% of the
latency, 28 ps at FF. The capture register also stood 6 ps after the mean.
Without its buffers the path would miss hold by about 30 ps. The five
buffers of about 12 ps each then left 36.6 ps of slack, 21 ps more than the
flow's 15 ps margin.

``l2_0_fill_data[40]`` into slice 0 is met by one buffer against the slice
view's hold time of 71.1 ps, with 29.5 ps of slack. The slice itself pads
the same bit with about six buffers for its -25 ps minimum input delay.

Two causes are common to every class. The hold buffer is the weakest delay
cell that the flow allows, since the platform's dont-use list bars every
``*xp*`` cell and with them the kit's HB delay cells. Each level also
repairs to 15 ps above the uncertainty and the derates.

2 Hold margins from the movement to sign-off
============================================

For each level, the hold slack of every endpoint was dumped twice: as the
tree stage's repair saw it (scripts/hold_cts_view.tcl on 4_cts.odb, both
flow corners, placement parasitics, the clock wires on M5), and at
sign-off (scripts/hold_endpoints.tcl in a session of each sign-off mode
at FF, on the sign-off run's parasitics, the least over the modes).
scripts/hold_movement.py compares the endpoints that the repair left
within 10 ps of its margin. The databases are the release 1.0.1 clone's.
Its slice equals run 14's and release 1.0's, and its directory equals run
13's and release 1.0's, in DEF, netlist and views, so the slice and
directory figures stand for runs 13 and 14 too. The top of runs 13 and 14
was not measured.

=====  =========  ==========  =======  =======  =======  =======  ==========
Level  Endpoints  Least move  1%       10%      Median   90%      Margin now
=====  =========  ==========  =======  =======  =======  =======  ==========
Slice  3,685      -11.8 ps    -5.2     -1.0     +0.0     +2.3     12 ps
Dir    3,659      -17.2 ps    -5.6     -0.9     +0.1     +7.7     15 ps
Top    2,286      -7.9 ps     -2.6     -0.8     +3.4     +44.4    8 ps
=====  =========  ==========  =======  =======  =======  =======  ==========

The least moves were::

    cmc_slice: u_replace.tree[38][1]$_DFFE_PP_/SI: +20.4 ps at the tree stage, +8.7 ps at sign-off
    cmc_dir: u_txn_table.g_entry[18].pending_q[1]$_SDFF_PN0_/D: +20.7 ps at the tree stage, +3.5 ps at sign-off
    cmc_top: u_cmd_queue.g_entry[0].stored[32]$_DFF_P_/SI: +23.9 ps at the tree stage, +16.0 ps at sign-off

Flat timing read the assembly's worst hold at FF on the directory's own
worst endpoint, +3.7 ps flat against +3.5 ps in the directory's run, so no
extra margin is kept for the flat run. Each level's margin is now the
least move, rounded up. The slice repairs to 12 ps and the top to 8 ps.
The directory keeps 15 ps, 2.2 ps short of its least move, since a miss
would send it to the post-route ECO, whose router took 46 minutes for nine
cells (runs/partition_rebuild.rst). The top's ECO repairs any miss after
routing to 5 ps.

3 Delay cells
=============

flow/common/hold_repair.tcl frees HB1xp67 to HB4xp67 (RVT) around each hold
repair, at the tree stage, at global route and in the post-route ECO, and
bars them again afterwards, so that no other repair sizes a cell into them.
The resizer then picks HB4xp67_ASAP7_75t_R, about 36 ps at FF against 12 ps
for BUFx2_ASAP7_75t_R, at 0.102 against 0.073 um2. HB4xp67 costs 70 to
100 ps at SS, so the resizer skips endpoints whose setup slack can't take
it, and a second pass with the plain buffer repairs those.

4 Crossbar stages clocked apart
===============================

Stage 1 was already 18 ps ahead of the mean of the top's clk registers at
SS on the release clone, but only 6.4 ps at FF, where hold binds. The
tree stage now hangs stage 1 20 ps (at the slowest corner loaded) ahead of
the common latency and stage 2 as far behind it
(flow/cmc_top/post_cts.tcl), so the mean stays in place. Two larger
designs were tried in the tree stage on release 1.0.1's partition views
and dropped:

* 65 ps each way, with both stages listed under ``[[timing.offset]]``,
  which sign-off then leaves out of its port-register window (a probe run
  of ``signoff run --only clocks`` on the release top reported "544 listed
  registers are not held to the mean arrival"). Stage 1 stands at the
  west edge, and no net of the tree within 150 um of its root comes more
  than about 70 ps earlier than the one that it was built on. The offset
  is therefore made by delaying every other branch, and the two stages
  then stand 130 ps apart, beyond the project's own global skew limit of
  10% of the period.
* 4% of the common latency each way, computed before the root's delay
  stages, which came to 39 ps.

Pins hung far from their net got their long wires' repeaters only
afterwards, from ``repair_clock_nets``, and one of those repeaters moved
stage 1 37 ps later than its target. Every branch and gate is now hung a
second time once the repeaters have legal sites.

scripts/report_clock.tcl holds the two stages' means at least 7% of the
clock's mean insertion apart at every corner. The release clone's top fails
it (5.6% at SS and 3.8% at FF), and so does tests/cases/reports/
bad_clock_top.tcl, which clocks stage 2 from the port's net.

5 Command-queue gates
=====================

Each entry's 57 registers were interleaved with the other entries' by bit,
over about 31 by 9 um, next to their bits' read multiplexers, and the gate
led them by 119 to 127 ps at SS. Three attempts were made, each judged by
the gate insertion that the tree stage logs (FLW-0989, at the slowest
corner loaded) on release 1.0.1's partition views.

========================================  ===========================
Attempt                                   Gate insertion at SS
========================================  ===========================
release 1.0.1, one gate of 57             119.0 to 126.5 ps
a fence of its own for each entry         116.8 to 121.5 ps
three gates of 19 registers each          103.3 to 116.1 ps
three gates, no subtree, ICGx5            see section 7
========================================  ===========================

Placement could not shorten the lead, because the lead is the gate and the
two buffer levels that the tree builder puts below it, not the wire. The
RTL therefore clocks each entry, and the head register, through three gates
of one enable (rtl/top/cmc_cmd_queue.sv). The function is unchanged, and
the top testbench passes its 12 runs on the RTL and the counter preload run
passes. The tree stage then takes out the subtree below every
command-queue gate with at most 24 registers, sizes the gate to ICGx5, and
lets it drive its registers itself.

6 Partition alignment at the top
================================

Review case C6 has the top clock each partition's registers within 25 ps
of its own. The top's clock report now holds that, with each partition's
mean register insertion taken from a comment that its views carry
(flow/common/write_abstract.tcl). The release clone's top misses it: at
SS the slices' registers stand 28 to 50 ps after the top's mean and the
directory's 21 ps, at FF 42 to 54 ps and 24 ps, with the views' clock-tree
paths' midpoint as the insertion. Two causes were found:

* The top's tree took each partition's insertion as the midpoint of its
  view's ``min_clock_tree_path`` and ``max_clock_tree_path``. The minimum
  is a clock gate's, so the midpoint read 253.0 ps for the slice at SS,
  against a mean of 263.0 ps at its registers in the view's own session.
  The views now give the mean, and the tree uses it.
* ``repair_clock_nets`` cut the slices' branch wire with a buffer on the
  straight line from the port, which crosses the directory. The tree stage
  aligned the partitions with that buffer there, and the repair after the
  tree stage legalised it 61 um away, which made the slices' clock pins
  57 ps later in the tree stage's own estimate (292.5 to 304.9 ps against
  235.6 to 247.9 ps). The branch buffers are now legalised before any
  arrival is measured.

7 Counts after
==============

The slice and the directory were built again from their release 1.0.1
placements, whose inputs are unchanged, in this checkout's build folder
(commit 995dd36 and later, whose partition inputs are those of this
record's last commit). Hold buffers are counted by ``make report-hold-slice
report-hold-dir`` on 6_final.odb.

=============  ===========  ===========  ===========  ===========
Cause          Slice 1.0.1  Slice now    Dir 1.0.1    Dir now
=============  ===========  ===========  ===========  ===========
scan shift     453          232          695          DIR_SCAN
macro inputs   138          9            182          DIR_MACRO
port inputs    1,413        499          963          DIR_PORT
functional     649          265          1,013        DIR_FUNC
total          2,653        1,005        2,853        DIR_TOTAL
=============  ===========  ===========  ===========  ===========

The slice's 1,005 are 938 HB4xp67_ASAP7_75t_R, one of them swapped to SLVT
by the setup ECO, and 66 BUFx2_ASAP7_75t_R. Its sign-off run
(``signoff run signoff/cmc_slice.toml -j 6``) passed every check but two:

* ``rebuilt``, since the committed views are release 1.0.1's;
* ``record``, on the cell area (3,602.8 against 3,696.9 um2) and on
  ``bench_cycles`` (9,476 against 9,268).

Its figures against release 1.0.1 are given below.

===================  ============  ============
Figure               Release       Now
                     1.0.1
===================  ============  ============
Setup SS             +25.2 ps      +3.5 ps
Hold FF              +7.1 ps       +1.6 ps
Placed cells         25,885        24,234
Cell area            3,696.9 um2   3,602.8 um2
Utilization          51.9%         51.2%
Power (SS)           31.72 mW      31.71 mW
===================  ============  ============

The routed slice missed setup by 9.0 ps at SS before the Vt-swap ECO,
which swapped 8 cells on 2 endpoints and left +3.5 ps. The bench's cycle
counts moved in four of its eleven runs (workload 9,268 to 9,476,
backpressure 9,525 to 9,357, transitions 56,542 to 55,827, axi 15,614 to
15,616). The sign-off bench gives registers without a reset random values
(Verilator's ``--x-initial unique``), and the command queue's registers
are now three variables an entry, which moves the draw for the others.
``make test``, which starts every register at 0, gives the same cycles in
every run before and after the change. This explanation was not checked
further.

The top was built as a trial in a work folder of its own, on release
1.0.1's partition views with the mean-insertion comment added
(``make top-final TOP_WORK=... PARTITION_VIEWS=... TOP_THREADS=6``, 4 and
6 threads, so its results do not stand for a build at the fixed 12). Its
tree stage logged the command-queue gates' insertion at 49.3 to 79.9 ps at
SS (29 gates), against 115.4 to 129.6 ps extracted on release 1.0.1 (11
gates). After the tree stage and global route it held 892 hold buffers
(883 HB4xp67 and 9 BUFx2), where release 1.0.1's top held 4,901 at that
stage (its 5_1_grt.odb), as many as when routed. Its global route read the same setup misses
on scan_en paths as release 1.0.1's (the flow leaves scan_en free at the
functional period, and sign-off holds it by case analysis), and +29 ps
between registers. Routed, it still held 892 hold buffers, and its ECO's
first reading (5_4_eco.rpt) was::

    before   slow  setup WNS    -63.7 ps, TNS    -179.2 ps, hold    -8.6 ps
    before   fast  setup WNS    212.9 ps, TNS       0.0 ps, hold     0.3 ps
    before   slew violations 6
    round 1: 8 cells to SLVT, setup WNS 0.5 ps at SS

The ECO was still running at the end of this record, so the trial top's
routed paths were not read. The setup miss and the hold miss at SS are
open until they are.

8 Not checked
=============

* Release 1.1 was not built, and no top was built on the rebuilt
  partitions' views. The top's and the flat run's figures of this flow are
  therefore not known. The trial top was not signed off.
* The directory's rebuild was still in its post-route ECO when this
  record was written (section 7 gives what was known).
* Partition minimum input delays were not changed (item 3 of the work):
  the top's report now holds the C6 alignment that a change would rest on,
  and it has not yet been seen on a routed top of this flow.
* The sign-off bench's moved cycle counts were not traced to their cause.
* The slice's setup and hold margins are thinner than release 1.0.1's
  (+3.5 and +1.6 ps against +25.2 and +7.1 ps), and flat timing was not run
  on them.
