.. ===========================================================================
.. interface.rst: ports, formats and registers of Himalia-CMC
.. ===========================================================================

==============================
Himalia-CMC interface
==============================

1 Overview
==========

Himalia-CMC keeps the compression metadata of four L2 slices coherent. The
top level, ``cmc_top``, has one set of L2 channels for each slice partition,
a command port from the GPU front end, an AXI4-Lite register port, and the
pass-through read-return bus of the L2 crossbar. All ports are synchronous to
``clk`` except the AXI4-Lite port, which is synchronous to ``reg_clk``, a
divided copy of ``clk`` that exists only inside the block. The chip aligns its
AXI4-Lite master to ``reg_clk`` with the output ``reg_phase``.

Addresses are 40-bit physical byte addresses. A metadata line holds 2 bits for
each of 64 tiles of 256 bytes, so one line covers 16 KB. The line address is
PA[39:14] (26 bits) and the tile index within the line is PA[13:8]. Tile *t*
of a line occupies bits [2t+1:2t] of the 128-bit line.

All valid/ready channels follow the usual rule: a transfer takes place on a
rising edge of the channel's clock where valid and ready are both high, a
sender never withdraws valid or changes data before the transfer, and ready
may depend on valid. A slice's response data (``l2_N_rsp_data``) also keeps
its value while ``l2_N_rsp_valid`` is low, from the end of a core reset on,
so that the wide response bus does not toggle between responses.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The following ports are on the south edge.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
clk                in     1      Core clock, 900 MHz (1.111 ns)
rst_n              in     1      Core reset, active low, asynchronous assertion
reg_rst_n          in     1      Register-domain reset, active low
test_mode          in     1      1 in shift and capture modes
scan_en            in     1      Scan shift enable
scan_in            in     24     Scan chain inputs
scan_out           out    24     Scan chain outputs
reg_phase          out    1      High in the ``clk`` cycle that ends with a
                                 rising edge of ``reg_clk``
irq                out    1      Interrupt, level, ``reg_clk`` domain
=================  =====  =====  ==============================================

Each reset is synchronised to ``clk`` inside the block, so assertion and
release both take effect two to three ``clk`` cycles after the port changes.
``clk`` must run while either reset is asserted. Section 6 gives the reset
behaviour and the minimum lengths.

2.2 L2 channels
---------------

Each slice *N* (0 to 3, west to east) has four channels on the north edge
above its partition, with the prefix ``l2_N_``. All are synchronous to
``clk``.

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
l2_N_req_valid    in     1      Lookup request valid
l2_N_req_ready    out    1      Lookup request ready
l2_N_req_data     in     64     Lookup request (section 3.1)
l2_N_rsp_valid    out    1      Lookup response valid
l2_N_rsp_ready    in     1      Lookup response ready
l2_N_rsp_data     out    136    Lookup response (section 3.2)
l2_N_wb_valid     out    1      Memory request valid
l2_N_wb_ready     in     1      Memory request ready
l2_N_wb_data      out    136    Memory read or writeback flit (section 3.3)
l2_N_fill_valid   in     1      Fill or completion valid
l2_N_fill_ready   out    1      Fill or completion ready
l2_N_fill_data    in     136    Fill or writeback completion (section 3.4)
================  =====  =====  =============================================

2.3 Front-end command port
--------------------------

The following ports are on the south edge, east half, synchronous to
``clk``.

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
fe_cmd_valid      in     1      Transition command valid
fe_cmd_ready      out    1      Transition command ready
fe_cmd_data       in     64     Transition command (section 3.5)
fe_done_valid     out    1      Transition done valid
fe_done_ready     in     1      Transition done ready
fe_done_tag       out    4      Tag of the completed command
================  =====  =====  =============================================

2.4 AXI4-Lite register port
---------------------------

The following ports are on the south edge, west half, synchronous to
``reg_clk`` (450 MHz). The port is an AXI4-Lite slave with a 12-bit address
and 32-bit data. AWPROT and ARPROT are not implemented.

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
axi_awvalid       in     1      Write address valid
axi_awready       out    1      Write address ready
axi_awaddr        in     12     Write byte address
axi_wvalid        in     1      Write data valid
axi_wready        out    1      Write data ready
axi_wdata         in     32     Write data
axi_wstrb         in     4      Write byte strobes
axi_bvalid        out    1      Write response valid
axi_bready        in     1      Write response ready
axi_bresp         out    2      Write response
axi_arvalid       in     1      Read address valid
axi_arready       out    1      Read address ready
axi_araddr        in     12     Read byte address
axi_rvalid        out    1      Read data valid
axi_rready        in     1      Read data ready
axi_rdata         out    32     Read data
axi_rresp         out    2      Read response
================  =====  =====  =============================================

2.5 Crossbar read-return bus
----------------------------

The bus passes from west to east through exactly two register stages, so
``xbar_out_*`` in cycle *n* + 2 equals ``xbar_in_*`` in cycle *n*. The stages
have no reset and no enable, so the first two output cycles after power-up are
unknown.

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
xbar_in_data      in     512    Read-return data, west edge
xbar_in_ctrl      in     32     Read-return control, west edge
xbar_out_data     out    512    Read-return data, east edge
xbar_out_ctrl     out    32     Read-return control, east edge
================  =====  =====  =============================================

3 Formats
=========

3.1 Lookup request
------------------

A lookup is a read of one metadata line or a write of one tile's 2-bit state.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
63       reserved      Ignored
62       write         1: write the tile state in [1:0]; 0: read the line
61:56    id            Request id, returned in the response
55:16    address       Byte address PA[39:0]; PA[7:0] are ignored
15:2     reserved      Ignored
1:0      state         New 2-bit state of tile PA[13:8] (write only)
=======  ============  =======================================================

The L2 must not reuse an id while a response for it is outstanding.

3.2 Lookup response
-------------------

Every accepted lookup, read or write, receives exactly one response.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
135      write         Copy of the request's write bit
134      reserved      0
133:128  id            Copy of the request's id
127:0    line          The line after the lookup (for a write, with the new
                       tile state in place)
=======  ============  =======================================================

3.3 Memory request (writeback channel)
--------------------------------------

The slice sends its memory reads and writebacks to the L2 on the writeback
channel. A read is one flit. A writeback is two flits, address then data,
sent on consecutive transfers with no other flit between them.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
135:134  kind          0: read; 1: writeback address; 2: writeback data
133:128  tag           Read: the pending index, returned with the fill.
                       Writeback: the writeback index, the lowest with no
                       completion outstanding (0 to PENDING_ENTRIES + 3),
                       returned with the completion
127:0    payload       Read and writeback address: line address in [25:0],
                       other bits 0. Writeback data: the line
=======  ============  =======================================================

3.4 Fill and writeback completion (fill channel)
------------------------------------------------

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
135:134  kind          0: line fill; 1: writeback completion; 2, 3: reserved
133:128  tag           The tag of the read or writeback that this answers
127:0    payload       Fill: the line as held in memory. Completion: ignored
=======  ============  =======================================================

The L2 side must answer every read with one fill and every writeback with one
completion, in any order. A completion means that the written line is visible
to every later read from any slice. A read returns the memory's content at
some time after the read flit was accepted. The L2 side accepts
writeback-channel flits whether or not the slice accepts fills or
completions. A slice can have PENDING_ENTRIES memory reads (16 by default)
and PENDING_ENTRIES + 4 writebacks outstanding.

3.5 Transition command and done
-------------------------------

A command asks for every cached copy of a range of lines to be invalidated,
and with the flush bit set, written back first when modified.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
63       flush         1: flush and invalidate; 0: invalidate (modified
                       lines are discarded)
62:60    reserved      Ignored
59:56    tag           Returned on ``fe_done_tag`` when the command completes
55:52    reserved      Ignored
51:26    first         First line address of the range
25:0     count         Number of lines. The range is first <= line <
                       first + count, computed in 27 bits; 0 covers no line
=======  ============  =======================================================

Commands are carried out one at a time in the order accepted, and done
transfers return their tags in the same order. A command is complete, and its
done is offered, when every lookup that any slice accepted before that slice
received the command's range message has been performed, every copy of a line
in the range has been invalidated in every slice and in the directory, and
for a flush every modified line in the range has been written back and its
completion received.

3.6 Link flit between partitions
--------------------------------

The slices and the directory exchange 72-bit flits on one link each way
(section 5). These ports are internal to the block and are listed here for
integration of the partitions.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
71       valid         Flit present in this cycle
70       class         0: request class; 1: response class
69:66    type          Message type (table below)
65:60    pending       Slice pending index (GetS, GetM and both grants)
59:34    line          Line address
33:8     count         Range line count (Range only)
7        reserved      0
6        flush         Range only: 1 for a flush and invalidate, 0 for an
                       invalidate
5:0      txn           Directory transaction index (snoops, grants, and the
                       acknowledgments that answer them)
=======  ============  =======================================================

The message types are given below.

=========  ========  =====  =================================================
Link       Class     Type   Message
=========  ========  =====  =================================================
up         request   0      GetS: read permission
up         request   1      GetM: write permission
up         request   2      PutS: a shared copy was evicted
up         request   3      PutM: a modified copy was evicted and written back
up         response  0      InvAck
up         response  1      FlushAck
up         response  2      RangeAck
up         response  3      GrantAck: the granted line is installed
down       request   0      Inv: invalidate a shared copy
down       request   1      Flush: write back if modified, then invalidate
down       request   2      Range: start a range walk (line is first, count)
down       response  0      GrantS
down       response  1      GrantM
=========  ========  =====  =================================================

Each class has its own 4-entry receive buffer at the receiver and one credit
wire back to the sender, pulsed for one cycle each time an entry frees. A
sender's credit counters start at 0 at reset. After its reset and its memory
clear, each receiver returns its four credits of each class on four
consecutive cycles.

4 Partition ports
=================

4.1 Slice partition (cmc_slice)
-------------------------------

The slice has the L2 channels of section 2.2 without the index (``l2_req_*``,
``l2_rsp_*``, ``l2_wb_*``, ``l2_fill_*``) and the ports below.

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
clk               in     1      Core clock
rst_n             in     1      Core reset, synchronous to ``clk``, active low
scan_en           in     1      Scan shift enable
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
up_flit           out    72     Flit to the directory
up_credit         in     2      Credit return from the directory; bit 0
                                request class, bit 1 response class
down_flit         in     72     Flit from the directory
down_credit       out    2      Credit return to the directory
================  =====  =====  =============================================

4.2 Directory partition (cmc_dir)
---------------------------------

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
clk               in     1      Core clock
rst_n             in     1      Core reset, synchronous to ``clk``, active low
scan_en           in     1      Scan shift enable
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
sN_up_flit        in     72     Flit from slice N (N = 0 to 3)
sN_up_credit      out    2      Credit return to slice N
sN_down_flit      out    72     Flit to slice N
sN_down_credit    in     2      Credit return from slice N
cmd_valid         in     1      Command from the top's command queue
cmd_ready         out    1      Command ready
cmd_data          in     64     Command (section 3.5)
done_valid        out    1      Done to the top's done queue
done_ready        in     1      Done ready
done_tag          out    4      Tag of the completed command
================  =====  =====  =============================================

Every partition output is driven by a register and every data and valid
input drives a register directly, with no logic between the register and the
pin. The exceptions are the ready inputs (``l2_rsp_ready``, ``l2_wb_ready``,
``done_ready``), which gate the register that holds the transfer, ``rst_n``,
which is registered again at the boundary and in a slice also clears the L2
port registers, and the scan ports.

Because both ends of the command and done ports are registered, the directory
raises ``cmd_ready`` for one cycle at a time, never in the cycle after a
transfer, and raises ``done_valid`` for one cycle only when ``done_ready`` was
high in the cycle before. The top's done queue therefore holds ``done_ready``
high whenever it has a free entry.

5 Ordering and outcomes
=======================

5.1 Lookups on one slice
------------------------

Lookups to one line on one slice are performed in the order accepted. A read
returns the line with every earlier accepted write to that line on that
slice in place. Responses to lookups of one line return in the order
accepted. Responses to lookups of different lines may return in any order.

5.2 Lookups on several slices
-----------------------------

At any time at most one slice holds a line with write permission, and no
slice holds a readable copy while another holds write permission. Writes to
one line from different slices are therefore performed one after the other,
in an order chosen by the directory, and a read returns the line with every
write that precedes it in that order. A read whose response is transferred
after the response of a write to the same line on another slice returns the
line with that write in place. Which of two slices' requests to one
line the directory serves first is free.

5.3 Transitions and lookups
---------------------------

A lookup that a slice accepts before that slice receives a command's range
message is performed before the command completes. A lookup to a line in the
range that a slice is offered after it has received the range message is
held until the slice has finished its own walk of the range, and it is then
performed after the command completes. Because request ready is registered,
up to two such lookups can be accepted into the slice's request queue and
held there; after them ready stays low and later requests wait. Lookups outside the range continue throughout. A read
accepted after ``fe_done`` returns what memory holds after the command.

5.4 Reset and the L2 side
-------------------------

On a core reset the L2 side must cancel all of this unit's outstanding
memory reads, writebacks, fills and completions, and all lookups without a
response, before the reset ends. After a core reset every line is invalid in
every slice and in the directory, so no lookup hits until its line is
fetched again.

6 Resets
========

The two reset domains are the core domain (slices, directory, command and
done queues, transition counters) and the register domain (AXI4-Lite
registers and sensor readout).

============  =====================================================  =========
Reset         Effect                                                 Minimum
============  =====================================================  =========
rst_n alone   Core domain reset. All lookup, command and memory      16 clk
              ports drop ready and valid. reg_clk, reg_phase and
              the AXI4-Lite port keep running
reg_rst_n     Register domain reset. Registers return to their       16 clk
alone         reset values and the AXI4-Lite port drops its ready
              and valid signals. The core domain continues
both          Both of the above. In addition reg_clk is re-phased    16 clk
              and rises at clk edges 4, 6 and 8 after the release,
              edge 1 being the first rising edge of clk after it
============  =====================================================  =========

After a core reset ends, each slice clears its tag memories and raises
``l2_N_req_ready`` after its own clear, about 133 ``clk`` edges after the
release. Its misses wait for the directory's clear of its entries, after
which ``fe_cmd_ready`` rises at about 264 edges (section 2.3 of the
specification).

7 Registers
===========

The registers are 32 bits wide at 4-byte aligned addresses. Unused bits read
0 and ignore writes. Byte strobes apply to every writable register, and the
strobe of byte 0 also qualifies writes to IRQ_STATUS and SENSOR_START. An access to
an unmapped address or with an unaligned address completes with SLVERR
(response 2) and reads 0. Every other access completes with OKAY.

=======  ===============  ====  ===========  =================================
Offset   Name             Type  Reset        Description
=======  ===============  ====  ===========  =================================
0x000    ID               RO    0x434D4301   Block identifier
0x004    CTRL             RW    0x00000000   [0] sensor enable; [1] periodic
                                             sampling; [7:4] sensor trim
0x008    STATUS           RO    see text     [0] conversion in progress;
                                             [1] alarm (last code >=
                                             threshold); [2] core domain in
                                             reset or clearing
0x00C    IRQ_STATUS       W1C   0x00000000   [0] thermal alarm; [1]
                                             transition done
0x010    IRQ_ENABLE       RW    0x00000000   [0] thermal alarm; [1]
                                             transition done
0x014    SENSOR           RO    0x00000000   [9:0] last code; [16] a code
                                             has been read since reset
0x018    THRESHOLD        RW    0x000003FF   [9:0] alarm threshold
0x01C    SENSOR_START     WO    -            Writing 1 to bit 0 starts one
                                             conversion when enabled and
                                             idle; reads 0
0x020    TRANS_ISSUED     RO    0x00000000   Commands accepted on fe_cmd
0x024    TRANS_DONE       RO    0x00000000   Done transfers on fe_done
=======  ===============  ====  ===========  =================================

``irq`` is high while any bit of IRQ_STATUS is set together with its enable.
IRQ_STATUS[0] is set when a conversion completes with a code at or above
THRESHOLD. IRQ_STATUS[1] is set when TRANS_DONE changes while the core domain
is out of reset. Setting has priority over a write-one-to-clear in the same
cycle. STATUS[1] compares the last code with THRESHOLD continuously and reads
0 until a code has been read. The two transition counters belong to the core
domain and clear on a core reset, which sets no interrupt. With periodic
sampling enabled, the first conversion starts 1,024 ``reg_clk`` cycles after
CTRL[0] and CTRL[1] are both 1 and one more every 1,024 cycles after that.
The count runs only while both bits are 1 and starts again when either is
cleared, and writing them 1 again does not restart it. A start, written
or periodic, is dropped while the sensor is disabled or busy.

The sensor's ``start`` pin rises, and STATUS[0] with it, at the first
``reg_clk`` edge after the transfer of a SENSOR_START write. For periodic
sampling it rises 1,024 edges after the edge at which CTRL[0] and CTRL[1]
are both 1, and every 1,024 edges after that. The code reaches SENSOR, and
STATUS[0] falls, at the first edge after the sensor raises ``done``. For a
code at or above THRESHOLD, IRQ_STATUS[0] is set two edges after that, which
with the behavioural model (section 8) is 17 edges after the write's
transfer. Clearing CTRL[0] during a conversion abandons it. STATUS[0] then
falls one ``reg_clk`` edge after the write's transfer, and the conversion's
code is not taken into SENSOR.

An AXI4-Lite write is accepted one ``reg_clk`` edge after both AWVALID and
WVALID are seen with BVALID low (AWREADY and WREADY rise together), and a
read one edge after ARVALID is seen with RVALID low. An access therefore
waits while the previous response of its own channel is still waiting, and
the write and read channels do not wait for each other. The response is
registered on the transfer edge, so a master that is always ready completes
one access every three ``reg_clk`` cycles.

8 Thermal sensor
================

The sensor is a black box, ``thermal_sensor``, on ``reg_clk``. Its pins are
given below; outputs are valid 200 ps after the clock pin rises, and inputs
need 80 ps of setup and 25 ps of hold.

=======  =====  =====  =======================================================
Pin      Dir    Width  Description
=======  =====  =====  =======================================================
clk      in     1      Sensor clock (reg_clk)
enable   in     1      Sensor enabled
start    in     1      Sampled high on a rising clock edge: start a conversion
trim     in     4      Trim, sampled with start
done     out    1      High for one cycle when a conversion completes
code     out    10     Conversion result, valid while done is high
=======  =====  =====  =======================================================

The behavioural model completes a conversion 12 clock cycles after start and
returns code = (256 + 16 x trim + n) mod 1024, where n counts the model's
earlier conversions from the start of simulation. A start while a conversion
is in progress, or while enable is low, is ignored. Note that from a random
power-up state the readout can start one conversion before its reset takes
effect, so a testbench learns n from the first code it reads.
