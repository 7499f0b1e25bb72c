.. ===========================================================================
.. slice_defects.rst: five slice defects, their tests and their mends
.. ===========================================================================

==========================================
Slice defects after release 1.0.1
==========================================

1 Defects and tests
===================

Simulation of ``cmc_top`` through its ports against the interface document
showed five defects in the slice of release 1.0.1. Each has a run of its own
in the top testbench (tb/README.rst section 3), written from the documents,
and the five run together as ``slice_rules``. On the RTL of release 1.0.1
(commit 832eb93) every one fails. The lines below are shortened.

=================  ==============================================================
Run                BENCH FAIL on the RTL before the mends
=================  ==============================================================
one_response       cycle 572: slice 1: second response with id 32 (write bit 1),
                   accepted in cycle 477 and answered in cycle 497 (interface
                   3.2)
read_after_write   cycle 534: slice 1 read of line 100003d: tile 34 is 0
                   without slice 3's write, whose response was transferred in
                   cycle 472 (interface 5.2); parts 1 and 2 (flush,
                   invalidate): cycle 2368, tile 5
snoop_admission    cycle 1376: slice 3's write of x accepted in cycle 375 has
                   no response after 1000 cycles while slice 1 reads a hit on
                   every cycle; parts 1 to 3 likewise
miss_service       cycle 1297: slice 0's read accepted in cycle 296 has no
                   response after 1000 cycles (the longest wait was 5,984);
                   part 1: cycle 10583, the flush has no done after 10,000
                   cycles
reset_ports        cycle 531: slice 0 req_ready 1, fill_ready 1, wb_valid 1 in
                   the cycle after edge 3 of a core reset (specification 2.3)
=================  ==============================================================

Two of the new checks hold for every run: a read's response transferred
after another slice's write response to its line holds that write, and a
second response to an id names the lookup that it already answered. The
eleven runs of release 1.0.1 pass with them on its RTL, with their cycle
counts unchanged. The random part of one_response (crowded sets, pending
tables full) did not show the double answer on the old RTL in eight
configurations of up to 20,000 cycles, so only its directed part catches
that defect.

2 Causes and mends
==================

========  =====================================================================
Commit    Mend
========  =====================================================================
4b27f66   ``respond_hit`` also needs no eviction match in T, since a hit parks
          only on that compare. A lookup that parks is neither answered nor
          merged and leaves the pseudo-LRU bits alone. The other paths that
          answer or merge (allocation, replay, chain forward) could not
          coincide with a park.
f3e8fc2   Two 3-bit counters take the responses queued or in D when a fill's
          eviction or a walk step holds T, and count each transfer off. A Put
          waits for the eviction count and RangeAck for the walk count. Fills
          wait for the eviction count too, so a run of evictions cannot keep
          a Put waiting, and the Put then waits for ``l2_rsp_ready`` alone.
5cf85da   A snoop refused at A sets a register that holds new lookups and
          retries out of A until it enters. With ``l2_rsp_ready`` high it
          entered within 5 cycles under a hit on every cycle.
c67b881   The Get, the memory read and the Put each pick round-robin from the
          entry after the last one sent, with log-depth prefix ORs, so an
          entry waits for at most 15 others of its kind.
c572f41   The slice's request-ready, fill-ready, response and writeback
          registers are cleared from ``rst_n`` at the pin, and the top passes
          the synchroniser's output to the partitions (one register fewer),
          so the ports are quiet after edge 3 and the logic enters reset at
          edge 4.
========  =====================================================================

The new logic adds one flop-driven term each to ``lookup_go``, ``fill_go``
and ``respond_hit``, 48 flops for the three round-robin masks and about ten
for the counters. In the slice, ``rst_n`` now reaches about 45 flops through
one or two gates within the 30% of the period that its budget leaves inside.
The layouts of section 3 show what this costs.

3 Bench on the mended RTL
=========================

At commit 340aaf3, ``make test`` passed all 12 runs of the run list, the
eleven of release 1.0.1 with their cycle counts unchanged and ``+test=coherence
+seed=8 +then=slice_rules`` (9.2 s). slice_rules alone passed in 75,617
cycles, with the longest wait of a miss under sustained misses 205 cycles.
The sign-off bench takes twelve runs at most, so slice_rules follows the
coherence regression at seed 8 in one run, with a watchdog of its own.

The rates run, which is not in the run lists, gave the figures below on the
mended RTL (seed 0; the random directory figure over seeds 0 to 5).

=================================  ==========  ===========
Figure                             Before      After
=================================  ==========  ===========
dir_requests_per_kcycle            1000        1000
Directory, lines at random         966         948 to 985
Directory, one bank group          800         800
lookups_per_kcycle (read hits)     1000        1000
Writes that hit in M, 48 lines     500         500
Writes that hit in M, one line     500         500
lookups_mixed_per_kcycle           731         727
=================================  ==========  ===========

``make lint`` is clean. ``make reset-xcheck-rtl`` passed on the merged RTL
for all three levels, and ``make reset-xcheck-bad`` was caught on the RTL of
commit c572f41.

``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,coverage,mutants``
at commit 614d8d2 passed all five groups on every level. The mutants caught
are given below, with release 1.0.1's in parentheses.

=========  ================  ================  ==================================
Level      All modules       Control logic     Survivors
=========  ================  ================  ==================================
cmc_slice  27 of 30 (28)     19 of 20 (19)     21 (a bit of the Get pick's prefix
                                               OR), 22, 24, 94
cmc_dir    29 of 30 (29)     16 of 20 (17)     7, 90, 93, 98, 107
cmc_top    26 of 30 (26)     18 of 20 (18)     21, 23 (a bit of the Put's
                                               pending field), 25, 27, 93, 97
=========  ================  ================  ==================================

Slice survivor 21 sits in the new Get pick's wrap to the lowest owed entry.
It puts entry 15 and one of entries 7 to 10 into one Get and loses the other
entry's Get, so that miss is never answered. No run of this draw reached
that state. Races entry 21 of the top testbench, added after it, reaches it
and kills the mutant (tb/README.rst section 7.1), and the slice's draw then
caught 28 of 30.

Directory survivor 98 drains write-buffer entry 2 into bank group 0
whatever its set's group, so a set of group 1 that passes through that
entry loses its update and the neighbouring set of group 0 takes it. Entry 2
is used only under a stream to one bank group, which the hazards run had on
group 0 alone. The hazards run now repeats its stream and checks on sets of
group 1, and the directory's draw then caught 17 of 20 in control logic.
Top survivors 25 and 27 are the faults that tb/README.rst section 7.1
answers as top 24 and 26 of the earlier draw, and the top's draw gave the
same figures before and after the new stream.

4 Partition layouts
===================

The slice (at commit 423f6b8, the mends merged) and the directory (at commit
832eb93, whose directory RTL and flow inputs are this commit's) were built
from empty work folders with ``make slice-views`` (4 threads) and ``make
dir-views`` (8 threads) side by side, while bench builds and the sign-off
groups above shared the machine. Detailed routing took 160 minutes on the
slice and 217 on the directory, against 70 and 96 in earlier builds, with
violations stuck at 8 and 9 for several late iterations before they
cleared.

The slice's global route read -9.73 ps at SS on a new path, from ``rst_n``
through two buffers, an OR3 and a buffer split to the writeback unit's
registers, which now take their reset from the pin (commit c572f41). Every
cell on it was SLVT already, so the final stage's Vt swap left the routed
-1.7 ps::

    eco_route: before   slow  setup WNS     -1.7 ps, TNS      -1.8 ps, hold    32.7 ps
    eco_vt_swap: round 1, 2 failing endpoints, 0 cells to SLVT

The post-route ECO (flow/common/eco_route.tcl) therefore takes a setup miss
as a reason for a round too, in which it resizes cells without new buffers.
On the slice its first round upsized one cell and estimated -0.01 ps. The
round's detailed route had not ended when the build was stopped, with 163
violations after its first pass and 429 in its second, and the directory's
ECO route was also unfinished, so neither partition has a final database,
views or a sign-off run from this build, and the top was not started.

The directory's post-route ECO read what the build of the same flow on
release 1.0.1's placement had read: setup -2.7 ps SS, hold +6.8 ps FF and
15 slew pins, and added 9 cells.

5 Partition layouts with the slice's reset budget
=================================================

The slice's ``rst_n`` now has 60% of the period outside and 40% (444.4 ps)
inside (commit bb8ba6c), since it reaches about 45 port registers through
two gates (section 4). The directory registers ``rst_n`` at its boundary and
keeps 70% outside. Both partitions were built again from empty work folders
on a new machine, side by side, the slice with ``make slice-views`` at 6
threads and the directory with ``make dir-views`` at 8 (runs sd_2). The
figures below are the flow's own, with its extraction, unless sign-off is
named.

===========================  ====================  ====================
Figure                       cmc_slice             cmc_dir
===========================  ====================  ====================
Synthesised cells            22,530 (23,014)       28,067 in Yosys
Global route, setup SS       +0.70 ps              +1.28 ps
Detailed route               106 min, 8 passes     207 min, 9 passes
Routed, setup SS / hold FF   +6.6 / +6.1 ps        -2.7 / +6.8 ps
Post-route ECO               no round              1 round, 9 cells added
ECO route                    -                     193 min, 7 passes
After the ECO, setup / hold  -                     +1.4 / +7.6 ps
===========================  ====================  ====================

The slice's synthesis count is sign-off's, with release 1.0.1's in parentheses.
The reset path to the writeback registers no longer limits the slice. Its
global route repaired 13 endpoints from -14.6 ps, on the tag SRAM's read
through compare and state decode to a pending entry's clock-gate enable
and to the writeback line registers, and the routed slice needed no ECO
round::

    before   slow  setup WNS      6.6 ps, TNS       0.0 ps, hold    29.2 ps
    before   fast  setup WNS    145.6 ps, TNS       0.0 ps, hold     6.1 ps
    before   slew violations 0, capacitance violations 0

The directory's detailed route went from 15,999 violations through 4,080,
3,275, 411, 156 and 68 to 9, stayed at 9 for two passes and then cleared.
The violations of the late passes were shorts in two places, among the
transaction table's gated clock nets near x = 21 to 25 um and y = 59 to 79
um, and at bank 5's SRAM pins. The slice went from 9,119 through 1,295,
1,103, 46, 5 and 2 to 0. The directory's post-route ECO read what sd_1's
had read, and added the same 9 cells::

    before   slow  setup WNS     -2.7 ps, TNS      -6.5 ps, hold    24.3 ps
    before   fast  setup WNS    165.5 ps, TNS       0.0 ps, hold     6.8 ps
    before   slew violations 15, capacitance violations 0
    round 1: 9 cells added, 2 resized

The directory's ECO route went from 953 violations after its first pass
through 553, 529, 37, 13 and 13 to 0 after its seventh, in 193 minutes
(run 13's ECO had gone 971, 532, 535, 22, 3, 1, 1, 0 in 46 minutes). The
late passes were the router's stubborn-tile passes, of 20 to 55 minutes
each. A first attempt was stopped at 37 violations when the session that
ran it ended, and the ECO stage ran again from the routed database. After
its round::

    round1   slow  setup WNS      1.4 ps, TNS       0.0 ps, hold    24.4 ps
    round1   fast  setup WNS    165.3 ps, TNS       0.0 ps, hold     7.6 ps
    round1   slew violations 0, capacitance violations 0

The final stage swapped no cell to SLVT, and its report reads +1.4 ps
setup at SS. runs/pictures/cmc_dir_routed.png is the picture that the
final report wrote for it.

A trial top was placed on the slice's sd_2 views and on directory views
written from the directory's routed database before its ECO, with its own
extraction, in a work folder of its own. Its placement report, with ideal
clocks at SS, gives the top's side of the slice's reset budget. The path
from the core reset synchroniser to slice 3's ``rst_n`` arrived at
542.5 ps, 320.3 ps of it on the estimated wire to the slice's pin, against
773.1 ps required with the view's 211.7 ps of clock insertion and 91.2 ps
of setup at the pin, so the top keeps 230.6 ps.

The same trial top's tree stage, run on to 4_cts, shows why the partitions
missed review case C6 (``make report-clock-top`` with CLOCK_STAGE=4_cts,
estimated parasitics). The tree aligned the partitions at SS to the
slices' mean, and its delay stages ahead of the top's tree stopped with
the partitions 13.5 ps after the top's mean. The directory's pin took one
delay buffer too many and stood 23 ps after the slices. From SS to FF the
slices' registers moved 15.6 to 23.6 ps later against the top's, since
their branch is mostly wire, and the directory's 7.9 ps earlier. The
tree stage read u_dir +26.3 ps at SS and u_slice1 +25.4 ps at FF. The top's
tree now brings the top's mean past the latest partition and delays each
partition's pin onto an aim of its own, 10 ps before the top's mean for a
slice and 4 ps after it for the directory, and trims it again after
legalisation (commit 158a33b). The same trial, run again from placement:

=========  ==========  ==========  ==========
Partition  SS          TT          FF
=========  ==========  ==========  ==========
u_slice0   -3.0 ps     +12.2 ps    +20.5 ps
u_slice1   -15.6 ps    +0.9 ps     +9.7 ps
u_slice2   -16.7 ps    -0.1 ps     +8.7 ps
u_slice3   -4.2 ps     +11.1 ps    +19.4 ps
u_dir      -0.1 ps     +0.9 ps     +1.7 ps
=========  ==========  ==========  ==========

The delay buffers come in steps of about 25 ps, and the small buffer meant
to trim within 4 ps added more than the pins lacked each time, so slices 0
and 3 stand 7 ps after their aim. Their margin at FF is 4.5 ps on this
estimate. The same report failed its crossbar stage separation item
(4.78, 4.05 and 3.51% against 7%) on both trials, before and after this
change.

The top on the final views of both partitions (``make top-views`` at 12
threads, started at commit 3e8abf3) gave at its tree stage, by the same
report (build/reports_cts):

=========  ==========  ==========  ==========
Partition  SS          TT          FF
=========  ==========  ==========  ==========
u_slice0   -1.0 ps     +13.4 ps    +21.1 ps
u_slice1   -13.6 ps    +2.0 ps     +10.3 ps
u_slice2   -14.7 ps    +1.0 ps     +9.3 ps
u_slice3   -2.2 ps     +12.3 ps    +20.0 ps
u_dir      +2.6 ps     +2.8 ps     +3.0 ps
=========  ==========  ==========  ==========

Its crossbar stage separation read 4.36, 4.17 and 4.10%, against 7%.

The slice's sign-off was run again with ``--release`` at commit 5cf6784,
with the bench of commits 7f02470 and 9c0f51e: ``SIGNOFF PASS``, the bench,
its 24 netlist runs and the mutant draw (28 of 30, 19 of 20) included, with
the figures of c417906. The directory's ``signoff run --record`` at commit
431ca65 passed 29 checks: setup +1.4 ps at SS, hold +9.4 ps at FF, 30,065
placed cells, 53.4%, IR 0.62%, DRC 0, and mutants 29 of 30 and 17 of 20.
Its figures were committed to runs/signoff.csv (commit bf9cae7), and
``signoff run signoff/cmc_dir.toml --release`` at that commit ended
``SIGNOFF PASS`` with 30 checks, the record check among them.

Not run on sd_2: the top's routing, its clock report on the routed top
(review case C6), its sign-off, flat timing, the reports and the hand-off.

6 The top on the sd_2 partitions
================================

The top was built on the final views of both partitions by ``make
top-views`` at 12 threads (run sd_2). Its synthesis, placement and tree
stage ran from commit 3e8abf3 (section 5); its global route had ended when
that session stopped, and detailed routing was started again from the
saved global route at commit 652906e. The flow's own figures:

===============================  ==========================================
Stage                            Result
===============================  ==========================================
Global route                     0 overflow; the flow's report -264 ps, on
                                 scan_en paths that sign-off holds by case
                                 analysis; functional mode not timed
Detailed route                   76 min, 7 passes (4,771, 680, 531, 30, 4,
                                 4, 0 violations)
Post-route ECO, before           setup -192.1 ps at SS (TNS -1,216 ps),
                                 hold +6.6 ps at FF, 166 slew pins
Post-route ECO, one round        17 cells to SLVT, 1 delay cell to BUFx2,
                                 10 cells added; ECO route 8 passes (2,206
                                 to 0), about 75 min
After the ECO                    setup +5.4 ps at SS, hold +5.1 ps at FF,
                                 0 slew pins (the ECO's own extraction)
===============================  ==========================================

The routed top missed setup on fe_cmd_valid into the command queue's entry
gates and write index. A hold buffer (HB4xp67) that global routing had put
on that input drove 11.5 fF of routed wire to the entry gates and took
210 ps at SS, while the hold slack through it less its own delay was 11 ps
at FF. The 166 slew pins were 149 scan-enable pins of the command queue on
one BUFx12f (181 fF, 388 ps at SS against 320), 58 of crossbar stage 2, and
a few long wires. The ECO of commit 3e8abf3 stopped in repair_design on a
dont_touch scan-enable pin (RSZ-3006). Commit 89aa060 turns such a delay
cell into BUFx2 where the hold slack with the BUFx2 in place keeps the
margin, splits a failing net of more than 32 loads by location behind
BUFx12f cells, and keeps registers on their masters by set_dont_use, as the
partitions' ECO does. The first ECO run of that change resized the cell
after a Vt swap of the same round and so would not have rerouted its nets;
it was stopped as its route began and run again with the fix in place.

The top's first ``signoff run --record`` failed its structure check: 29
cells with no net on any pin (clkload36 to clkload64), the tree builder's
dummy loads on the subtrees that the tree stage takes out below the
command-queue gates. The final stage now removes cells with no signal
connection and fills their sites (commit 18e4403); the tree stage still
leaves them, and changing it would build another top.

The clock report on the routed top (``make report-clock-top`` on 6_final,
extracted parasitics) holds every partition within 25 ps at SS, TT and FF
(datasheet section 7.2):

=========  ==========  ==========  ==========
Partition  SS          TT          FF
=========  ==========  ==========  ==========
u_slice0   -4.8 ps     +9.4 ps     +16.8 ps
u_slice1   -10.9 ps    +3.1 ps     +10.3 ps
u_slice2   -12.5 ps    +1.3 ps     +8.4 ps
u_slice3   -5.1 ps     +8.8 ps     +16.1 ps
u_dir      +16.6 ps    +12.2 ps    +9.9 ps
=========  ==========  ==========  ==========

The directory moved 14 ps later at SS from the tree stage's estimate
(+2.6 ps); the slices moved by at most 4.3 ps. The crossbar stage
separation item fails at every corner (5.07, 4.93 and 4.83% against 7%):
the stages stand 29.4 ps apart at SS, of the 40 ps designed, and the delay
stages that align the partitions raised the top's mean insertion to
579.5 ps, against which the 7% is counted.

Flat timing (``make flat-sta`` on the 6_final views of every level) passes
every mode at TT and FF, and shift and capture at SS, and fails functional
setup at SS: -28.6 ps, TNS -1,149.8 ps, on 99 endpoints, all from
``l2_N_req_valid`` into the slice's ``u_request.older_entry`` registers
(23 to 27 a slice). Hold at FF is +4.4 ps in every mode. The slice's own
sign-off times the same paths at +6.1 ps. In the flat session the slice
registers' mean stands 9.7 ps before the top's, where the slice's input
budget (475 ps) allows nothing, and the capture clock is timed early
(derate 0.95) over the whole top and slice tree, about 489 ps, against the
reference register's late arrival (582.5 ps); the launch of a port delay
from a reference pin gets no reconvergence credit for the tree that the two
share, so the derates' spread over the top's part of the tree, about 29 ps,
is added to the path. Release 1.0.1 passed flat setup at SS with the
slices' registers 28 to 50 ps after the top's mean (defect 6), which the
alignment took away. Each of these paths runs from the pin through a hold
buffer (HB4xp67, 104 ps at SS) that the slice's -25 ps minimum input delay
asks for.

The top's ``signoff run signoff/cmc_top.toml --record`` at commit d0be6d7
ended ``SIGNOFF PASS`` with 30 checks: setup +6.3 ps at SS, hold +6.2 ps
at FF, 11,930 placed cells of the top's own and 111,785 across every level
(release 1.0.1: 15,825 and 150,974), static drop 1.34%, 172.4 mW with the
partitions, DRC clean on the windows drawn, the bench and its 24 netlist
runs on the top's netlist. Its mutant draw left survivors 21, 23, 25, 27,
93 and 97, which need better tests. ``make report-interfaces`` on the
routed top passed at every corner and mode: 544 bits with two stages,
``xbar_in_`` setup +64.3 ps at SS and hold +8.0 ps at FF, ``xbar_out_``
+200.3 and +66.1 ps, and the sensor port +1,735.5 ps of setup at SS and
+11.6 ps of hold at FF.

Its figures were committed to runs/signoff.csv (commit dcad444), and
``signoff run signoff/cmc_top.toml --release`` at that commit ended
``SIGNOFF PASS`` with 31 checks, the record check among them.

``make reset-xcheck`` on the routed netlists of every level passed (25
control outputs known for 600 cycles after a 16-cycle reset), and ``make
scan-shift`` passed every chain: 4 of 1,046 to 1,048 flops in the slice, 4
of 1,148 to 1,150 in the directory and 4 of 446 to 448 in the top.

Not run on sd_2: the remaining reports (layout, IR at the sensor), the
hand-off and a build in a fresh clone.

7 The slice under the new l2_ budget (run sd_3)
===============================================

The slice's ``l2_`` inputs now have 535 ps outside at most and -46 ps at
least (commit 3a47b92, specification section 7.2). Every level was built
again from empty work folders on a replaced machine (run sd_3), the slice
with ``make slice-views`` at 6 threads and the directory with ``make
dir-views`` at 8, side by side, and the top at 12 on their views.

7.1 Slice and directory
-----------------------

The slice's figures below are the flow's own, with its extraction, unless
sign-off is named.

===========================  ====================  ====================
Figure                       sd_3                  sd_2
===========================  ====================  ====================
l2_ input delay, max / min   535 / -46 ps          475 / -25 ps
Global route, setup SS       +0.29 ps              +0.70 ps
Detailed route               60 min, 6 passes      106 min, 8 passes
Routed, setup SS / hold FF   +20.8 / +6.8 ps       +6.6 / +6.1 ps
Post-route ECO               no round              no round
Sign-off, setup SS / hold FF +21.1 / +6.7 ps       +6.1 / +6.1 ps
Placed cells, utilisation    23,983, 51.7%         23,791, 51.6%
Static IR                    0.42%                 -
===========================  ====================  ====================

``signoff run signoff/cmc_slice.toml --record`` failed only on the pending
row of the old slice's setup miss, under which nothing failed any more. The
row was removed, and its figures were committed (commit 906a75a). ``signoff
run signoff/cmc_slice.toml --release`` at that commit ended ``SIGNOFF PASS``
with 30 checks. The five worst setup paths at SS in its report all start
at ``rst_n`` (+21.1 to +21.5 ps).

The directory's inputs are unchanged since run sd_2, and its run repeated
sd_2's figures at every stage read: +1.275 ps at global route, 6 detailed
route passes (411, 156, 68, 9, 9, 0 violations), -2.7 ps routed with 15 slew
pins, and one ECO round of 9 cells.

``make scan-shift-slice scan-shift-dir`` passed every chain of the routed
netlists (4 of 1,046 to 1,048 flops in the slice, 4 of 1,148 to 1,150 in
the directory), and ``make reset-xcheck-rtl reset-xcheck-netlist`` passed
at every level's RTL and on both partitions' routed netlists.

7.2 The top's tree stage
------------------------

The routed top of sd_2 missed the crossbar stage separation (5.07% of the
mean insertion at SS against 7%). A top built to its tree stage on the
committed sd_2 views, at 2 threads, showed two causes in its log. The
early-leaf step, which delays leaves more than 25 ps before their clock's
mean, delayed all 15 leaves of stage 1 from 561-567 to 587-593 ps (mean
594.7 ps) and so undid stage 1's designed lead (2.55% at SS). Measured from
the mean less their group's offset, no leaf was delayed (6.93%), and stage 2
was then left 11.7 ps short of its target, within the half BUFx24 step that
the hang allows. On the sd_3 top, the delay stages ahead of the top's tree
moved stage 1's branch pin 233 ps and stage 2's 197 ps, so that a trim at
the branch pins before them still left the stages' registers 36.3 ps apart
(5.89%). A probe on that database timed one buffer at stage 2's branch
root: BUFx12f added 17 ps at its registers, BUFx16f 20 ps, BUFx24 25 ps and
BUFx4 30 ps.

The tree stage now measures the two stages' register means once the top's
own tree is complete and delays stage 2 with BUFx12f until they stand
within 4 ps of the designed 60 ps, before the partitions are aligned
(commits 1821b90, 9b510c4, 41d694e). With the trim after the alignment the
top's mean moved 5.4 ps and left slices 0 and 3 at -30.4 and -31.4 ps at
SS, which is why it comes first. The sd_3 tree stage, on the sd_3 slice
views, ``make report-clock-top CLOCK_STAGE=4_cts``:

===========================  ==========  ==========  ==========
Item                         SS          TT          FF
===========================  ==========  ==========  ==========
Stages apart, % of mean      8.55        8.21        7.85
Partitions from the mean     -19.0 to    -1.9 to     +6.0 to
                             +5.5 ps     +10.5 ps    +18.8 ps
Queue gate lead, ps          62.3-75.4   44.8-54.2   33.9-40.9
===========================  ==========  ==========  ==========

The stage trim put two BUFx12f on stage 2 (19.4 to 53.2 ps apart at SS).
The top's global route ended with no overflow. Its ECO's detailed route
stopped at DRT-1231 on the scan input of a command-queue register whose net
it had not touched, and now recovers as the partitions' ECO does (commit
c016fc2).

Before its ECO the routed top read setup -58.1 ps at SS (TNS -128.1 ps),
hold +8.7 ps at FF and 18 slew pins. The ECO's first round swapped 23
cells to SLVT (-16.9 ps at SS before routing) and split 6 nets. Its route
then ran 64 passes and stopped at 121 markers (Metal Spacing, Short and
end-of-line rules around the issue counter's gate, reg_clk's gates and the
two halves of a split net), a count that fell no more after the 8th pass
(2,277, 1,616, 1,584, 166, 146, 134, 141, 124, then 121). The ECO now routes
12 passes at a time and, where markers remain, removes the wires of every
signal and clock net that they name and routes again, at most four times
(commit 7957adc). In its run the second and third routes both ended at 124
markers, each time after 96 nets had lost their wires, and the fourth was
running when this record was written, so the rip-up does not converge. In
the first run's report the markers lay at x 104 to 124 um and y 74 to
145 um, around reg_clk's gates in u_regs and the issue counter's gate, and
not at the ECO's new cells (x 216 to 243 um). The Vt swap leaves clock
gates alone. Their cause has not been found. The top's sign-off, its
clock report on the routed database, flat timing, the interfaces and
layout reports and the hand-off were not run on sd_3.

7.3 The sd_3 top's ECO, routed again in full
---------------------------------------------

The machine was replaced again before the next session, so every level was
built once more from empty work folders at commit 18bfeed's flow (slice 6,
directory 8, top 12 threads). The slice and the directory repeated sd_3:
their LEF and all three Liberty views equal the committed ones byte for
byte. The top repeated sd_3 up to its ECO: the same tree stage, the same
routed reading before the ECO (-58.1 ps at SS, TNS -128.1 ps, hold +8.7 ps
at FF, 18 slew pins) and the same first round (23 cells to SLVT, 6 splits).

A round that moves wires now removes the wires of every signal and clock
net and routes all of them again along their guides, the route stage's
own task, in place of routing only the touched nets (commit da11bf0). The
rip-up retry of commit 7957adc is gone. Its first full route (15,187 nets)
ended with no marker after about 45 minutes (4,340 markers after the first
pass, 0 after the 13th). The ECO then read, ``5_4_eco.rpt``::

    round1   slow  setup WNS    -18.1 ps, TNS     -18.1 ps, hold    17.0 ps
    round1   fast  setup WNS    195.6 ps, TNS       0.0 ps, hold     8.0 ps
    round1   slew violations 47
    round2   slow  setup WNS    -18.0 ps, TNS     -18.0 ps, hold    19.0 ps
    round2   fast  setup WNS    195.7 ps, TNS       0.0 ps, hold     6.9 ps
    round2   slew violations 0

The 47 slew pins of round 1 were scan-enable pins of the command queue's
part 0, behind one of the two BUFx12f groups of a split scan-enable net;
repair_design added one buffer in round 2 and a second full route cleared
them. The one endpoint under the margin was ``u_slice3/scan_in[1]``
(-18.0 ps at SS): a probe of the routed top showed the port scan_in[13]'s
BUFx12f driving 72.6 fF of wire to it, 260.7 ps of wire delay and a slew
of 784 ps, with no cell on the path left to swap. ``make flat-sta`` on that
top (this record's eco1 build) failed functional setup only there, and by
more, since the slow edge reaches the slice's first scan register:

=========================  ==========  ==========  ==========
Flat, func                 SS          TT          FF
=========================  ==========  ==========  ==========
Setup WNS                  -298.2 ps   -115.2 ps   +12.4 ps
Failing endpoints          1           1           0
Hold WNS                   +23.6 ps    +17.2 ps    +6.9 ps
=========================  ==========  ==========  ==========

Every other endpoint of func at SS kept +1.4 ps or more (the directory's
bank 3 read into u_decide), and shift and capture passed at every corner.
The CHANNEL lines of that run, through the slices' ``l2_`` pins, func:

===============  ===========  ===========  ===========
Direction        SS           TT           FF
===============  ===========  ===========  ===========
Input setup      +22.7 ps     +220.4 ps    +316.6 ps
Input hold       +136.7 ps    +77.8 ps     +44.7 ps
Output setup     +412.0 ps    +479.2 ps    +515.5 ps
Output hold      +73.2 ps     +51.4 ps     +36.7 ps
===============  ===========  ===========  ===========

So the 535 / -46 ps budget of the slice's ``l2_`` inputs holds in flat
timing with +22.7 ps at SS, and the ``l2_`` outputs keep more than 400 ps
of setup at every corner. ``make flat-channel-bad`` (every path through
the ``l2_`` inputs made false) failed as it must::

    FAIL l2_input_setup_func_slow none a timed path
    FAIL l2_input_hold_func_slow none a timed path
    bad_flat_channel: every planted fault was caught

``make report-clock-top CLOCK_STAGE=6_final`` on the eco1 top: crossbar
stages 9.15%, 8.71% and 8.25% apart at SS, TT and FF (all over 7%), but
the slices' registers stood -30.7 to -37.3 ps from the top's mean at SS,
outside the 25 ps that the report allows (-13.6 to -20.4 ps at TT and
-4.6 to -11.7 ps at FF pass; the directory +14.6 ps at SS). At the tree
stage, with estimated parasitics, they stood at -19.0 ps at worst.

The ECO now also splits a two-pin net whose wire alone takes over 60 ps
at SS on a path that still misses setup after the Vt swap (commit
58ee952). Its run, eco2, follows.

In eco2 the first round added the split of net5816 (a BUFx12f_SL at
274.2, 75.1 um) to round 1's cells, and the one full route that followed
ended with no marker. The ECO read setup +9.2 ps at SS, hold +5.9 ps at FF
and no slew pin, and stopped after that round. On that top:

- ``signoff run signoff/cmc_top.toml --record``: SIGNOFF PASS, 30 checks,
  setup +10.6 ps, hold +5.9 ps, 172.15 mW (runs/signoff.csv, commit
  0644827).
- ``make flat-sta``: every mode passes at SS, TT and FF. Functional setup
  +1.4 ps at SS (the directory's bank 3 read into u_decide), +160.0 ps at
  TT, +234.9 ps at FF; hold +24.2, +17.7 and +5.9 ps; the reference
  register within 0.00 ps of the top's own run in every session. CHANNEL,
  func: ``l2_`` input setup +20.4 / +218.1 / +314.0 ps and hold +139.4 /
  +80.3 / +47.6 ps at SS / TT / FF; ``l2_`` output setup +414.6 / +481.7 /
  +518.4 ps and hold +70.8 / +49.1 / +34.1 ps.
- ``make report-clock-top`` (6_final): stages 9.28%, 8.91% and 8.48%
  apart; the slices -33.4 to -40.0 ps from the mean at SS (FAIL, listed
  as top_partition_alignment), -16.0 to -22.9 ps at TT and -6.9 to
  -14.0 ps at FF; the directory +14.6, +10.8 and +8.4 ps.
- ``make report-interfaces``: 544 of 544 crossbar bits with two stages;
  func SS sensor setup +1,928.7 / +1,738.1 ps, hold +63.7 / +32.1 ps;
  ``xbar_in_`` +153.3 / +63.8 ps, ``xbar_out_`` +197.4 / +140.8 ps.
- ``make report-layout``: slice 51.3%, 1.601:1, SLVT 9.6%; directory
  52.8% (FAIL against 53 to 55%, listed as dir_utilization), 1.000:1, SLVT
  11.3%; top SLVT 2.0%, channels 11.718 to 11.880 um.
- ``make report-ir-sensor``: 0.248% on VDD and 0.412% on VSS at the
  sensor's pins.
- The slice and the directory: ``signoff run ... --release`` at commit
  05ab0bb, SIGNOFF PASS, 30 checks each.

In the session after, on the same eco2 top and sd_3 partitions:

- ``make report-hold-slice``, ``report-hold-dir`` and ``report-hold-top``:
  1,163 hold buffers and delay cells in the slice (4.8% of 23,983 logic
  cells; 588 on port inputs, 373 of them on ``l2_fill_data``), 1,304 in
  the directory (4.3% of 30,065) and 860 in the top (7.1% of 12,049; 679
  on port inputs, 512 of them on ``xbar_in_data``).
- ``make scan-shift-slice scan-shift-dir``, and the recipe of
  ``scan-shift-top`` (``python3 scripts/scan_shift.py cmc_top``, run by
  hand while sign-off ran, so that make would not write the partitions'
  views again): every chain shifts as listed, 1,048 / 1,048 / 1,048 /
  1,046 flops in each slice, 1,150 / 1,150 / 1,150 / 1,148 in the
  directory and 448 / 448 / 448 / 446 in the top.
- ``make reset-xcheck-netlist`` and the recipe of
  ``reset-xcheck-netlist-top`` on the 6_final netlists: 6, 10 and 25
  control outputs known for 600 cycles after a 16-cycle reset.
- ``make handoff-sdc-cmc_slice handoff-sdc-cmc_dir``: the 12 plain SDCs of
  the partitions agree with the levels' own SDCs at every port endpoint
  (worst difference 0.001 ps).

A fresh-clone ``make signoff`` was not run.

7.4 The slices' clock aim on the sd_3 top (run al_1)
----------------------------------------------------

On the routed sd_3 top (eco2) the slices' registers stood -33.4, -40.0,
-39.7 and -33.4 ps from the top's mean at SS (``make report-clock-top``),
against the 25 ps of review case C6, while the tree stage had put them at
-4.9, -17.5, -18.6 and -6.1 ps against their aim of -10 ps (FLW-0978 lines
of 4_1_cts.log). A probe of eco2 timed the arrival at each cell of the
slices' branch at SS with the tree stage's parasitics (placement
estimate, clock wires at M5's resistance) on 4_cts.odb and with the
extracted SPEF on 6_final.odb. At u_slice0/clk the estimate read 345.0 ps
and the extraction 301.7 ps; u_dir/clk, behind a chain of delay buffers
next to the port, read 371.1 and 364.9 ps. Most of the 43.3 ps is on the
two long wires ahead of the slices' trunk buffer:

========================================  ==========  ==========
Stage on the branch, SS                   Estimate    Extracted
========================================  ==========  ==========
clkbuf_partitions to wire11075 (136 um)   63.8 ps     46.0 ps
wire11075 to clkbuf_slices (130 um)       77.6 ps     66.8 ps
clkbuf_slices to u_slice0/clk             159.2 ps    146.2 ps
========================================  ==========  ==========

The first of those nets, clk_partitions11064, is routed 60.5 um on M5,
56.0 um on M6 and 14.8 um on M7, whose resistance is lower than the M5
figure of the estimate. The route stage and the ECO's full route gave the
branch the same wires (``report_wire_length -detailed_route`` on
5_2_route.odb and 6_final.odb), so the move comes from routing, not from
the ECO. The top's mean came about 15 ps earlier too (u_slice0 moved
43.4 ps at its pin and 28.5 ps against the mean). On the sd_2 top
the slices had moved by at most 4.3 ps between the same two stages, so
the size of the move depends on the layers that the router gives these
nets.

The slices' aim is now 15 ps after the top's mean at SS (commit
a36b801), 25 ps later, so that with sd_3's move they land near -12 ps at
SS. Rebuilt from its tree stage on the same placement, the top's tree
stage put one delay stage fewer ahead of the top's tree (7 in place of 8)
and the slices at +20.8, +8.2, +7.1 and +19.6 ps, the directory at
+4.8 ps.

The first rebuild (commit a36b801) stopped short: the top's flow rebuilt
the tree stage and then found the checksums of the route, ECO and final
stages unchanged, touched their old results into date and wrote the views
of eco2 again. The top's flow now cleans every later stage with a rebuilt
one, as the partitions' flow does, and its synthesis and floorplan follow
the RTL and the netlist's content (commit 2642d9f). The checksums of
synthesis and floorplan were written afresh for the new recipe, since
neither input had changed, and that of the route stage was removed, so
the route, ECO and final stages ran again on the new tree (run al_1).

Run al_1's route stage ended with no marker. ``make report-clock-top
CLOCK_STAGE=5_route`` (extracted in its own session) on that database,
before the ECO, put every partition inside the 25 ps:

==========  ==========  ==========  ==========
Partition   SS          TT          FF
==========  ==========  ==========  ==========
u_slice0    +3.6 ps     +14.2 ps    +19.3 ps
u_slice1    -2.0 ps     +8.2 ps     +13.0 ps
u_slice2    -5.4 ps     +4.7 ps     +9.4 ps
u_slice3    -1.6 ps     +9.2 ps     +14.4 ps
u_dir       +18.8 ps    +14.7 ps    +12.2 ps
==========  ==========  ==========  ==========

The slices moved 10.2 to 21.2 ps earlier from the tree stage to the route,
against 21.1 to 28.5 ps in eco2. The crossbar stages stood 8.98%, 8.57%
and 8.11% apart, and the command queue's gates led their registers by
61.2 / 79.3 ps (mean / most) at SS.

Its ECO read setup -71.7 ps at SS, TNS -98.4 ps, hold +2.4 ps at FF and 2
slew pins before its first round. The round swapped 15 cells to SLVT
(+14.1 ps in the round's own reading), split net12237 and net12233 with
BUFx16f_ASAP7_75t_R and added 2 hold buffers, and the full route of all
15,215 signal and clock nets ended after 64 passes (1 h 03 min) with one
marker, which no pass removed::

    violation type: Metal Spacing
        srcs: inst:u_dir net:net10260
        bbox = (273.5100, 23.5980) - (273.5230, 23.6160) on Layer M2

x = 273.51 um is the directory's east edge. net10260 runs from the
long-wire buffer wire10262 at the south edge (205.2, 0.8 um) to place8401
(286.3, 34.0 um), up the 1.08 um strip between the directory and the
tap cells east of it. The ECO stops on any marker (FLW-1004) before it
writes its database, so al_1 has no final stage. Its tree-stage and
routed databases are kept outside the repository for the next run.

The slices' aim of commit a36b801 was reverted (commit c620ba1), so that
the flow at the release commit builds the top whose views are committed
(eco2). The aim is sound by al_1's route stage; what stands open is a
post-route ECO that ends without the marker, either by a route of the
marked net again or by keeping M2 out of the strip along the partitions'
edges. A probe of the second (an ECO copy outside the repository that
put 0.1 um M2 blockages along every block's edges for the full route, on
al_1's routed database) ended with 3 markers instead, one of them metal
spacing on M4 at the directory's west edge (net10788), so the blockage
alone is no fix.
