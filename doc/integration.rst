.. ===========================================================================
.. integration.rst: Himalia-CMC integration datasheet
.. ===========================================================================

==============================
Himalia-CMC integration
==============================

1 Design
========

Himalia-CMC is one compression-metadata coherence unit of the GPU's L2. The
chip places eight of them, one for every four L2 slices. The unit is a hard
macro, ``cmc_top``, in ASAP7 at 900 MHz. It contains four slice partitions
(``cmc_slice``), one directory partition (``cmc_dir``), the thermal sensor
(``thermal_sensor``, a black box) and two register stages of the L2
crossbar's read-return bus, which passes through the unit from west to
east. Ports, formats and registers are given in the interface document
(doc/interface.rst), and the design itself in the specification
(doc/spec.rst).

The views given here are those of run sd_3: every level built from empty
work folders, the slice under its ``l2_`` input budget of 535 ps outside
and -46 ps inside (section 7), and the top on the partitions' views with
its post-route ECO (runs/slice_defects.rst section 7). Each level ends
``SIGNOFF PASS`` under ``signoff run signoff/LEVEL.toml --release`` at the
commit that README section 1 names, and flat timing of the routed
assembly passes in every mode at SS, TT and FF (``make flat-sta``). This
design has not been built in a fresh clone; release 1.0.1
(runs/release_1.0.1.rst) was the last design that was. Figures marked with
a run come from that run's record in runs/ (sd_3: runs/slice_defects.rst
section 7).

2 Hand-off views
================

``make handoff`` brings every level up to date through its flow targets
(``slice-views``, ``dir-views``, ``top-final``), which rerun a stage only
where its inputs' content changed, and collects the views in build/handoff.
Two clean builds of release 1.0's flow gave two different tops, because
OpenROAD's buffer removal in the top's tree stage follows memory addresses
(runs/top_repeat.rst). The flow now runs every OpenROAD step with
address-space randomisation off (flow/common/openroad_fixed_layout.sh; on a
machine that refuses ``setarch -R`` the flow stops), and the top's
tree-stage repair in a process of its own, which first puts the database's
free slots in id order (flow/common/cts_repair.tcl). Release 1.0.1 is
built with that flow, and its top differs from release 1.0's in routing and
in its Liberty views.

Every view is written from the level's 6_final database, which is the one
that the level's sign-off reads. The folder holds the files below, for each
level (LEVEL is ``cmc_slice``, ``cmc_dir`` or ``cmc_top``).

==================================  ===============================================
File                                Contents
==================================  ===============================================
LEVEL.gds                           Layout. The top's holds both partitions' GDS
                                    and the sensor's abstract (section 10.4)
LEVEL.lef                           Abstract: outline, pins, blockages by layer,
                                    supply pins
LEVEL_slow.lib, _typical, _fast     Timing model at SS, TT and FF, one corner
                                    written per openroad run, from an SDC without
                                    the clock port's driving cell
LEVEL.v                             Final netlist without physical-only cells
LEVEL_slow.spef, _typical, _fast    Extracted parasitics of the level's own nets
LEVEL_MODE_CORNER.sdc               Constraints of one mode at one corner, with
                                    every budget as a plain number
thermal_sensor.lef, _ss/_tt/_ff     Sensor views and its simulation model
.lib, thermal_sensor.sv
sources.sha256                      SHA-256 of each level's 6_final.odb and
                                    6_final.gds
commit.txt                          Commit the views were built from
manifest.sha256                     SHA-256 of every other file (``sha256sum -c``)
==================================  ===============================================

The modes are ``func`` and ``shift`` for the partitions, and ``func``,
``shift`` and ``capture`` for the top. The plain SDCs need no script of the
flow or of the sign-off tool. The project's SDCs refer each port budget to
the clock arrival at a reference register near the mean, which a script
measures on the database. The plain SDC adds that arrival, late for ``-max``
and early for ``-min``, to the budget, so every port delay counts from the
clock edge at the clock port and carries ``-source_latency_included`` and
``-network_latency_included``. OpenSTA credits the early-to-late spread of
reg_clk's path up to its ICG on every reg_clk path, so the plain output
delays of reg_clk hold that spread once (their header gives it). A plain
SDC holds for the database and corner that it was written from, and its
header lists each reference register and its arrival.

``make handoff`` times every port endpoint of each level with the plain SDC
and with the level's own SDC, and stops if any setup or hold slack differs
by more than 0.1 ps. On trial databases of this commit (the partitions'
clock-tree databases, and the top placed and with its clock tree on their
abstracts) every endpoint agreed within 0.001 ps, in every mode, at SS, TT
and FF. On the top's trial tree, reg_clk's source-path spread was 75.2 ps
at SS. In the release build all 21 plain SDCs (every level, mode and
corner) passed this comparison (runs/release_1.0.rst).

The timing models are written without the clock port's driving cell,
because write_timing_model would count it into every arc. On the top's
trial tree it would have added 18.1 ps to each clock-to-output arc and
11.9 ps to each setup arc at SS.

ASAP7 ships one set of extraction rules, so each level is extracted once
and the three SPEF files of a level are one file under three names.

The LEF and Liberty of every level are also the views that integration
reads first. ``make views-update`` copies them into views/ of the
repository, and each level's sign-off compares the committed copies with
the built ones (signoff/LEVEL.rebuilt.toml).

3 Outline and placement
=======================

The levels' outlines are given below. The partitions' dies are those of
their configurations. The top's die and every position follow from them by
flow/cmc_top/geometry.tcl. The routed top of run sd_3 has these figures
(``make report-layout-top``).

===========  ====================  ====================  ===================
Level        Die (um)              Core (um)             Placed at (um)
===========  ====================  ====================  ===================
cmc_top      427.248 x 305.100     0.54 um inside        origin
cmc_slice    95.418 x 151.470      1.08 um inside        x = 5.184, 112.320,
                                                         219.456, 326.592;
                                                         y = 149.310, R0
cmc_dir      120.150 x 120.150     1.08 um inside        153.360, 17.280, R0
sensor       20.000 x 16.000       -                     118.188, 52.920, R0
===========  ====================  ====================  ===================

Slice N (0 to 3) stands in column N from the west, below its own L2 pins.
The channels between slices are 11.718 um and the channel between the
directory and the slices 11.88 um, within the specification's 12 um. The
directory is centred below slices 1 and 2, on the 17.28 um south margin
that holds the command and done queues. The north margin is 4.32 um.

4 Pins
======

4.1 Top
-------

Every signal pin of the top is on the die's edge, and the supply pins are
the M9 straps of its grid. The signal pins are placed by
flow/cmc_top/pins.tcl, as given below.

==========  =====  ============================================  ===================
Edge        Layer  Pins                                          Span
==========  =====  ============================================  ===================
north       M5     ``l2_N_*`` of slice N                         straight above the
                                                                 slice's own pin,
                                                                 same M5 track
west        M4     ``xbar_in_data``, ``xbar_in_ctrl`` (544)      y = 18.28 to
                                                                 136.43, bit order
east        M4     ``xbar_out_data``, ``xbar_out_ctrl`` (544)    as the west edge
south       M5     AXI4-Lite                                     50 to 5 um west of
                                                                 the sensor
south       M5     ``clk``, ``rst_n``, ``reg_rst_n``,            5 um east of the
                   ``test_mode``, ``scan_en``, ``scan_in``,      sensor to 2 um west
                   ``scan_out``, ``irq``, ``reg_phase``          of the middle
south       M5     ``fe_cmd_*``, ``fe_done_*``                   2 um east of the
                                                                 middle to 2 um west
                                                                 of the directory's
                                                                 east edge
top         M9     ``VDD``, ``VSS`` (grid straps)                whole die
==========  =====  ============================================  ===================

Every signal pin is 0.024 um wide and 0.288 um long.

4.2 Partitions and sensor
-------------------------

The partitions' and the sensor's pins are given below. They matter to
integration only through the top, since every partition pin is connected
inside it.

===========  ============================================  ===============
Level        Pins by edge                                  Supply
===========  ============================================  ===============
cmc_slice    north M5: ``l2_*`` between the SRAM columns;  M5 straps
             south M5: down link, then clock, reset and
             scan, then up link
cmc_dir      north M5: slices 1 and 2; west M4: slice 0;   M5 straps
             east M4: slice 3 (both from 54 um up);
             south M5: clock, reset, scan, then command
             and done
sensor       north M5: every signal pin (x = 6.132 to      M5 straps,
             14.316 um)                                    three each
===========  ============================================  ===============

5 Clocks and modes
==================

The unit has one clock port. The clocks are given below.

=========  ====================================  ==========  =================
Clock      Source                                Period      At the boundary
=========  ====================================  ==========  =================
clk        port ``clk``                          1.111 ns    input
reg_clk    output of the register-clock ICG in   2.222 ns    not a port;
           ``u_clkrst``, generated from clk                  ``reg_phase`` out
           (edges 1, 2, 5)
=========  ====================================  ==========  =================

reg_clk is clk gated by an enable that toggles every core cycle, so it
rises on every second rising edge of clk and is high for 0.555 ns. The
AXI4-Lite port and ``irq`` are timed on reg_clk. The chip's AXI4-Lite master
must run on the same rising edges of clk, which it finds from
``reg_phase``: a clk register, high in the clk cycle that ends with a rising
edge of reg_clk. Paths between clk and reg_clk are synchronous and timed.
There is no asynchronous domain.

The modes are given below.

=========  =========  =======  ==========  ==================================
Mode       test_mode  scan_en  clk period  reg_clk
=========  =========  =======  ==========  ==================================
func       0          0        1.111 ns    half rate, 2.222 ns
shift      1          1        10 ns       equal to clk (ICG held open)
capture    1          0        10 ns       equal to clk (ICG held open)
=========  =========  =======  ==========  ==================================

Every mode uses an uncertainty of 35 ps for setup and 8 ps for hold, and
derates of 5% early and late on cells and nets. The SRAMs and the sensor
have one view for every corner and carry 10%.

The top's tree clocks each partition early by that partition's own
insertion delay, so that the partitions' registers align with the top's.
The top's clock figures are given below.

====================================  ======================  ==============================
Figure                                Run sd_3                Source
====================================  ======================  ==============================
Clock insertion of clk, SS            557.7 to 659.8 ps       ``make report-clock-top``
Clock insertion of clk, FF            354.4 to 429.8 ps       ``make report-clock-top``
Reference arrival of the budgets      567.8 ps SS,            ``make flat-sta``, REFERENCE
(clk)                                 363.7 ps FF             lines of the top
Port registers from the mean, SS      44.6 ps (limit          sign-off, clocks check
                                      55.55 ps)
Global skew of clk, SS / FF           102.1 / 75.4 ps         ``make report-clock-top``
====================================  ======================  ==============================

6 Port budgets of the top
=========================

The top's budgets are the specification's. Each is the delay outside the
unit, counted from the mean clock arrival at the top's port registers
(section 5), with a driver of BUFx4_ASAP7_75t_R on every input and a load
of 4 fF on every output. They are given below, in func mode.

=================================  =====  =========  ===========  ==========
Ports                              Dir    Clock      Max          Min
=================================  =====  =========  ===========  ==========
``l2_N_*``                         both   clk        445 ps       0
``xbar_in_*``                      in     clk        600 ps       0
``xbar_out_*``                     out    clk        550 ps       0
``fe_*``                           both   clk        555 ps       0
``axi_*``                          both   reg_clk    1,000 ps     0
``irq``                            out    reg_clk    888.8 ps     0
``rst_n``, ``reg_rst_n``,          both   clk        444.4 ps     0
``test_mode``, ``scan_*``,
``reg_phase``
=================================  =====  =========  ===========  ==========

In shift and capture every port has 4,000 ps (40% of 10 ns) outside, on
clk or, for ``axi_*`` and ``irq``, on reg_clk. The same budgets from the
clock port, at each corner, are the plain SDCs of section 2.

7 Port budgets of the partitions
================================

7.1 Budgets
-----------

A partition's budgets count from the mean clock arrival at that partition's
own registers and are the same at every corner. They are given below for
func mode, as the longest delay outside the partition at SS, TT and FF, and
the shortest.

=========  ======================  ====  ===========================  ======
Level      Ports                   Dir   Max at SS / TT / FF          Min
=========  ======================  ====  ===========================  ======
cmc_slice  ``l2_*``                in    535 / 535 / 535 ps           -46 ps
cmc_slice  ``l2_*``                out   500 / 500 / 500 ps           0
cmc_slice  ``up_*``, ``down_*``    both  777.7 / 777.7 / 777.7 ps     0
cmc_slice  ``rst_n``               in    777.7 / 777.7 / 777.7 ps     0
cmc_slice  ``scan_*``              both  444.4 / 444.4 / 444.4 ps     0
cmc_dir    ``s0_*`` to ``s3_*``    both  777.7 / 777.7 / 777.7 ps     0
cmc_dir    ``cmd_*``, ``done_*``   both  555.5 / 555.5 / 555.5 ps     0
cmc_dir    ``rst_n``               in    777.7 / 777.7 / 777.7 ps     0
cmc_dir    ``scan_*``              both  444.4 / 444.4 / 444.4 ps     0
=========  ======================  ====  ===========================  ======

In shift every port of a partition has 4,000 ps outside. The reference
arrival that turns these budgets into delays from the partition's clock
pin differs by corner. It is listed in the header of each plain SDC
(cmc_slice_func_slow.sdc and so on). Its late and early arrivals in the
views of run sd_3 are given below.

=========  ==========================================  =====================
Level      Reference arrival at SS / TT / FF           Source
=========  ==========================================  =====================
cmc_slice  late 310.3 / 232.6 / 190.4 ps,              header of
           early 268.4 / 200.9 / 164.4 ps              cmc_slice_func_*.sdc
cmc_dir    late 287.9 / 218.8 / 182.9 ps,              header of
           early 247.5 / 188.7 / 154.3 ps              cmc_dir_func_*.sdc
=========  ==========================================  =====================

7.2 Derivation
--------------

The top's tree clocks each partition's pin early by the partition's own
insertion, the mean late arrival at its registers that its Liberty view
gives in a comment, so that the partition's registers and the top's
registers meet within 25 ps at every corner (review case C6). The
partitions take a branch of their own from the clock port. Delay stages
ahead of the top's tree bring the top's mean past the latest partition, and
each partition's pin is then delayed onto an aim of its own at SS: 10 ps
before the top's mean for a slice and 4 ps after it for the directory. From
SS to FF a slice's registers move later against the top's, since its
branch is mostly wire and its tree shrinks less than the top's cells, while
the directory, behind a chain of delay buffers, moves slightly earlier. The
aims put each partition near the middle of its span across the corners.

The figures below are those of the routed top of run sd_3
(``make report-clock-top`` on 6_final, with its extracted parasitics):
each partition's registers against the top's mean, late rising arrival.

=========  ==========  ==========  ==========
Partition  SS          TT          FF
=========  ==========  ==========  ==========
u_slice0   -33.4 ps    -16.0 ps    -6.9 ps
u_slice1   -40.0 ps    -22.9 ps    -14.0 ps
u_slice2   -39.7 ps    -22.6 ps    -13.9 ps
u_slice3   -33.4 ps    -16.0 ps    -6.9 ps
u_dir      +14.6 ps    +10.8 ps    +8.4 ps
=========  ==========  ==========  ==========

At SS the slices miss the 25 ps, and the item stands in signoff/pending
(top_partition_alignment). The tree stage, with the clock wires estimated
at M5's resistance, had put them at -4.9 to -18.6 ps; the routed branch
ahead of the slices' trunk buffer, partly on M6 and M7, came 43 ps faster
at u_slice0/clk than that estimate (runs/slice_defects.rst section 7.4).
A top built with the slices aimed 15 ps after the mean (run al_1) had
every partition within 25 ps at SS, TT and FF after its route stage, but
its post-route ECO did not finish, so it is not the top given here. Flat
timing (``make flat-sta``), which times the real skew between the trees,
passes in every mode with these offsets. Its CHANNEL lines for the
slices' ``l2_`` paths read, in func mode, input setup +20.4 ps at SS and
hold +47.6 ps at FF, output setup +414.6 ps at SS and hold +34.1 ps at FF
(run sd_3). A budget of the top carries over to a
partition with the top's wire and the offset above added, which the
window of 25 ps in the slice's ``l2_`` budgets covers at TT and FF but not
at SS; at SS the flat run is the check.

The L2 channels get the top's 445 ps and 30 ps for the top's wire, which
runs straight down the same M5 track through the 4.32 um north margin to
the slice's port buffer: 475 ps outside the slice. Outputs add the 25 ps
that the top's tree may leave between a slice's registers and its own
(500 ps). Inputs add it and 35 ps for the spread of the 5% derates over the
top's part of the tree, which a port delay's launch from the top's reference
register does not share with the slice's registers in a flat run (535 ps),
and take 25 ps and 21 ps of that spread at FF as a minimum of -46 ps
(specification section 7.2).

Each 72-bit link crossing is split as given below.

======================================  =======  ===========
Part                                    Share    Time
======================================  =======  ===========
Sending partition, register to pin      30%      333.3 ps
Top wire, one cycle, no register        40%      444.4 ps
Receiving partition, pin to register    30%      333.3 ps
Outside each partition                  70%      777.7 ps
======================================  =======  ===========

Link registers sit at both partition boundaries with no logic between them
and the pins. The top's 40% must cover its longest link wires, between
slices 0 and 3 and the directory's west and east edges.

The link has no register of its own in the top, because the invalidation
round trip is at its limit. Its cycles are given below, counted in rising
edges of clk from the Inv in the directory's down register.

=====  =======================================================================
Edge   Event
=====  =======================================================================
0      Inv leaves the directory's down register
1      slice link input register
2      tag SRAM address captured (snoops win arbitration)
3      compare and state decode done, InvAck in the slice's up register
4      directory link input register
5      transaction table updated; for the last acknowledgment, the grant is
       picked
6      grant in the down register
=====  =======================================================================

The round trip takes 6 cycles, the specification's limit, and the testbench
measures 6 (``inval_round_trip_cycles``). A register added on either
crossing would make it 7.

The command and done ports of the directory are registered in the top at
both ends, so each side gets half the period (555.5 ps). The partitions'
``rst_n`` comes from the top's synchroniser. The directory registers it
at its boundary and gives 70% of the period to the outside; the slice
clears its L2 port registers from it through two gates and gives 60%
(666.7 ps) to the outside, keeping 444.4 ps inside. The scan ports get 40%, as
the top's.

8 Resets
========

Both resets are active low, asserted asynchronously at the port and
synchronised to clk by a two-flop synchroniser in the top. clk must run
while either reset is asserted. The resets are given below, with edge 1
the first rising edge of clk after the port changes.

===========  =========  ===============================  =========================
Reset        Minimum    Effect                           After release
===========  =========  ===============================  =========================
rst_n        16 clk     Core domain: slices, directory,  core logic, partitions
                        command and done queues,         included, out of reset
                        transition counters. reg_clk,    after edge 3;
                        ``reg_phase`` and the AXI4-Lite  ``fe_cmd_ready`` high
                        port keep running                after the memory clear,
                                                         about 264 edges
reg_rst_n    16 clk     Register domain: AXI4-Lite       register domain released
                        registers and sensor readout     two reg_clk edges after
                                                         the port; first transfer
                                                         by edge 12
both         16 clk     Both domains; reg_clk stops      reg_clk rises at edges 4,
                        after the edge that drops the    6, 8; first AXI4-Lite
                        AXI4-Lite outputs                transfer at edge 12
===========  =========  ===============================  =========================

The 16 cycles cover the synchroniser (3 cycles), the early quieting of the
ports, on the edge of the partitions' boundary register (1), the link
registers and receive buffers (2), and the reg_clk edge that quiets the
AXI4-Lite port before the toggle stops (up to 2), with margin. No port
accepts a transfer while the logic behind it is in reset. After ``rst_n``
falls, every ready and valid of the ``l2_`` ports and ``fe_cmd_ready`` are
low after edge 3, one edge before the core logic takes its reset at edge 4. Until every partition has returned
a link credit, which marks the end of its memory clear, ``fe_cmd_ready`` is
low and STATUS[2] reads 1.

The resets may be asserted and released independently of each other, one
alone or both together. reg_clk changes phase only at a reset of both
domains, so after one the AXI4-Lite master must find its phase again from
``reg_phase``.

9 Scan
======

The unit has full scan with muxed scan flops and 24 chains, each from
``scan_in[i]`` to ``scan_out[i]``. The chains are given below.

=========  =======  ===========================  ==============================
Chains     Level    Length (flops)               Source
=========  =======  ===========================  ==============================
0 to 3     slice 0  1,048 / 1,048 / 1,048 /      sd_3, scan_chains.txt
                    1,046
4 to 7     slice 1  as slice 0                   same netlist
8 to 11    slice 2  as slice 0                   same netlist
12 to 15   slice 3  as slice 0                   same netlist
16 to 19   cmc_dir  1,150 / 1,150 / 1,150 /      sd_3, scan_chains.txt
                    1,148
20 to 23   cmc_top  448 / 448 / 448 / 446        sd_3, the top's
                                                 scan_chains.txt
=========  =======  ===========================  ==============================

No chain is longer than 1,200 flops. Shift runs at 100 MHz with
``test_mode`` and ``scan_en`` high, and capture with ``test_mode`` high and
``scan_en`` low (section 5). ``test_mode`` holds every clock gate of the top
open, the register-clock ICG included, so reg_clk follows clk and the
register domain shifts on clk. The partitions have no ``test_mode``. Their
clock gates are opened by ``scan_en``, so in capture they gate as in func
mode. The two reset synchronisers shift as ordinary chain flops, and no
chain ends on a synchroniser's first stage.
``make scan-shift`` simulates a shift through every chain.

10 Thermal sensor
=================

10.1 Placement and halo
-----------------------

The sensor is placed at a fixed position that the thermal map gives: its
centre 30% of the die's width from the west edge and 20% of its height from
the south edge (128.188, 60.920 um on the die of section 3). Its origin is
moved until its ``clk`` pin stands on an M5 track of the top, and to a whole
row. A cell-free halo of 5 um surrounds it, set as the instance's own halo,
so that the rows are cut back to it. The readout registers are fenced north
of the halo, within 12 um of the sensor's east and west edges, and the
register block above them.

10.2 Supply
-----------

The sensor takes its supply on its own M5 straps (VDD at x = 1.764, 8.292
and 14.820 um, VSS at 5.028, 11.556 and 18.084 um, each 0.504 um wide from
y = 0.48 to 15.36 um). The top reaches them with M6 straps every 1.62 um
from its M7, M8 and M9 grid, with an offset of 0.3 um that keeps every M6
strap clear of the sensor's north pin edge. The power assumed for it is
0.5 mW. The static drop at its pins is at most 2% of the supply.

==================================  ====================  ==================
Figure                              Run sd_3              Source
==================================  ====================  ==================
Drop at the sensor's pins, VDD      0.248%                ``make
                                                          report-ir-sensor``
Drop at the sensor's pins, VSS      0.412%                ``make
                                                          report-ir-sensor``
==================================  ====================  ==================

10.3 Port
---------

The sensor runs on reg_clk (450 MHz). Its outputs are valid 200 ps after
its clock pin rises, and its inputs need 80 ps of setup and 25 ps of hold.
Its Liberty views give 0 ps as the earliest output change, so that hold is
checked against the earliest possible change. The sensor hangs on the
reg_clk tree next to its readout. The port must close in every mode at SS
and FF. ``make report-interfaces`` reports its slack for each mode and
corner in build/reports/interfaces_CORNER_MODE.log. On the top of run
sd_3 the worst in func mode were +1,928.7 ps (input) and +1,738.1 ps
(output) of setup at SS, and +16.4 ps (input) and +10.4 ps (output) of
hold at FF.
``make check-sensor-views`` holds the sensor's LEF, its three Liberty
files and its simulation model (sim/thermal_sensor.sv) to the figures
above: 20 x 16 um, signal pins on the north edge, M1 to M5 blocked,
supply pins on M5, and the timing at every corner.

10.4 Views
----------

The sensor's views are written by this project, in views/. Its LEF blocks
M1 to M4 over the whole outline and M5 everywhere except a strip 0.48 um
deep along the north edge between the first and last signal pin, which
leaves the pins' access open. The sensor has no GDS. In the top's GDS its
cell holds the abstract only: the outline on DIEAREA (235/0), the pin
shapes on the pin datatype (for example 50/251) and their labels (50/2).
The kit's layer map has no blockage layer, so the blockages are in the
LEF alone. The sensor's owner replaces the cell with its layout.

11 Crossbar bus
===============

The read-return bus (512 data and 32 control bits) enters on the west edge
and leaves on the east edge, both on M4 in the band beside the directory,
bit i on one line across the die. Its owner's two register stages are
placed inside the unit, as given below.

========================  ========================  ============================
Stage                     Instances                 Fence (um)
========================  ========================  ============================
1, input                  ``u_xbar_stage1.*``       x = 10.8 to 50 from the west
                                                    edge, y = 17.28 to 137.43
2, output                 ``u_xbar_stage2.*``       x = 10.8 to 50 from the east
                                                    edge, y = 17.28 to 137.43
========================  ========================  ============================

``xbar_out_*`` in cycle n + 2 equals ``xbar_in_*`` in cycle n: exactly two
registers on every bit, which ``make report-interfaces`` checks on the
routed top. The path from stage 1 to stage 2 crosses the die in one cycle.
The stages have no reset and no enable, so the first two output cycles
after power-up are unknown. Their flops are scan flops in the top's chains.

12 Power grid
=============

The grid by level and layer is given below.

=========  ===========  ======================================================
Level      Layers       Grid
=========  ===========  ======================================================
cmc_slice  M1, M2, M5   rails on M1 and M2 (0.54 um pitch), M5 straps 0.12 um
cmc_dir                 wide every 5.4 um, which are the partition's supply
                        pins; SRAM supply pins on M4 under the M5 straps
cmc_top    M1, M2,      the same rails and M5 over its own cells; M6 and M7
           M5 to M9     every 5.4 um over the standard cells; M6 every 1.62 um
                        over each partition and the sensor, with an offset
                        of its own for each kind of block; M8 every 5.4 um and
                        M9 every 10.8 um (1.6 um wide); supply pins on M9
=========  ===========  ======================================================

Signals route on M2 to M5 in the partitions and on M2 to M7 in the top, so
M8 and M9 carry the grid alone. No M6 strap lies within 0.1 um of a block's
north or south edge, where the blocks' signal pins are
(flow/cmc_top/pdn_check.tcl).

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The split and the measured drops are given below.

=====================  ==========  ====================  ===================
Level                  Share       VDD / VSS             Run
=====================  ==========  ====================  ===================
cmc_slice              1.0%        0.42% / 0.39%         sd_3 sign-off
cmc_dir                1.0%        0.62% / 0.53%         sd_3 sign-off
cmc_top                2.0%        1.07% / 1.34%         sd_3 sign-off
Sensor pins            2.0%        0.248% / 0.412%       sd_3,
                                                         report-ir-sensor
=====================  ==========  ====================  ===================

The figures come from each level's sign-off (ir check) and from
``make report-ir-sensor``. The power assumed for the SRAMs is 2.0 mW for
each fakeram_256x64 and 1.2 mW for each fakeram7_128x64 and
fakeram7_256x32.

13 Known limitations
====================

The limitations known at this commit are listed below, each with its
reason.

1. The command queue's clock gates lead their registers by 63.7 ps on
   average and 84.7 ps at most at SS (29 gates, ``make report-clock-top``
   on run sd_3), and the enables from ``fe_cmd_valid`` lose that time.
   Sign-off and flat timing pass with it: flat setup at FF is +234.9 ps
   on such an enable. Flat setup at SS is met by 1.4 ps, on a path inside
   the directory (``u_dir/u_decide.x[16]`` from bank 3), which the
   directory's own sign-off meets by 1.4 ps too. The slices' registers
   stand 33.4 to 40.0 ps before the top's mean at SS (section 7.2,
   signoff/pending top_partition_alignment).
2. Every figure that rests on an SRAM is an estimate. The fakeram views are
   typical-only and abstract, so they carry a 10% derate, and their cells
   are empty in every GDS. Integration has no SRAM layout to check.
3. The sensor has one valid time for every corner and no layout. Its views
   are written by this project from the sensor's figures and carry a 10%
   derate. Its GDS cell is an abstract (section 10.4).
4. The three SPEF files of a level are one extraction, since ASAP7 has one
   set of rules. Only the Liberty differs between corners.
5. A plain SDC holds for the database and corner that it was written from.
   On a changed layout, or in a flat analysis whose mean arrival differs,
   the numbers move with the reference arrival.
6. The top's timing model counts its paths from the clock port, and reg_clk
   exists only inside the unit. The AXI4-Lite budgets therefore rely on the
   master following ``reg_phase``.
7. The invalidation round trip is at its 6-cycle limit. No register may be
   added on a link crossing, and the links must cross the top in one cycle
   within 444.4 ps, around the sensor's blockage and under the crossbar bus.
8. The slice ties bit 5 of the writeback tag (``l2_N_wb_data[133]``) to 0.
   The tie holds while a slice has at most 28 pending entries, since the
   writeback tag then stays below 32.
9. The crossbar stages have no reset, so two cycles of unknown output
   follow power-up.
10. The testbench applies the resets alone or together, released in the
    same cycle. A release of one while the other is still asserted follows
    from the specification's rules but is not simulated.
11. Hold buffers and delay cells are 7.1% of the top's own cells (860 of
    12,049 on the top of run sd_3, ``make report-hold-top``), 4.8% of the
    slice's (1,163 of 23,983) and 4.3% of the directory's (1,304 of
    30,065). 679 of the top's are on port inputs: 512 on
    ``xbar_in_data``, 32 on ``xbar_in_ctrl`` and 130 on ``fe_cmd_data``.
    They follow from the minimum input delay of 0 (section 6), which takes
    the outside launch as arriving with the reference clock, and the
    crossbar's stage-1 registers stand beside their pins, so about one
    delay cell a bit makes up the hold time and the 8 ps uncertainty at
    FF. A minimum external delay from the integrator would let a later
    layout leave them out. The slice's 588 on port inputs are mostly on
    ``l2_fill_data`` (373) and ``down_flit`` (122).
12. A clean build of release 1.0's commit does not reliably repeat its
    top (section 2): it gives release 1.0's top or run 14's. Release 1.0.1
    builds the top with its tree-stage repair in a process of its own, and
    two builds of it at two checkouts gave one top. The partitions still
    repair in their tree stage's process, and their results have repeated
    in every build so far (runs/top_repeat.rst). The result still rests on
    the OpenROAD binary and its environment, so a new OpenROAD build can
    give another top.
13. A slice takes one lookup per cycle for read hits alone. Writes that
    hit in M are taken at one every two cycles, since each is a
    read-modify-write of a data half pair, and a stream with one miss in
    eight at 727 lookups per 1,000 cycles, since each fill takes slots at
    stage A. The requirements ask for one lookup per cycle.
14. The directory serves one request per cycle only while the requests
    alternate between its two bank groups. Lines at random over both
    groups are served at 948 to 985 requests per 1,000 cycles and lines of
    one group at 800, since each request needs five accesses of the four
    single-port banks of its group (specification section 4.1). The
    requirements ask for one request per cycle. The figures come from the
    bench's rates run (tb/README.rst section 3).
