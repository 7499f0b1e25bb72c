.. ===========================================================================
.. full_pass.rst: first full pass of every level, run 7
.. ===========================================================================

==============================
First full pass, run 7
==============================

1 Run
=====

Run 7 takes every level from the RTL of commit c8cd57c through the flow. The
RTL differs from run 5 only in simulation-only checks and their guard, and
synthesis gave the same netlists for commits 5bfde68 and c8cd57c once the
source-location attributes are left out. The partitions were built by
``make slice-views FLOW_THREADS=8`` and ``make dir-views FLOW_THREADS=6``
(commits b1080ae and a35c858 of the flow), then judged by ``signoff run
signoff/NAME.toml -j 4 --record``. The top was built by ``make top-final
TOP_THREADS=8`` on those views and stopped in global routing.

The stage times are given below.

==========  =========  ======  =====  ===========  ===========  =====
Level       Placement  Tree    GRT    Detailed rt  Final        Total
==========  =========  ======  =====  ===========  ===========  =====
cmc_slice   4.7 min    1.8     3.3    34.0         2.1          about 50 min
cmc_dir     7.2 min    3.7     20.6   120.9        2.1          about 160 min
==========  =========  ======  =====  ===========  ===========  =====

The top took 12 minutes to the end of its tree and then 28.4 minutes of
global routing, which stopped on congestion (section 4).

2 Slice
=======

The slice routed with no overflow and no detailed-routing violation, with
4,501 hold buffers from the tree step's repair at a 15 ps margin. Its whole
sign-off run is OPEN with 27 checks passed. The one failing class is
electrical, listed in signoff/pending: 27 scan-enable pins over the 0.32 ns
slew limit at SS (worst 0.361 ns) and 7 at FF (0.3228 ns). All 22
gate-level runs passed on the synthesised and the final netlist, so the
gatesim row of run 5 was removed. The figures are those of sign-off's
report unless a project script is named.

=================================  ==========================================
Item                               Run 7
=================================  ==========================================
Die, core                          94.50 x 150.12 um, 92.34 x 147.96 um
Standard-cell area, macro area     3,839.6 um2, 3,531.3 um2
Utilization                        54.3% (sign-off), 53.9% (report_layout)
Setup WNS / TNS, func              +18.1 ps / 0 at SS, +178.6 ps / 0 at FF
Hold, func and shift               +34.3 ps at SS, +11.5 ps at FF
Setup, shift at SS                 +5.43 ns
Clock insertion, skew at SS        265 to 323 ps, 57.8 ps (report_clock)
Port-register skew                 28.9 ps
SRAM clock against registers       +11.7 to +47.6 ps at SS (report_clock)
DRC, router violations             0 judged (11,347 stock markers), 0
LVS                                7 of 7 items pass (no device deck)
Static IR drop, power              0.33%, 31.7 mW at SS
SLVT share                         8.4% (report_layout)
Scan chains                        1,034 / 1,034 / 1,034 / 1,032, shift passes
Four-state reset, final netlist    6 control outputs known after reset
=================================  ==========================================

.. image:: pictures/cmc_slice_routed.png
   :width: 50%

3 Directory
===========

The directory's SRAMs now stand in one row along the south edge
(doc/spec.rst, section 7.1). Global routing of the placed design without
repair, judged before the run, showed why: on the old two columns at a
placement density of 0.52 it still overflowed after 27 extra iterations,
when it was stopped, while the row gave no overflow at 32.7% usage and
placed slack rose from +29.8 to +50.4 ps. In run 7 global routing ended
with no overflow at 35.6% usage and detailed routing with no violation by
the router's own count, in two hours at 6 threads, with 4,842 hold buffers. Utilization is 56% of the
core (flow), 55.2% by report_layout.

Routing left 2 endpoints at -22.7 ps at SS, from the link 0 receiver's
input register to bank 3's address through eleven logic levels::

    g_link[0].u_rx.flit[71]$_SDFF_PP0_/QN to u_banks.g_bank[3].u_sram.u_ram/addr_in[1]
    2 of 9522 endpoints miss, by 0.02412 ns in all

flow/common/eco_vt_swap.tcl, sourced before the final report, swapped the
21 logic cells of those paths to their SLVT twins, which keep footprint and
pins, so no wire moved. The flow's final report then read +3.8 ps at SS and
TNS 0, and fast-corner hold stayed at +0.1 ps. The hand-off views written
afterwards equal the ones before the swap byte for byte, since no port path
changed.

The final stage was rerun on a saved copy of the filled database, because
an edit to config.mk moved the section boundary of its clock settings, so
the flow's checksum rebuilt the tree and removed the routed stages. The
tree and route results in build/ are therefore not those of run 7, and the
next ``make dir-final`` will route again.

Scan shift through all four chains (1,149 / 1,149 / 1,149 / 1,148) and the
four-state reset simulation pass on the final netlist. report_clock gives
277 to 351 ps of insertion and 73.6 ps of skew at SS, with every SRAM
within its window. SLVT share is 10.1%.

The whole sign-off run after the swap passed 22 checks, setup among them
(36 of 36 slack items, +3.8 ps at SS, hold +0.09 ps), and failed on the
classes below, which stand in signoff/pending.

=========  =================================================================
Check      Finding
=========  =================================================================
routing    corner spacing on M2 (574), M3 (3,362) and M4 (949) and 16
           LEF58 end-of-line markers, mostly above the SRAM row between
           y = 58 and 93 um, though the router ended with none
drc        the same classes in the GDS: M2.S.6 (206), M3.S.6 (1,080),
           V1.M2.EN.2 (10,185), V1.S.3 (10), M2.S.2 (1), on 36 of 144
           windows
lvs, drc   4 M2 shapes of the database missing from the GDS written again
           after the swap, in scan flops that no swap touched; the GDS first
           written from the same routing had them
clocks     clock slew at TT 129.4 ps against 60 ps at 87 of 4,595 clock
           pins, while SS and FF pass
rtl        10 of 302 outputs and 1,531 of 4,423 registers' next states
           differ from the RTL, with 391 RTL and 344 netlist registers left
           without a partner (the transaction table's txn_snoop and the link
           receivers' credit counters), while equiv proves the final netlist
           equal to the synthesised one
=========  =================================================================

None of these causes was examined in this run.

.. image:: pictures/cmc_dir_routed.png
   :width: 50%

4 Top
=====

On the final views the top's tree met the partitions' insertion with 7
delay stages (top registers 485.6 ps against the partitions' 486.2 ps at SS)
and left the flow's setup at -196 ps, all of it on scan_en paths into the
slices, which exist only with scan_en free. Hold repair inserted 2,242
buffers and left -48.8 ps on the scan-enable pins of u_regs, which sign-off
holds constant in every mode. The early sign-off run on 4_cts.odb with the
final views passed its lock, placement, exceptions, constrained and sdc
checks.

Global routing then stopped after 28 minutes with 1,157 overflows::

    M2        1501100     315653    21.03%     2 /  0 /   19
    M4        1443374     147499    10.22%     2 /  0 /   36
    M6        1593147      53477     3.36%    13 /  0 / 1101
    M7        2291620      28449     1.24%     0 /  1 /    1
    Total    10103721     734611     7.27%    17 /  1 / 1157

The congestion report's markers lie in the strip between the directory's
south edge and the die's (y = 0 to 10 um, x = 140 to 280 um), where the
command and done queues are fenced into the 8.64 um south margin together
with their gated clock trees. The same strip overflowed in the trial runs
on earlier views (652 falling to 0 there). The fix that the map suggests
is a taller south margin (FLOORPLAN_SOUTH) or a fence that lets the queues
spread east and west of the directory. No top GDS, whole top sign-off run
or flat timing on final netlists exists from run 7.

5 Not run
=========

The top's routing, final stage and whole sign-off run, the flat timing of
the assembly on final netlists and parasitics, and the top's static IR at
the sensor's pins did not run, since they need the routed top.
