.. ===========================================================================
.. trial_placement.rst: first placement of every level at 900 MHz
.. ===========================================================================

==============================
Trial placement of every level
==============================

1 What was run
==============

Every level was synthesised, floorplanned, scan-swapped, stitched and placed
at 900 MHz with CORNERS slow and fast, scan flops, clock gates, 5% OCV and
35 ps setup uncertainty in. The slice was also taken through a clock-tree
trial to prove the post-CTS hook. Nothing was routed. The pictures are in
runs/pictures/.

2 Results
=========

The placed figures are given below.

=========  =======  =============  ======  =======  ==========  ==========
Level      Cells    Flops (chain)  SLVT    Util.    WNS SS      WNS FF
=========  =======  =============  ======  =======  ==========  ==========
cmc_slice  28,653   4,956 (1,239)  11.4%   48.7%    +61 ps      +173 ps
cmc_dir    30,641   4,655 (1,164)  11.1%   50.1%    -467 ps     +173 ps
cmc_top    10,256   1,791 (448)    -       -        +133 ps     +346 ps
=========  =======  =============  ======  =======  ==========  ==========

Cells are the flow's synthesis count (for the top, its own placed cells
without taps, of which 6,011 are port buffers and repeaters).

3 Slice
=======

The slice meets setup at SS with 61 ps to spare. Its worst paths are the link
outputs, which carry 70% of the period outside the partition::

    up_flit[51] (output)                  298.30  237.08   61.22 (MET)
    up_flit[57] (output)                  298.30  231.05   67.25 (MET)

The tag compare after the tag SRAM (``u_tag1.u_ram/rd_out``, 240 ps with the
derate, through the 4-way compare and the snoop acknowledgment into
``u_up_tx.link_flit``) has 129 ps in 18 stages, after the range-end sum, the
replacement bits, the walker's way choice and the retry push were moved off
that cycle in the RTL. The clock-tree trial gave -9 ps at SS and left 27 ps
of FF hold on ``l2_fill_data`` (RSZ-0064) after 1,104 hold buffers, because
the ``l2_`` minimum input delay is the negative of the top's 50 ps clock
insertion. Latency was 291 to 404 ps with 113 ps of skew, before any tuning of
the clock-wire RC.

The slice's 4,956 flops make four chains of 1,239, over the limit of 1,200.
The floorplan check reports it, so the slice's CI flow check fails until the
flop count falls (section 6).

4 Directory
===========

The directory misses by 467 ps at SS on 1,748 endpoints. The cause is logic
depth in the RTL, not the floorplan: an acknowledgment from a link receiver
passes about 39 stages through the transaction table to the down link's
register, and the table's valid bits drive the issue and replay decision into
the bank addresses in the same cycle::

    GROUP -467.2   276 g_link[].u_tx.link_flit  <- g_link[].u_rx.response_payload[]
    GROUP -430.8    12 g_link[].u_tx.request_credits  <- g_link[].u_rx.response_payload[]
    GROUP -426.3   125 u_txn_table.txn_snoop[]  <- g_link[].u_rx.response_payload[]
    GROUP -309.5    36 u_write_buffer.entry_set[]  <- u_txn_table.txn_valid[]
    GROUP -301.9    64 u_banks.g_bank[].u_sram.u_ram/addr_in  <- u_txn_table.txn_valid[]

The fix is in the RTL: register the acknowledgment's table match before the
grant pick (the round trip has one spare cycle against the limit of 6), and
precompute the table's free and blocking vectors a cycle early for stage I.
It was not made in this run.

5 Top
=====

On the partitions' abstracts the top meets setup in every mode (func +133 ps
at SS, shift and capture +5.5 ns) and hold at FF by 0.9 ps before the tree.
The worst func path is ``l2_N_wb_ready`` into the slice, whose abstract
carries 522 ps of setup at that pin. The top's own worst is ``fe_done_ready``
into the done queue (+166 ps). The die is 447.984 x 307.8 um, larger than the
plan's 406 x 268 um, because the partitions came out larger. A clock-tree
trial put the top's 14 clock gates on the macro tree with long delay chains
and reg_clk up to 600 ps late, so hold repair stopped at RSZ-0060; no tree
setting is committed yet.

6 What failed or went unchecked
===============================

- The directory's setup at SS (-467 ps), open in signoff/pending.
- The slice's chain length (1,239 flops against 1,200).
- No level was routed, so overflow, DRC, antennas and IR drop are unknown.
- The partitions' abstracts come from 3_place and carry no clock insertion.
- Twenty top endpoints are unconstrained because the slice ties some output
  bits low (``l2_rsp_data[134]``, ``l2_wb_data[133]``, ``up_flit[69:68]``,
  ``up_flit[7:6]``).
