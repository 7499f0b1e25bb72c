.. ===========================================================================
.. top_closure.rst: the top rebuilt on the signed-off partitions, run 14
.. ===========================================================================

==============================
Top closure, run 14
==============================

1 Build
=======

The top was built by ``make top-final`` at 12 threads on the hand-off views
of the slice of run 14 and the directory of run 13, both signed off
(runs/slice_closure.rst, runs/partition_rebuild.rst). Its route stage now
repairs slew 25% under the limit (flow/cmc_top/pre_grt.tcl), for the reason
given in runs/slice_closure.rst, section 1. The stages ran as follows.

===============================  ==========  ==========================================
Stage                            Time        Result
===============================  ==========  ==========================================
Synthesis to placement           13 min      -
Clock tree and its repair        5 min       24 hold buffers
Global route and its repair      31 min      0 overflow; 380 slew pins, 492 buffers;
                                             1,965 hold buffers
Detailed route                   20 min      0 violations
Post-route ECO                   19 min      1 round, 8 cells, 0 Vt swaps
Final report and GDS             10 min      -
===============================  ==========  ==========================================

The ECO's own extracted timing read::

    before   slow  setup WNS     23.7 ps, TNS       0.0 ps, hold    20.1 ps
    before   fast  setup WNS    243.1 ps, TNS       0.0 ps, hold     7.1 ps
    before   slew violations 19
    round 1: 0 cells to SLVT, setup WNS 23.7 ps at SS
    round 1: 0 hold buffers removed, 8 cells added (7 splits), 0 resized
    round1   slow  setup WNS     22.9 ps, TNS       0.0 ps, hold    20.3 ps
    round1   fast  setup WNS    242.7 ps, TNS       0.0 ps, hold     7.5 ps
    round1   slew violations 0

The routed top of run 11 came to its ECO with 126 slew pins and needed three
rounds (87 minutes). Here 19 were left, and one round split their nets.

2 Setup by Vt swap in the ECO
=============================

A trial of the same flow on the slice's views before its run-14 rebuild came
out of routing at -6.3 ps at SS, on two paths from the directory's
``cmd_ready`` through the command queue's read index into its head
register. The top's ECO had no setup repair other than removing hold
buffers, and none lay on those paths. It now swaps the logic cells on a path
that misses setup to their SLVT twins, which keep footprint and pins, so
that no wire moves (commit dac0012). On the trial, 7 swaps gave +28.3 ps and
the ECO ended in one round at +28.3 ps at SS and +8.4 ps of hold at FF. The
run-14 top met setup after routing, so it made no swap.

3 Partition views rewritten by date
===================================

During this run three flow problems of the make layer were found, each by a
stage that ran when it should not have:

1. Writing the directory's views again with equal content made the top's
   ORFS, which follows the views by date, start again from synthesis after
   its ECO. It was stopped at the clock tree. Its 4_* and 5_* results were
   kept, 20,751 of the 21,661 cells common to the re-made 3_place and the
   kept 4_cts had equal masters and locations (the others moved in the clock
   tree's legalization), and the kept results were touched in stage order
   before the final stage ran. The views rule now replaces a view only when
   its content differs.
2. ORFS merges the GDS again at every call of ``finish``, since its
   check-klayout step is always out of date, and every merge writes a new
   time stamp into the GDS. The partitions' GDS therefore changed under
   sign-off, and the top's first sign-off failed levels::

       FAIL  levels       1 of 2 items passed, 0 s
               fail cmc_dir: no run of its own has judged this GDS; see 'signoff help levels'

   finish is now called only when the final stage is older than the routed
   database.
3. The stage touch of flow_partitions.mk touched by name, so the final DEF
   came out newer than the merged GDS. A first fix that touched by date met
   equal dates in reverse name order and ran the slice again from synthesis.
   It was stopped in routing, its kept results were touched in ORFS's order,
   and the touch now goes file by file in that order with the GDS after the
   DEF and the logs last.

After the fixes the partitions' GDS were merged once more, their sign-off
runs were made again on them, and the top's final stage was run again so
that its GDS holds those partitions.

4 Sign-off and reports
======================

The top's sign-off, the sensor port and crossbar rows, flat timing and the
layout report gave the figures below. The sign-off run, the flat run and
the interface report are each named in the table.

====================================  ==========================================  =============================
Item                                  Run 14                                      Source
====================================  ==========================================  =============================
Die                                   427.248 x 305.1 um                          sign-off
Setup, func, SS                       +24.4 ps (TNS 0)                            sign-off
Hold, every mode, FF / TT             +11.2 / +23.0 ps                            sign-off
Port registers from the mean, SS      21.8 ps (limit 55.55 ps)                    sign-off, clocks
Static IR drop, VDD / VSS             1.01% / 1.34%                               sign-off, ir
Static IR at the sensor's pins        0.253% VDD, 0.420% VSS                      report-ir-sensor
Clock insertion of clk, SS            457.0 to 503.6 ps                           report-clock-top
Clock insertion of clk, FF            290.9 to 319.7 ps                           report-clock-top
Global skew of clk, SS / FF           46.6 / 28.8 ps                              report-clock-top
Power, with the partitions            171.8 mW                                    sign-off, power
DRC, router markers                   0, 0                                        sign-off
Placed cells of the top               15,832                                      sign-off
SLVT share                            1.4%                                        report_layout
Channels                              11.718 and 11.880 um                        report_layout
Hold buffers by cause                 scan 160, macro 695, port 3,589,            report_hold_buffers
                                      functional 465 (4,909)
Sensor input, setup SS / hold FF      +1,912.0 / +17.1 ps                         report-interfaces
Sensor output, setup SS / hold FF     +1,738.3 / +14.7 ps                         report-interfaces
xbar_in, setup SS / hold FF           +172.0 / +18.8 ps                           report-interfaces
xbar_out, setup SS / hold FF          +249.9 / +65.2 ps                           report-interfaces
Register stages on the bus            2 on each of 544 bits                       report-interfaces
Flat setup, func SS                   +1.0 ps                                     make flat-sta
Flat hold, every mode, FF             +4.5 ps                                     make flat-sta
====================================  ==========================================  =============================

The top's first whole run (``signoff run signoff/cmc_top.toml -j 8
--record``) ended SIGNOFF FAIL with 28 checks passed and levels failed, for
the directory's GDS merged again under it (section 3). Its second, on the
final GDS, passed 29 checks and failed levels for both partitions::

    FAIL  levels       0 of 2 items passed, 0 s
            fail cmc_slice: no run of its own has judged this GDS; see 'signoff help levels'

It had been started while the partitions' runs on the same GDS were still
running, and those empty their folders first. Once they had ended (both
SIGNOFF PASS, 30 checks), ``signoff run signoff/cmc_top.toml --only
levels`` passed both items, and the whole run, started again (``-j 12
--record``, 30 minutes), ended::

    SIGNOFF PASS cmc_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures equal those of the table above, except power, which now counts
each partition with its own run's power (171.8 mW against 134.6 mW for the
top's own cells).

The sensor and crossbar rows are the worst over the modes func, shift and
capture at each corner. The flat run passed setup and hold in every mode
at SS, TT and FF, with the budgets' reference register equal in the top's
and the flat arrivals to 0.00 ps (runs/flat_run14.rst). Its worst setup
path at SS runs from ``l2_3_rsp_ready`` to the enable of slice 3's
response-output clock gate, +1.0 ps.

The whole assembly holds 150,981 placed cells: four slices of 25,885, the
directory's 31,609 and the top's 15,832, against the 118,000 of the plan.
Sign-off's own count over every level (all_levels_cells, the sum of each
copy's logic_cells figure) is 113,586.
Hold buffers are 31% of the top's own cells, and 73% of those sit on its
port inputs. Why the port inputs need so many was not examined.

5 Not checked
=============

The top's ECO was not exercised with a setup miss on the run-14 database.
The hold buffers on the top's inputs were counted by cause but not reduced.
The command queue's entry gates still lead their registers (signoff/pending,
top_clock_tree).
