.. ===========================================================================
.. partition_eco.rst: post-route ECO of the slice and the directory
.. ===========================================================================

==============================
Partition ECO after routing
==============================

1 Cause
=======

The slice of run 7 failed sign-off only on slew. The scan-enable tree that
placement built has a BUFx5 driving 76 SE pins (97 fF), and sign-off read
27 pins over the 0.32 ns limit at SS and 7 at FF, the worst
``u_pending.g_entry[3].stored_line[19]/SE`` at 0.361 ns. The repair after
global routing does not see them, since its estimate put those nets under
0.256 ns (run 9 with a slew margin and run 10 with a fanout limit, both
taken out again). Only the extracted parasitics of the routed database
show the miss.

The directory of run 11 failed hold at FF by 1.3 ps at one endpoint, in
both modes::

    fail hold/shift/FF: -0.001301 ns (at least 0), scan_in[1] to u_write_buffer.entry_words[11]$_DFFE_PP_/SI

The flow's final report had read +10.2 ps of hold there, and its Vt-swap
hook +11.7 ps as the worst at FF. The hook loaded the flow's routed SDC,
whose port delays carry the reference pin that ``at_mean_arrival`` chose
from the arrivals before routing, and did not read the level's SDC again
after the SPEF. With the SDC read after the SPEF, the flow reads -3.0 ps
at FF on the same path (sign-off's own extraction gives -1.3 ps).

2 Fix
=====

A post-route ECO stage now stands between route and final for both
partitions (``make slice-eco``, ``make dir-eco``). It runs
flow/common/eco_route.tcl on 5_3_fillcell.odb and writes 5_4_eco.odb, which
replaces 5_route.odb. A round extracts the block in a separate session,
reads the SPEF for each corner, reads the level's SDC (first round only),
repairs slew and capacitance, repairs hold to the flow's margin without
breaking setup, legalises only new and resized cells, removes the wires of
their nets and routes them again. scan_en stays free, as in the rest of
the flow. The stage stops on any router marker, an unrouted net, a
placement violation, or a cell on a clock net that was added, removed,
moved or resized.

The ECO's settings are given below.

=============================  ==========================================
Setting                        Value
=============================  ==========================================
Rounds                         at most 3
Another round when             slew or capacitance over, or hold below 0
Hold margin                    HOLD_SLACK_MARGIN (15 ps)
Setup margin                   SETUP_SLACK_MARGIN (0)
Slew margin of repair_design   10% under Liberty's 0.32 ns
Registers and latches          dont_use, so that none is resized
=============================  ==========================================

Registers cannot be made dont_touch during repair_design, as the top's
ECO does with its clock cells. On the directory that stopped the first
attempt::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_txn_table.g_entry\[6\].recall_q$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _26936_

Both Vt-swap hooks (flow/common and flow/cmc_dir) now read the level's SDC
again after the SPEF. On the directory's routed database the hook then
reads ``before, setup -7.7 ps at slow, hold -3.0 ps at fast``, where it
read +11.7 ps of hold before, and it swaps the same 19 cells to SLVT.

3 Slice
=======

The slice was first routed again with run 7's committed settings, which
gave run 7's figures in the ECO's own first reading (setup +18.1 ps at SS,
hold +11.5 ps at FF, 34 pins over the slew limit over both corners). One
round was enough::

    round 1: 129 cells added, 0 resized
    round 1: 255 nets routed again
    round1   slow  setup WNS     16.9 ps, TNS       0.0 ps, hold    36.2 ps
    round1   fast  setup WNS    179.3 ps, TNS       0.0 ps, hold    13.6 ps
    round1   slew violations 0, capacitance violations 0

Of the 129 cells, 4 buffers split the 3 nets over the slew limit and 125
are hold buffers on the 123 endpoints below 15 ps. Detailed routing took
5 iterations (731, 394, 396, 2, 0 markers) and 32 minutes at 4 threads,
with a peak of 11.9 GB.

Sign-off before (run 7) and after the ECO is compared below. Setup and
hold are the worst slack in each mode.

==============================  ============================  ============================
Item                            Run 7                         After ECO
==============================  ============================  ============================
Setup, func, SS / TT / FF       +18.1 / +134.0 / +178.6 ps    +17.9 / +134.9 / +179.2 ps
Hold, func, SS / TT / FF        +34.3 / +21.1 / +11.5 ps      +36.2 / +23.0 / +13.6 ps
Setup, shift, SS                +5.43 ns                      +5.42 ns
Hold, shift, SS / FF            +34.3 / +11.5 ps              +36.2 / +13.6 ps
Pins over the slew limit        27 at SS, 7 at FF             0 (worst 0.272 ns at FF)
Routing                         pass                          pass, no open or short
Clocks                          pass                          pass (10 of 10)
DRC                             0 (11,347 stock markers)      0 (11,363 stock markers)
LVS                             7 of 7                        7 of 7
Cells added by the ECO          -                             129
==============================  ============================  ============================

With the slice's pending slew row removed, the whole sign-off run on the
ECO result (``signoff run signoff/cmc_slice.toml --record``, 9 minutes)
ended ``SIGNOFF PASS cmc_slice: 28 passed``. That result is run 12 in
runs/runs.rst. Its static drop is 0.33% on VDD and 0.32% on VSS, its power
31.7 mW, its clock slew 46.6 ps at TT and its port-register skew 29.1 ps.

4 Directory
===========

Sign-off of run 11 before the ECO is given below.

==============================  ============================
Item                            Run 11
==============================  ============================
Setup, func, SS / TT / FF       +0.35 / +125.8 / +172.4 ps
Hold, func, SS / TT / FF        +26.6 / +9.4 / -1.3 ps
Setup, shift, SS                +5.70 ns
Hold, shift, SS / FF            +26.6 / -1.3 ps
Pins over the slew limit        0
==============================  ============================

The directory's first round repaired 3 nets with 5 buffers (at the 10%
margin, since none was over the limit) and the 62 endpoints below 15 ps
with 63 hold buffers, 68 cells in all, and 134 nets were routed again.
Detailed routing of the whole block then took 21 to 22 minutes an
iteration at 4 threads and 13.5 GB, against 4 to 11 minutes on the slice::

    [INFO DRT-0199]   Number of violations = 703.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      141    335      0     15      0      3      0      0
    Short                0     34      3     29      0     25      3      9

It was run twice with the same result after the first iteration, and
stopped in the second iteration both times (537 markers at 90% in the
first run, 659 at 40% in the second), because it could not reach the
final stage in the time given. The directory therefore has no ECO result,
and its hold miss of 1.3 ps at FF stands. Its flow folder holds the routed
database with the final stage run again under the corrected Vt-swap hook,
so the next ``make dir-eco`` runs the ECO from the start.

5 Checks seen to fail
=====================

The ECO was run on the slice's own result (5_4_eco.odb, taken as its
input), with one clock buffer (``clkbuf_leaf_10_clk``) moved by two sites
right after the ECO took its clock reference. With no miss left, no round
ran, and the stage stopped without writing 5_4_eco.odb::

    PLANTED clkbuf_leaf_10_clk moved from 57510 43740
    [ERROR FLW-1018] eco_route: clock tree cell clkbuf_leaf_10_clk was added, removed or changed

The router-marker check was not seen to fail on a planted short.

6 Commands and times
====================

The commands and their times are listed below. Every flow run used 4
threads, one at a time, while the top's own flow ran beside them.

=============================================================================  ========
Command                                                                        Time
=============================================================================  ========
``make slice-final FLOW_THREADS=4``, routing again with run 7's settings       72 min
``make slice-eco slice-final slice-views FLOW_THREADS=4``                      40 min
``signoff run signoff/cmc_slice.toml --only slack,electrical,clocks,routing``  4.4 min
``signoff run signoff/cmc_slice.toml --only drc,lvs``                          6.2 min
``signoff run signoff/cmc_dir.toml --only slack,electrical``, before           2.9 min
``make dir-eco``, stopped at RSZ-3006                                          3.1 min
``make dir-eco``, stopped in detailed routing                                  48.6 min
ORFS ``finish`` on the directory's routed database, Vt-swap hook               4.4 min
ECO on the slice's result with a moved clock buffer (section 5)                0.7 min
``make dir-eco dir-final``, stopped in detailed routing                        38.6 min
=============================================================================  ========

7 Not checked
=============

DRC and LVS were not run on the directory, which has no ECO result. The
router-marker check of flow/common/eco_route.tcl (FLW-1016) was not seen to
fail on a planted short; the top's ECO counts markers with the same
expression in flow/cmc_top/eco_checks.tcl, which was (``make
eco-checks-bad``).
