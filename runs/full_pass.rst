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
and the clock report on 4_cts gave setup +42.1 ps at SS and hold +9.9 ps at
FF, with the port registers within 33.4 ps of the mean. Global routing then
stopped after 28 minutes with 1,157 overflows::

    M2        1501100     315653    21.03%     2 /  0 /   19
    M4        1443374     147499    10.22%     2 /  0 /   36
    M6        1593147      53477     3.36%    13 /  0 / 1101
    M7        2291620      28449     1.24%     0 /  1 /    1
    Total    10103721     734611     7.27%    17 /  1 / 1157

The congestion report's markers lay in the strip between the directory's
south edge and the die's (y = 0 to 10 um, x = 140 to 280 um), where the
command and done queues were fenced into the 8.64 um south margin, 5.4 um
tall, with their gated clock trees.

Run 8 doubled the south margin to 17.28 um (die 423.79 x 302.40 um) and
rebuilt the top with ``make top-final TOP_THREADS=8``. Global routing ended
with no overflow at 6.8% usage after 35 minutes, detailed routing with no
violation after 29 minutes, and the final stage wrote the GDS with both
partitions merged. Hold repair at the tree inserted 4,090 buffers. The
flow reports a design area of 73,676 um2 (58%), which counts the partitions
and the sensor; sign-off gives 2,167 um2 of standard cells.

Sign-off of the routed top (``signoff run signoff/cmc_top.toml --only
slack,clocks,electrical,corners,parasitics``, on the partitions' Liberty
views) passed 44 of 45 slack items. Setup at SS in func mode misses at 32 of
4,873 endpoints, worst -130.4 ps, all from fe_cmd_valid to the enables of
the command queue's entry gates::

    555.00 1036.43 ^ input external delay
    ...      1117.38 ^ hold15519/Y (BUFx2_ASAP7_75t_R)
    ...      1161.30 ^ hold15523/Y (BUFx2_ASAP7_75t_R)
    ...      1205.12 ^ hold15885/Y (BUFx2_ASAP7_75t_R)
    ...      1444.16 ^ u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA
             1438.54 ^ u_cmd_queue.g_entry[5].u_entry_gate.u_icg/CLK

Four hold buffers, about 170 ps, sit on the input, and the gate is clocked
154 ps earlier than the register that the input's budget refers to. The
buffers presumably answer the input's hold check against registers clocked
about 480 ps after the port; that reading was not traced.
Slew exceeds 0.32 ns at 74 pins at SS, worst 1.375 ns at the long-wire
buffer wire10475. The whole top run had passed lock, size, design, equiv,
placement, grid, parasitics, crossings and corners when this record was
written, and failed structure on 10 constant outputs and 31 unread inputs
that its configuration does not yet list.

Flat timing of the routed assembly (``make flat-sta``, the six 6_final
netlists and SPEF files, every instance annotated) is given below.

=========  ==============  ==============  ==============  ==============
Mode       Setup SS        Hold SS         Setup FF        Hold FF
=========  ==============  ==============  ==============  ==============
func       -110.0 ps       -2.8 ps         +131.7 ps       +0.1 ps
shift      +5,249.5 ps     -192.5 ps       +5,572.6 ps     -176.5 ps
capture    +5,249.7 ps     -192.5 ps       +5,575.7 ps     -176.5 ps
=========  ==============  ==============  ==============  ==============

The func setup miss is the same fe_cmd_valid path (TNS -545 ps). The shift
and capture hold misses came from the flat script itself: OpenSTA passes no
clock edge through an ICG whose CLK to GCLK arcs carry the condition
``(ENA) + (!ENA * SE)``, so with test_mode holding SE high reg_clk lost the
300 ps of clk's tree ahead of its gate (43 ps of latency against 310 ps at
the registers of clk). The script now reads the sequential libraries from
copies without that condition and fails if it finds none. With the fix, every mode and corner was run again on the same databases
(``make flat-sta REPORT_FLOW=...``, the slice from its hand-off views of run
7, since its flow folder has been routed again since).

=========  ==============  ==============  ==============  ==============
Mode       Setup SS        Hold SS         Setup FF        Hold FF
=========  ==============  ==============  ==============  ==============
func       -110.0 ps       -2.8 ps         pass            pass
shift      pass            -2.8 ps         pass            pass
capture    pass            -2.8 ps         pass            pass
=========  ==============  ==============  ==============  ==============

The hold miss at SS runs from scan_in[20] through its port buffer (131 ps
of slew at the pin) to u_xbar_stage1.data_out[32]/SI, whose clock arrives
78 ps after the register that the input budget refers to. The top's own
run on the views read +3.9 ps there.

.. image:: pictures/cmc_top_routed.png
   :width: 60%

The whole run's ir check reads 4.2% on VDD (26.5 mV, inside the
directory) and 4.63% on VSS (29.2 mV, inside slice 1) against 2%, with the
supplies at the top's 39 M9 pin shapes; the partitions alone drop 0.33%.
The project's sensor report (``make report-ir-sensor``, fed at 48 points)
gives 6.21 mV (0.985%) on VDD and 4.49 mV (0.713%) on VSS at the sensor's
pins, within 2%. Its first attempt stopped because it sourced each level's
final-report hook, which for the directory is now the Vt swap; it now
reads the top's M8 and M9 resistance directly.

The top's whole sign-off run (``signoff run signoff/cmc_top.toml
--record``) ended SIGNOFF FAIL with 24 checks passed. The structure lists
had been added first, so structure passed. The classes that failed are
given below.

===========  ===============================================================
Check        Finding
===========  ===============================================================
slack        the setup miss above, under a pending row whose name did not
             match the item (corrected since)
electrical   74 pins over the slew limit at SS, 59 at TT and FF
ir           4.2% on VDD and 4.63% on VSS, see below
drc          M6.W.2 (953) and V7.M7.EN.1 (148) on the top's grid, and
             M2.S.6 (73), M3.S.6 (310), V1.M2.EN.2 (3,219) and V1.S.3 (3)
             inside the directory's area, the directory's own classes
levels       both partitions are OPEN
===========  ===============================================================

LVS, gate-level simulation, mutants, coverage, routing and every timing
class but setup passed. DRC took 13 minutes of the 30-minute run.

The slew misses are long-wire buffers whose nets were routed around the
directory. net15402, for example, runs from wire15404 at (206.6, 15.7) um,
below the directory, to wire10475 at (272.5, 54.8) um, east of it, through
x = 148 um and y = 143 um, about 300 um, in the global route already. The
repair after global routing had inserted those buffers, and the
incremental global route then found the detour.

The ir check feeds each partition's power into its M5 supply straps along
one row through the partition's centre (58.8 mA of the directory on its 22
VDD straps at y = 76.68 um, from the check's current file). From there the
current runs along the 0.12 um M5 straps (3.9 ohm/um) to the nearest M8
strap, 3.4 um away, which accounts for about 22 mV of the 26.5 mV. The M6.W.2
markers are the M6 landings of the stacked vias from M5 to M8, 1.6 um tall
against 0.64 um allowed.

5 Run 9: the top's grid and routing
===================================

Run 9 took the top again from its floorplan with a grid that carries each
partition's current to M9 over M6, M7 and M8 straps instead of the stacked
vias from M5 to M8. The static drop of the partitions' power alone was
computed by PSM on the floorplan database, with the partitions' and the
sensor's power of run 8 and the supplies on the M9 straps. Its first
column reproduces the whole run's figures.

==============================================  ==========  ==========
Grid                                            VDD         VSS
==============================================  ==========  ==========
Run 8: M5, M8 and M9, stacked vias M5 to M8     4.20%       4.63%
M6 every 2.16 um, M7 every 5.4 um, M8 10.8 um   2.04%       2.06%
M6 every 1.62 um, M7 and M8 every 5.4 um        1.35%       1.11%
The same, dense M6 only over the partitions     1.39%       1.15%
==============================================  ==========  ==========

With dense M6 everywhere, placement's routing estimate overflowed 4.2% of
its tiles (1.1% in run 8), and global routing was stopped after 47
congestion iterations. With dense M6 only over the partitions and M6 and M7
every 5.4 um over the standard cells, global routing ended with 1,066 M6
overflows at the stock layer adjustment of 25%. The route stage now sets
10% on M6 and M7 (flow/cmc_top/pre_grt.tcl), which gave no overflow after
3.5 minutes::

    M6             1319199         63738            4.83%     0 /  0 /  0
    M7             2329256         15633            0.67%     0 /  0 /  0
    Total         10278755        718416            6.99%     0 /  0 /  0

The repair after global routing fixed 160 slew violations with 197 buffers
and inserted 57 hold buffers. Detailed routing at 4 threads went from
3,761 violations to 14 in five iterations and then stayed at 14 for three
more, all of them at the directory's north edge (y = 135.84 to 136.21 um):
metal spacing and shorts between the directory's link pins (down_flit,
dir_up_flit) and the VSS M6 strap that the partitions' grid clips at the
edge. The run was stopped there, since the router would have gone on to
its 64th iteration. The macro grid must keep its M6 straps clear of the
partitions' pin edges before the top is routed again.

The slice's route stage ran again in run 9 with a slew margin of 20% in
the repair after global routing. That repair found 2 slew violations, the
router ended with none, and the final report still counted 26 slew misses
on the scan-enable tree: the estimate after global routing had read those
nets under 0.256 ns. A second route (run 10) added a fanout limit of 32
there, which split 209 nets with 330 buffers. Sign-off of that route
(``--only electrical,slack``) read 38 pins over the slew limit at SS (worst
_30844_/A, 0.361 ns), setup -5.4 ps at SS on 5 endpoints from u_tag1's read
data, and hold +9.7 ps, which is worse than run 7 on every count. Both
settings were taken out again, so the committed flow routes the slice as
in run 7, and the slice's hand-off views are still those of run 7. The
slice's flow folder holds run 10 until it is routed again.

A post-route ECO stage for the top (flow/cmc_top/eco_route.tcl and a
top-eco target, kept on the eco-route branch and not yet merged) was run on
run 8's routed top in a separate build. It removes hold buffers on failing
setup paths where hold at both corners stays at the 15 ps margin, splits
detoured single-load nets with a buffer, repairs the rest, and routes the
touched nets again. Sign-off (``--only slack,electrical,clocks,routing``)
read setup +2.7 ps at SS in func mode (TNS 0, from -130.4 ps), hold +3.8 ps
at FF at worst, no slew miss (from 74), and routing passing, with 54 hold
buffers removed and 48 cells added. The ECO's own checks were not yet seen
to fail on a bad input, and drc, lvs and ir were not run on its result.

6 Run 11: the directory's fixes
===============================

Run 11 took the directory again from synthesis with three changes to its
flow, each for a class that its whole run of run 7 had failed.

- rtl: Yosys packed txn_acks and txn_snoop into memory words and merged the
  link receivers' initial_done registers, so 391 RTL registers had no
  partner in the netlist. flow/cmc_dir/synth_registers.tcl maps the
  register arrays to flip-flops (memory_collect, memory_map) and keeps the
  initial_done registers apart before synthesis.
- routing, drc and lvs: the Vt-swap hook ran extract_parasitics in the
  final stage's own session, which rewrote the routed wires before the
  final database and GDS were written. That caused the corner-spacing
  markers and the 4 M2 shapes that the GDS lacked. Extraction now runs in
  a session of its own on a copy (flow/cmc_dir/extract_spef.tcl).
- clocks: registers more than 20 um from their leaf driver, and the SRAM
  clock pins on distant leaf drivers, broke the 60 ps slew limit at TT.
  flow/cmc_dir/post_cts.tcl gives such registers a buffer of their own
  (144 buffers) and each SRAM clock pin its own BUFx24.

The whole sign-off run (``signoff run signoff/cmc_dir.toml --record``, 9
minutes) ended SIGNOFF OPEN with 26 checks passed and slack open::

    PASS  lvs          7 of 7 items passed, 167 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  clocks       10 of 10 items passed, 341 s
    PASS  drc          3 of 3 items passed, 432 s
    PASS  rtl          7 of 7 items passed, 518 s
    OPEN  slack        34 of 36 items passed, 112 s

The directory's figures before and after are given below. Run 7 is its
whole run after the Vt swap, and run 11 the whole run above.

==================================  ========================  ========================
Item                                Run 7                     Run 11
==================================  ========================  ========================
Standard-cell area                  4,706.7 um2               4,834.9 um2
Utilization (sign-off)              55.8%                     56.8%
Setup, func, SS / FF                +3.8 / +177.9 ps          +0.35 / +172.4 ps
Hold, func and shift, SS / FF       +21.6 / +0.09 ps          +26.6 / -1.3 ps
Setup, shift, SS                    +5.67 ns                  +5.70 ns
Clock slew at TT                    129.36 ps, 87 over        43.49 ps, 0 over
Skew at port registers, SS          not recorded              34.6 ps
Router and judged DRC markers       0, 11,482                 0, 0
LVS                                 6 of 7                    7 of 7
rtl outputs, registers              292 of 302, 1,531 off     302 of 302, 1 random
Static drop VDD / VSS               0.33%                     0.58% / 0.66%
Power (workload, SS)                37.0 mW                   37.3 mW
SLVT share (report_layout)          10.1%                     9.9%
==================================  ========================  ========================

One register, g_link[2].u_tx.link_flit[68], is matched by random
simulation only (4,768 of 4,769 proved). The hold miss at FF is a single
endpoint, scan_in[1] to u_write_buffer.entry_words[11]$_DFFE_PP_/SI, whose
capture clock passes the new far-register buffer clkbuf_far_87 (34 ps at
FF). The flow's final report read +10.2 ps there, because the Vt-swap hook
read the SDC before the SPEF and the input budget's reference arrival was
then taken from the estimated wires. Scan shift through the four chains
(1,150 / 1,150 / 1,150 / 1,148), the four-state reset simulation of the
final netlist and ``make report-layout-dir`` (SLVT 9.9%, utilization
56.2%, aspect ratio 1.000) passed on this netlist.

.. image:: pictures/cmc_dir_routed.png
   :width: 50%

7 Run 11: the top
=================

Run 11 took the top again from synthesis on the directory's run-11 views
and the slice's run-7 views, at 8 threads. Run 9's router had stopped at
14 markers where a VSS M6 strap of the partitions' grid began inside the
directory and ended 0.104 um above its north edge, among the link pins.
The macro grid is now one grid for each kind of block, each with the offset
that puts both of the block's pin edges in a gap between straps (0.245 um
for the directory, 0.785 um for the slices, 0.3 um for the sensor), and
flow/cmc_top/pdn_check.tcl stops the floorplan if any M6 strap lies within
0.1 um of a block's north or south edge. On run 9's grid it stops on two
straps (the directory's north edge and the sensor's), and on run 11's grid
it passes over 2,125 straps.

The stage times are given below.

===============================  ============  ===============================
Stage                            Time          Result
===============================  ============  ===============================
Synthesis to detailed placement  14 min        -
Clock tree                       6 min         -
Global route and its repair      17 min        0 overflow (3 min 58 s of GRT)
Detailed route                   31 min 42 s   0 violations, 18.4 GB peak
Post-route ECO                   87 min        3 rounds, 77 cells added
Final report and GDS             8 min         -
===============================  ============  ===============================

Before the ECO, its own extracted timing read setup +14.4 ps at SS in func
mode, hold -0.1 ps and 126 slew misses. The ECO's first run kept 58 of
them: they lay on the scan_en tree of the crossbar stages, and
repair_design passes over every net whose driver case analysis holds
constant, as the func-mode SDC holds scan_en and test_mode. That run was
ended by the kernel's out-of-memory killer in its third round, while a
second ECO ran beside it. The script now releases the case analysis on
scan_en and test_mode around repair_design, releases the registers on a
failing net from dont_touch (repair_design stopped with RSZ-3006 on a
dont_touch SE load), and repairs hold to 5 ps. Its rounds read::

    before   slow  setup WNS     14.4 ps, TNS       0.0 ps, hold    -0.1 ps
    before   slew violations 126
    round 1: 0 hold buffers removed, 72 cells added (31 splits), 1 resized
    round1   slow  setup WNS     14.5 ps, TNS       0.0 ps, hold    22.6 ps
    round1   fast  setup WNS    208.6 ps, TNS       0.0 ps, hold     5.2 ps
    round1   slew violations 5
    round3   slew violations 1

The ECO was run in a copy of the top's flow folder, and its database and
logs were copied into the flow folder with the stage's checksum, so that
``make top-final`` took them as the eco stage's result.

The whole sign-off run (``signoff run signoff/cmc_top.toml --record``, 28
minutes, 24 of them DRC) ended SIGNOFF FAIL with 23 checks passed::

    FAIL  slack        45 of 46 items passed, 50 s
    OPEN  electrical   16 of 19 items passed, 50 s
    FAIL  clocks       23 of 24 items passed, 235 s
    PASS  routing      6 of 6 items passed, 550 s
    FAIL  ir           2 of 3 items passed, 590 s
    PASS  lvs          7 of 7 items passed, 852 s
    FAIL  drc          3 of 4 items passed, 1440 s
    FAIL  levels       0 of 2 items passed, 0 s

slack, ir and drc failed only on their pending rows, which had nothing left
under them: the setup miss, the static drop and the DRC classes of run 8
are gone. What stays open is one slew miss, the port-register skew at SS,
and levels, listed in signoff/pending with their figures. The top's
figures before and after are given below.

==================================  ======================  ======================
Item                                Run 8                   Run 11
==================================  ======================  ======================
Standard-cell area                  2,167 um2               2,116.7 um2
Utilization (sign-off)              -                       57.8%
Setup, func, SS / TT / FF           -130.4 ps / - / -       +11.8 / +144.5 / +210.2 ps
Setup TNS, func, SS                 -0.891 ns               0
Hold, every mode, SS / TT / FF      worst +3.9 ps           +35.4 / +20.4 / +3.5 ps
Setup, shift and capture, SS        pass                    +5.05 ns
Slew misses at SS                   74                      1 (wire15722/A, 0.376 ns)
Port-register skew at SS            pass                    55.9 ps (limit 55.55)
Clock slew at TT                    pass                    31.8 ps
Router markers, judged DRC          0, 4,706                0, 0
LVS                                 7 of 7                  7 of 7
Static drop VDD / VSS               4.2% / 4.63%            1.36% / 1.12%
Power (workload, SS)                172.2 mW                135.3 mW
SLVT share (report_layout)          not measured            2.7%
==================================  ======================  ======================

A second whole run was started after the slice's run-12 views (same LEF,
post-route ECO) had replaced its run-7 views in build/views. It failed LVS
at once (``gds/cells: cmc_slice is not drawn as in its library``), since the
top's GDS still holds the run-7 slice, and was stopped. Merging the new GDS
by hand was not pursued either: the flow's own final stage would first
have run synthesis again, because ORFS follows the views by date. The top
therefore has to be built again on run 12's views (make does so from its
floorplan, since the slice's Liberty changed), and the record above stays
that of run 11 on the views that it was built on. A sign-off run limited
to levels, clocks, electrical and slack on the new views read the same
setup and hold (+11.8 and +3.5 ps) and passed levels for the slice.

The power fell with the detours: run 8's long-wire buffers and routes
around the directory are gone. ``make report-layout-top`` read SLVT 2.7%
and every channel between the partitions at 11.77 to 11.88 um.
``make report-clock-top`` read a global skew of 113.1 ps at SS against its
target of 111.1 ps (83.6 ps at FF), with insertion of 465.3 to 578.4 ps at
SS; that is the same spread that the port-skew item sees, not yet
examined.

.. image:: pictures/cmc_top_routed.png
   :width: 70%

8 Run 11: flat timing
=====================

``make flat-sta REPORT_FLOW=... REPORT_OUT=build/reports_run11`` read the
run-11 top and directory and the slice's run-7 netlist and SPEF, the views
that the top was built on, every net annotated. It passes every mode at SS
but func, and misses hold at FF in every mode.

==========  ======================  ======================
Mode        SS setup / hold         FF setup / hold
==========  ======================  ======================
func        -16.3 / +29.6 ps        +225.3 / -12.4 ps
shift       +5,053.9 / +29.6 ps     +5,451.0 / -12.4 ps
capture     +5,053.9 / +29.6 ps     +5,451.0 / -12.4 ps
==========  ======================  ======================

The setup misses are fe_cmd_valid to u_cmd_queue.g_entry[3]'s entry gate
(-16.3 ps) and fe_done_ready to the done counter's high gate (-6.1 ps),
TNS -22.5 ps. The hold misses are fe_cmd_data into the command queue's
entry registers, for example fe_cmd_data[20] to
u_cmd_queue.g_entry[6].stored[20] at -12.4 ps, whose clock arrives 85.6 ps
after the budget's reference. The top's own run passes both. The flat
session refers its input budgets to an arrival of 554.2 ps at SS and
289.7 ps at FF, where the top's own run has 489.8 ps and 328.8 ps. That
at_mean_arrival averages over another set of port registers in the flat
netlist is the likely cause, not yet confirmed.

The same script on the slice's run-12 netlist and SPEF (``REPORT_OUT=
build/reports_run12``) read -16.7 ps of setup at SS (TNS -23.2 ps) and
-12.4 ps of hold at FF, on the same paths.
