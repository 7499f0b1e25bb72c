.. ===========================================================================
.. top_clock_tree.rst: clock tree of the top and its reserved bits
.. ===========================================================================

==============================
Clock tree of the top
==============================

1 Design
========

The top's clock tree is built by ``make top-cts`` (mk/flow_top.mk) on the
placed top, with the partitions' abstracts written from their clock-tree
databases (``ABSTRACT_SOURCE=4_cts``), so that each partition's Liberty view
carries its own insertion delay. The tree has three parts:

1. The tree builder builds the top's own tree for clk and reg_clk with the
   clock wires estimated on M5 (``set_wire_rc -clock -layer M5``) and without
   insertion delays (``-no_insertion_delay``), so that the 17 clock gates
   join the register tree instead of a macro tree of their own. The clock
   pins of the partitions and the sensor are taken off their nets first
   (flow/cmc_top/pre_cts.tcl).
2. flow/cmc_top/post_cts.tcl moves each clock gate up its tree until its
   registers meet the mean of the tree's ungated registers, gates behind
   other gates first, and hangs the sensor on the reg_clk tree next to its
   readout.
3. The slices take a branch of their own from the clock port (a buffer at the
   port, a trunk buffer at their centre and one buffer at each clock pin),
   trimmed to the latest slice. The directory, whose clock pin lies next to
   the port, hangs on the branch's root behind enough buffers to meet the
   slices. The top's tree is then delayed at its root, one BUFx24 stage at a
   time, until the mean of its registers meets the mean of the partitions'
   registers (pin arrival plus the view's insertion delay).
4. Every leaf net whose registers arrive more than 25 ps before the mean of
   their clock's registers gets buffers of its own driver's cell at its
   driver, until it is within 12.5 ps of the mean (section 5).

reg_clk is declared as a combinational generated clock on the output of its
gate (edges 1, 2, 5), so that its source latency is traced from CLK to GCLK
only. The kit's ICG has no arc from ENA to GCLK, so the paths read the same
as before. Repair then runs as flow/common/post_cts.tcl does it, with the SDC
read again after ``set ::clock_tree_built 1`` and SKIP_CTS_REPAIR_TIMING set.
``make top-clock-report`` reports the tree and the slack from 4_cts in one
session for each corner (flow/cmc_top/clock_report.tcl).

2 Reserved bits
===============

The slice ties ``l2_rsp_data[134]``, ``l2_wb_data[133]``, ``up_flit[69:68]``
and ``up_flit[7:6]`` low, and the directory ties ``down_flit[5]`` (bit 5 of
its 5-bit transaction index). Their views give these pins no arc, so the
early run found unconstrained endpoints at the top: first the 20 named in
signoff/pending, and once those were tied, 4 more on the slices'
``down_flit[5]``::

    fail endpoints/func: 4 endpoints are unconstrained: u_slice0/down_flit[5], ...

rtl/top/cmc_top.sv now drives these bits of the top's ports and of the
partitions' link inputs from constants and leaves the driving pins open. The
tie of ``l2_wb_data[133]`` holds while the slice has at most 28 pending
entries (it has 16), since the writeback tag then stays below 32. ``make
test`` passed 10 of 11 runs, the hazards run being the listed miss.
``make early-cmc_top`` then gave::

    PASS  constrained  26 of 26 items passed, 56 s
    PASS  sdc          29 of 29 items passed, 61 s
    SIGNOFF PARTIAL cmc_top (not signed off): 4 passed; not applicable: placement

3 Results
=========

The first trial put the top's gates on the macro tree, and reg_clk came
about 600 ps late. The first build of this stage, before any pin was moved,
clocked the gated registers one gate and one subtree (100 to 230 ps) after
the others::

    clk      all        1704    209.4    298.2    363.2      88.8    153.8
    reg_clk  all          87    394.5    456.1    499.4      61.6    104.9

Hanging the slices on the top's tree instead, at the net nearest their
target, left them up to 450 ps late, because the top's registers sit at
about 300 ps and a slice needs 284 ps of its own. With the branch and the
eight delay stages, the tree reads as follows (late rising arrival at the
clock pins, one corner loaded, from clock_latency_CORNER.rpt).

===================================  ================  ================
Figure                               SS                FF
===================================  ================  ================
clk registers, min / mean / max      443 / 511 / 544   276 / 331 / 352
reg_clk registers, min / mean / max  538 / 557 / 572   312 / 321 / 328
Port registers, most off the mean    68.5 ps           45.5 ps
Port registers, spread               101 ps            66 ps
reg_clk mean less clk mean           +46 ps            -10 ps
===================================  ================  ================

Times are in ps.

The partitions' clock pins against their targets are given below (slow
corner, from hung_clock_pins.rpt). The target is the mean of the top's
registers less the view's insertion delay, the midpoint of its
``min_clock_tree_path`` and ``max_clock_tree_path``.

=========  =========  ========  ========  ========
Pin        Insertion  Target    Arrival   Early
=========  =========  ========  ========  ========
u_slice0   283.6 ps   227.6 ps  235.3 ps  -7.7 ps
u_slice1   283.6 ps   227.6 ps  247.9 ps  -20.3 ps
u_slice2   283.6 ps   227.6 ps  246.8 ps  -19.3 ps
u_slice3   283.6 ps   227.6 ps  234.1 ps  -6.5 ps
u_dir      322.6 ps   188.5 ps  207.5 ps  -19.0 ps
u_sensor   0          537.3 ps  539.2 ps  -1.9 ps
=========  =========  ========  ========  ========

The slack of the top before and after the tree is given below, in func mode
with scan_en held low. The placed row is the flow's own report with ideal
clocks and scan_en free, whose worst path (scan_en into a slice, -203 ps)
exists only with scan_en free.

=================================  ==========  ==========  ==========
Stage                              WNS SS      TNS SS      Hold FF
=================================  ==========  ==========  ==========
Placed, ideal clocks               -203 ps     -12.9 ns    -
Tree, branch without trim          -14.7 ps    -53 ps      -63 ps
Tree with branch and trim          +9.1 ps     0           -0.9 ps
=================================  ==========  ==========  ==========

Hold at SS is +28.6 ps and setup at FF +237 ps. The worst FF hold path is
``u_done_queue.spare_tag_q[3]`` into the scan input of ``u_cmd_queue.head[56]``,
whose gate stands 28 ps late.

4 What failed or went unchecked
===============================

- The port registers lie up to 68.5 ps from the mean at SS, over the 5% of
  the period. Gates that share a net in the command queue end 10 to 30 ps
  late, and the xbar stages at the die's edges sit at the far leaves.
- reg_clk's gate stands 58 ps later than its target, since no earlier net
  lies within 150 um of it. reg_clk's registers are 46 ps after clk's at SS.
- The flow's own hold repair stopped (RSZ-0064) after inserting 5 buffers,
  and its setup repair stopped on scan_en into the slices (RSZ-0062), which
  is timed only with scan_en free.
- The directory's 4_cts database was built with POST_CTS_TCL empty, since
  its setup repair at -467 ps ran past half an hour. Its view therefore
  carries no hold repair at its boundary. The first tree read hold misses of
  -63 ps on ``scan_in[18]`` into ``u_dir`` from that view.
- The insertion delays come from the partitions' trees with the platform's
  stock clock-wire estimate, which reads longer than a routed tree, so the
  top's eight delay stages rest on an estimate.
- Nothing is routed, so every figure here comes from placement parasitics.
  Shift and capture were not reported after the tree.
- The stop on a partition view without insertion delay (FLW-986 in
  flow/cmc_top/post_cts.tcl) was added after this run. It was seen to fail
  on a copy of the slice's slow view with its clock-tree lines removed, not
  in a flow run. It now also stops on a view written before the partition's
  tree (section 5).

5 Early leaves
==============

On the views written from the partitions' 4_cts databases of the rebuild
(runs/top_route.rst), the tree of the previous section gave the port
registers below. The leaves next to the clock port arrived early, not the
gated registers late::

    u_done_queue      clknet_leaf_50_clk   n=  11   -70.8   -69.8
    u_cmd_queue       clknet_leaf_52_clk   n=   7   -46.2   -45.6
    u_clkrst.u_reg_sync  clknet_leaf_54_clk  n=  1   -55.3   -55.3
    u_xbar_stage2     clknet_leaf_49_clk   n=   1   -55.2   -55.2

These leaves stand near the clock port below the directory, so the tree
builder reaches them through fewer stages than the leaves at the die's
edges. flow/cmc_top/post_cts.tcl now delays every leaf that is more than
25 ps early, once the partitions and the delay stages have their place, with
buffers of the leaf driver's own cell (BUFx24) at that driver. On the same
4_cts database, 16 leaves of clk took 2 or 3 buffers each and no reg_clk
leaf took any. The figures are given below, as offsets of the port
registers from the mean of all registers of their clock, with placement
parasitics and one corner loaded.

===============================  ================  ================
Figure                           Before            After
===============================  ================  ================
clk port registers, SS           -70.8 / +36.1 ps  -31.4 / +27.2 ps
clk port registers, FF           -48.0 / +31.6 ps  -17.7 / +26.1 ps
reg_clk port registers, SS       -20.0 / +13.9 ps  -20.0 / +13.9 ps
clk mean, SS                     533.7 ps          542.5 ps
===============================  ================  ================

The after column comes from the new leaf step run on a copy of the 4_cts
database in a session of its own, not from a flow run, so the hold repair
that follows it in the flow was not redone. The routed run of
runs/top_route.rst was built before this step.

A view written before the partition's tree has a min_clock_tree_path of 0
and a max_clock_tree_path of its ideal clock net (416.8 ps for the slice,
with 1,264 fF on its clock pin). The tree then put the partitions' registers
at 1,007 ps against 840 ps for the top's after 16 delay stages, and hold
repair stopped with RSZ-0060 after 4,230 buffers. block_insertion in
flow/cmc_top/post_cts.tcl now returns no insertion for such a view, so the
flow stops with FLW-986. Run on the trial views' slow Liberty, it gave 0 for
both partitions, and 292.3 ps (slice) and 293.7 ps (directory) on the 4_cts
views, in a session that called the procedure alone.
