.. ===========================================================================
.. spec.rst: Himalia-CMC specification
.. ===========================================================================

==============================
Himalia-CMC specification
==============================

1 Design
========

Himalia-CMC keeps the compression metadata of four L2 slices coherent. Each
of four slice partitions (``cmc_slice``) caches metadata lines for its L2
slice. One directory partition (``cmc_dir``) tracks every cached line, grants
read and write permission, and sequences surface-use transitions. The top
(``cmc_top``) holds the command and done queues, the AXI4-Lite registers, the
thermal sensor and its readout, the clock and reset unit, and two register
stages of the L2 crossbar's read-return bus, which passes through. Ports,
formats and registers are given in the interface document (doc/interface.rst).

The design is built hierarchically in ASAP7 at 900 MHz.

The levels are given in the following table.

===========  ======  =========  ================================  ==========
Level        Copies  Cells      Macros                            Outline
===========  ======  =========  ================================  ==========
cmc_slice    4       22,000     4 fakeram_256x64,                 1.6:1,
                                2 fakeram7_128x64                 52 %
cmc_dir      1       28,000     8 fakeram7_256x32                 square,
                                                                  54 %
cmc_top      1       10,000     4 cmc_slice, 1 cmc_dir,           channels
                                1 thermal_sensor                  <= 12 um
===========  ======  =========  ================================  ==========

Cell counts are the planning estimates, except the directory's, which is its
measured size: the directory has no sizing parameter, and its first layouts
held about 28,000 cells where 20,000 were planned. Measured counts are in
runs/.

The RTL is frozen at commit c8cd57c, after the first full pass of every level
(run 7). A later RTL change must give its reason, a report, a review finding
or a failing test, in its commit message. The changes made since are given in
the following table. No signed-off top contains the last six.

=======  ======  =============================================  ================================
Commit   Level   Change                                         Reason
=======  ======  =============================================  ================================
32f91ea  top     The done queue holds its event through a       Failing resets run
                 core reset                                     (tb/README.rst section 3.1)
5f9d1a4  top     Each command-queue entry and the head          Clock-gate insertion delay
                 register are clocked through three clock       lead over their registers
                 gates of one enable                            (section 7.3)
4b27f66  slice   A lookup that parks on its line's eviction is  A lookup answered twice
                 not answered, merges no data and leaves the    (interface document 3.2)
                 pseudo-LRU bits unchanged
f3e8fc2  slice   Puts and RangeAck wait for the responses       A read returned its line
                 produced while the copy was held               without another slice's
                                                                earlier write (interface
                                                                document 5.2)
5cf85da  slice   A refused snoop holds new lookups and retries  A lookup on every cycle kept
                 out of stage A until it enters                 snoops out (interface
                                                                document 3.2)
c67b881  slice   Gets, memory reads and Puts are picked         Misses and commands starved
                 round-robin over the pending entries           under sustained misses
                                                                (interface document 3.2, 3.5)
c572f41  slice,  The slices clear their L2 port registers from  L2 ports open until edge 5 of
         top     ``rst_n`` at the pin, and the partitions take  a core reset (section 2.3)
                 the synchroniser's output
=======  ======  =============================================  ================================

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are given below.

=========  ===============================  ==========  ======================
Clock      Source                           Period      Registers
=========  ===============================  ==========  ======================
clk        port clk                         1.111 ns    every partition
                                                        register, core logic
                                                        of the top
reg_clk    output of the register-clock     2.222 ns    AXI4-Lite registers,
           ICG, generated from clk,                     sensor readout,
           edges 1, 2, 5                                sensor clock pin
=========  ===============================  ==========  ======================

reg_clk is clk gated by an ICG whose enable toggles every core cycle. Its
rising edges fall on every second rising edge of clk and it is high for
0.555 ns. In test mode the ICG's test enable (test_mode) holds it open, so the
register domain shifts and captures on clk without a clock multiplexer.
``reg_phase`` is a clk register that is high in the core cycle that ends with
a rising edge of reg_clk.

Paths between clk and reg_clk are synchronous and timed. A reg_clk register
read by clk logic is stable for two core cycles, and clk registers read by
reg_clk logic are sampled only at reg_clk edges.

2.2 Modes
---------

The modes are given below.

=========  =========  =======  ==========  ====================================
Mode       test_mode  scan_en  clk period  Levels
=========  =========  =======  ==========  ====================================
func       0          0        1.111 ns    all
shift      1          1        10 ns       all
capture    1          0        10 ns       top (partitions have no test_mode)
=========  =========  =======  ==========  ====================================

Scan is full scan with muxed scan flops (SDFH), inserted after synthesis by
the project's own script. Each partition has four chains. The top stitches its
own registers into four chains and exposes all 24. No chain exceeds 1,200
flops or ends on a synchroniser's first stage.

2.3 Resets
----------

Both reset inputs are asserted asynchronously at the port and synchronised to
clk by a two-flop synchroniser in the top. Every register uses a synchronous
reset, since the ASAP7 scan flops have no reset pin.

- ``rst_n`` resets the core domain: slices, directory, command and done
  queues and transition counters. The partitions receive the synchroniser's
  output as a synchronous input and register it again at their boundary, so
  their logic enters and leaves reset on the same edges as the top's. reg_clk
  and reg_phase keep running through a core reset alone, and the register
  block keeps answering AXI4-Lite transfers.
- ``reg_rst_n`` resets the register domain.
- The reg_clk enable toggle is reset only while both synchronised resets are
  asserted, so the phase of reg_clk changes only at a full reset. The
  register-domain reset is held until reg_clk has given two rising edges after
  the toggle restarts, so a full reset also clears the register domain.

No port accepts a transfer while the logic behind it is in reset: request
ready, command ready and fill ready are low, and the link receivers return no
credits. After a core reset, each slice writes every tag word to zero
(128 words in each tag SRAM, written in parallel) and the directory writes
every entry to zero (256 words in each of the eight banks, in parallel), so
no stale or power-up content can hit. Each partition returns credits and
raises ready only after its own clear. A slice raises request ready about
133 edges after the release. Its misses wait for the directory's clear, and
``fe_cmd_ready`` rises when that clear ends (table below).

Each domain drops its ports' ready and valid signals one edge before its
logic enters reset, from an early copy of the synchronised reset, so that no
transfer completes on a reset edge. In a slice the early copy is ``rst_n`` at
the partition pin, which clears the request, fill, response and writeback
port registers. On a full reset the toggle stops only
after the register domain holds its reset with the AXI4-Lite outputs and
``irq`` low, so the last reg_clk edge before the stop is the one that drops
them. The top holds ``fe_cmd_ready`` low, and STATUS[2] high, until every
partition has returned a link credit, which marks the end of its memory
clear.

The reset timing is given below, counting edge 1 as the first rising edge of
clk after the port changes.

============  ================================  ==============================
Reset         Assertion                         Release
============  ================================  ==============================
rst_n alone   synchronised at edge 2, which     core and partition logic out
              takes partition rst_n low; ports  of reset after edge 3;
              quiet after edge 3; core and      ``fe_cmd_ready`` high after
              partition logic in reset at       the clear, about 264 edges
              edge 4
reg_rst_n     AXI4-Lite ready, valid and        register domain released two
alone         ``irq`` low at the next reg_clk   reg_clk edges after the port;
              edge (4 or 5)                     first transfer by edge 12
both          as above; reg_clk stops after     toggle restarts after edge 3,
              the edge that drops the AXI4-     so reg_clk rises at edges 4,
              Lite outputs                      6, 8; first AXI4-Lite transfer
                                                at edge 12
============  ================================  ==============================

The minimum reset length is 16 clk cycles for each reset, alone or together.
It covers the synchroniser (3 cycles), the early port quieting, which takes
the edge of the partition boundary register (1 cycle), the link registers and receive
buffers (2 cycles), and the reg_clk edge that quiets the AXI4-Lite port
before the toggle stops (up to 2 cycles), with margin. The bench applies
every reset at exactly this length.

3 Slice partition
=================

3.1 Memories
------------

The slice caches 512 lines as 128 sets of 4 ways. The set index is line[6:0]
and the tag is line[25:7] (19 bits).

The memories are organised as follows.

==============  ====================  ==========  ============================
Memory          Instances             Address     Contents
==============  ====================  ==========  ============================
Tag and state   T0, T1                set         T0 ways 0-1, T1 ways 2-3;
                (fakeram7_128x64)                 32 bits a way
Line data       D0-D3                 {way[0],    D0/D1 low/high half of ways
                (fakeram_256x64)      set}        0-1, D2/D3 of ways 2-3
Replacement     flops                 set         tree pseudo-LRU, 3 bits
Pending table   flops                 entry       PENDING_ENTRIES entries
==============  ====================  ==========  ============================

A way's 32-bit tag word holds the tag in [18:0], the state in [21:19]
(0 invalid, 1 shared, 2 modified) and 10 reserved bits, written 0. The SRAMs
have no write mask, so a tag write rewrites both ways of its word and a data
write a whole 64-bit half pair, each formed from the newest word.

3.2 Lookup pipeline
-------------------

The lookup pipeline has three stages.

=======  =====================================================================
Stage    Work
=======  =====================================================================
A        request register; pending-table compare on the line address;
         hazard compare against T, D and queued writes; arbitration among
         fill, snoop, walker, retry and lookup; tag SRAM address
T        tag SRAM data; compare of 4 ways, state decode, way select; data
         SRAM address for the hit way; snoop acknowledgment into the up link
         register
D        data SRAM data; response register (136 bits)
=======  =====================================================================

A read hit's response is offered from the third rising edge of clk after the
request's transfer, so an L2 that is ready takes it at the fourth. A read hit
writes no SRAM, so read hits continue at one per cycle while the pending
table is full.

A write needs state M and is a read-modify-write of one data half pair. A
one-line write-merge buffer holds the newest data of the last written line,
so a run of writes to one line takes one data write slot each and every write
reads the merged line. Writes that hit in M are taken at one every two cycles,
to one line or several.

Arbitration at A takes, in order: a fill or writeback completion, a snoop or
Range message, the range walker (at most every other cycle), a parked retry,
a new lookup. Fills and snoops keep priority, so a full pending table can
never block its own release.

A snoop that is refused at A holds new lookups and parked retries out of A
from the next cycle until it enters, so that the responses ahead of it drain.
With ``l2_rsp_ready`` high it therefore enters at most 5 cycles after it
reaches A. Fills and their waiting lookups keep priority and add their own
cycles, and so do a missing response credit, a queued GrantAck and, for a
Flush, a busy line buffer or tracker.

3.3 Hazards
-----------

Stage A compares the incoming set and line with the operations in T and D and
with queued tag and data writes. Where the older operation changes the line
or its set's tag word (a miss that allocates, a write, a fill, a snoop, a
walker step), the younger operation is either forwarded the newest word or
held in A until the write is done. The result is that every operation sees
the tag word and line left by every older operation.

3.4 Misses and the pending table
--------------------------------

A miss takes a free pending entry, which records the line, the request kind
(GetS for a read, GetM for a write) and the waiting lookups. The entry sends
GetS or GetM to the directory. When the grant arrives, the slice sends the
memory read with the pending index on the writeback channel. When the fill
arrives, the slice chooses a way (an invalid way, else the pseudo-LRU victim),
evicts the victim if needed (section 3.6), installs the line in S or M,
performs the waiting lookups in order, answers them, and only then sends
GrantAck to the directory.

A lookup that misses on a line that is already pending takes its own entry
and is answered by the same fill when the primary request's permission covers
it: any lookup joins a GetM entry, and a read joins a GetS entry. A write that
meets a pending GetS entry is parked in the retry buffer until that entry
frees, and then looks up again (it then finds the line in S and sends GetM).

A miss that finds no free entry is parked in a two-entry retry buffer (the
requests in A and T), request ready falls while the buffer is occupied, and
the parked miss is reissued when an entry frees. A parked lookup has no effect
until it is reissued. It is not answered, merges no data and leaves the
pseudo-LRU bits unchanged.

The pending entries send their Gets, memory reads and Puts in round-robin
order, each kind from the entry after the last one of its kind that was sent,
so an entry that owes a message waits for at most 15 others of its kind. A
Get leaves within the first 16 cycles in which the request class can send a
Get (a request credit, no GrantAck queued and no Put owed), a memory read
within the first 16 cycles in which the writeback channel register is free
and no writeback flit is owed, and a Put within the first 16 cycles in which
the request class can send.

The directory keeps a line's transaction open from the grant until GrantAck
arrives, and sends no snoop for that line to any slice in that time.
Snoops therefore never meet a granted pending entry, no pending entry is ever
marked, and every fill installs its line.

Fills overlap. A fill reads its pending entry in the cycle after it enters the
fill channel register and then waits for a slot at stage A, which it takes once
every waiting lookup of the fill before it has issued. The channel register is
read for the last time in stage D, so ``l2_fill_ready`` is high in that cycle
and the next fill is taken at the edge that moves the line into the merge
buffer.

The cycles of one fill with one waiting lookup, counted from its slot at A,
are given below.

=====  =====================================================================
Cycle  Event
=====  =====================================================================
0      fill in A, tag read
1      fill in T, tag write and victim read
2      fill in D, line into the merge buffer, waiting lookup in A,
       ``l2_fill_ready`` high and the next fill taken
3      lookup in T, next fill reads its pending entry
4      lookup answered in D and GrantAck queued, next fill in A
=====  =====================================================================

A slice therefore finishes a fill every 4 cycles while fills arrive back to
back and no fill has more than two waiting lookups. Each further waiting
lookup adds one cycle.

Lookups to a fill's line are held from the cycle after it reads its pending
entry until its last waiting lookup is answered. GrantAcks wait in a
two-entry queue for the response class, and a fill takes its slot only while
the queue has room for its own GrantAck and that of the fill before it. No
GetS, GetM, PutS or PutM is sent while a GrantAck is queued, so a later
request for the line, or the Put that evicts it, always follows the GrantAck.

3.5 Snoops
----------

An Inv invalidates the line if present in S and is answered with InvAck at
once. A Flush writes the line back if present in M (two flits on the
writeback channel), invalidates it, and answers FlushAck after the writeback
completion has returned. A snoop for a line that is absent, or present only as
an ungranted pending entry, is answered at once. A snoop for a line in the
slice's eviction tracking is answered after that eviction's writeback
completion has returned, and the Put is still sent (the directory ignores
it). A snoop enters only after every response already produced has been
transferred, so no response with old data leaves after the acknowledgment.

3.6 Evictions
-------------

An evicted line is tracked by the pending entry of the fill that evicted it,
so tracking never runs out and every granted miss sends its memory read at
once. A line in M is copied to one of two line buffers, which free once both
writeback flits are accepted. A slice gives up a copy only after every
response that it produced while it held the copy has been transferred, as a
snoop's acknowledgment does (section 3.5), so that no response of the old
copy leaves after the directory has let another slice write the line. A Put
is therefore sent only after every lookup response that was queued or in
stage D when the fill evicted the line has been transferred. PutS is then
sent at once and PutM after the writeback completion. A fill does not start
until the responses counted at the last eviction have been transferred, and
no Get is sent while a Put waits for them, so a Put waits for
``l2_rsp_ready`` alone. A lookup to the line is held until the Put is sent
and the fill's own lookups are answered, so a later GetS or GetM for the line
always follows the Put on the request class. A lookup that finds the line's
eviction in stage T is parked (section 3.4), even when a later fill has
installed the line again. Flush and walk writebacks use
four trackers of their own. The writeback index is the lowest with no
completion outstanding.

3.7 Range messages
------------------

On a Range message the slice:

1. stops accepting lookups to lines in the range (section 5.3 of the
   interface document);
2. waits until every pending entry allocated before the Range message, or
   for a lookup accepted before it, has been released, whether its line lies
   in the range or not;
3. walks all 128 sets, at most one set every other cycle, and for each way in
   the range writes the line back if it is in M and the command is a flush,
   and invalidates it;
4. waits until every writeback and eviction still open when the walk ends
   has completed and every lookup response produced before its last step has
   been transferred, sends RangeAck, and accepts lookups in the range again.

Lines that the walk invalidates send no PutS or PutM, since the directory
drops the range's entries itself. The wait of step 2 is bounded, because the
entries allocated before the Range message send their Gets and memory reads
within the bounds of section 3.4 whatever the later misses.

4 Directory partition
=====================

4.1 Entries and banks
---------------------

The directory holds 2,048 inclusive entries as 512 sets of 4 ways. The set
index is line[8:0] and the tag is line[25:9] (17 bits). An entry is 32 bits:
valid [31], tag [30:14], sharer vector [13:10], owner valid [9], owner id
[8:7] and reserved [6:0], written 0.

The eight SRAMs form two bank groups. The group is the parity (XOR) of
set[8:0],
and bank w of a group holds way w of the group's 256 sets at word address
set[8:1]. A request reads the four banks of one group. Allocation takes an
invalid way, else the group's round-robin victim.

Entry updates wait in a 4-entry write buffer, which merges updates to the
same entry and which lookups bypass. Each cycle the buffer drains one write
into every bank of the group that is not being read. When the buffer is full
the issue stage stalls for one cycle, in which every bank is free for a
drain. Requests whose groups alternate are served at one per cycle (1,000
per 1,000 cycles) while each slice finishes a fill every 4 cycles and
returns GrantAck within about 22 cycles of its grant, which is what the
32-entry transaction table allows. Lines at random over both groups are
served at 948 to 985 requests per 1,000 cycles (the bench's rates run, seeds
0 to 5). Traffic confined to one
group is served at four requests in five cycles at worst (800 per 1,000
cycles). That rate is a hard limit, since each request needs five accesses of
four single-port banks. The group travels with the request as a bit from
arbitration onward, so no parity gate lies on the path to the SRAMs.

4.2 Pipeline
------------

The directory pipeline has three stages.

=======  =====================================================================
Stage    Work
=======  =====================================================================
I        arbitration among the four slices' request buffers, the replay
         queue and the transition walker; bank read; set and line match
         against the request in X
L        tag compare; bypass from X, the write buffer and the transaction
         table; decision
X        write-buffer entry, transaction-table entry, down-link messages
=======  =====================================================================

Because the match against X is computed in I, the decision in L always sees
the update of the request just ahead of it.

4.3 Requests
------------

The decisions are given below. s is the requesting slice.

=======  =====================================================================
Request  Action
=======  =====================================================================
GetS     No owner other than s: add s to the sharers and send GrantS.
         Owner o other than s: Flush to o; after FlushAck, sharers = {s},
         no owner, send GrantS.
GetM     Inv to every sharer other than s and Flush to an owner other than
         s; after all acknowledgments, sharers = none, owner = s, send
         GrantM.
PutS     Remove s from the sharers; free the entry when no holder remains.
PutM     If s is the owner, clear the owner; free the entry when no holder
         remains. Otherwise ignore it (a Flush has already taken the line).
=======  =====================================================================

Every grant opens a transaction, which stays open until the slice's GrantAck
arrives. A GetS or GetM whose set has no free way recalls the victim entry
first: Inv to its sharers and Flush to its owner, then the new entry is
allocated. The transaction table has 32 entries; the issue stage stalls a
request that needs a transaction while the table is full.

A request goes to the replay queue when its line has an open transaction,
when the replay queue already holds a request of the same slice for its line
(so each slice's requests for one line stay in order), or when its line lies
in an active transition's range and its slice has already sent RangeAck for
that transition. Order is kept per slice and line only: holding a request
behind another slice's replayed request for the same line deadlocks a
transition, which the message model showed. Replayed requests re-enter at I
in order once their condition clears. A wait for a transaction clears in the
cycle after that transaction closes.

The replay queue has four slots for each slice. A new request issues only
while its slice has more free slots than it has new requests in L and X, and
a replayed request keeps its slot until it is decided. A GetS or GetM issues
only while at least two transaction entries are free beyond those that the
operations in L and X may still take.

A recall takes two transaction entries. The new line is allocated and granted
at once, and the victim line is blocked by its own recall transaction until
every holder has acknowledged. The recall transaction closes in the cycle
after its last acknowledgment. A victim must have no open transaction; if all
four ways of the set are held by transactions, the request waits in its
replay slot. A decision writes the entry's final state, and the
acknowledgments only close the transaction.

4.4 Transitions
---------------

Commands are taken one at a time, in order, from the top's command queue.
A transition:

1. starts only when no open transaction lies in its range;
2. sends Range to all four slices, and goes on serving requests from slices
   that have not yet acknowledged (they are earlier misses that the slices
   are waiting for);
3. once all four RangeAcks are in and no transaction in the range is open,
   walks its own 512 sets through the pipeline and drops every entry in the
   range;
4. releases the range, which lets the replayed requests in, and returns the
   command's tag on done.

A transition starts only after every transaction that was open when its
command was accepted has closed, and any in-range transaction opened since.
The walker issues a set only into an empty L, X and write buffer, and takes
priority after waiting 8 cycles, so an idle directory walks a set in about
3 cycles and a transition takes about 1,550 cycles after its acknowledgments.

5 Links
=======

Each slice has one 72-bit link each way to the directory. Each link carries
two message classes with separate 4-entry receive buffers and credits, so
that responses can never be blocked behind requests. The directory consumes
response-class flits in the cycle after they reach its receive buffer, and
request-class flits no earlier than that, so a request sent after a response
on one link is never decided before that response.

Link registers sit at both partition boundaries with no logic between them
and the pins. The top routes each link in one cycle with no register.

The invalidation round trip is planned as follows.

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

The grant pick is registered, so the round trip takes 6 cycles, which is the
limit. No register may therefore be added on either link crossing. A grant or
snoop whose link had no credit is left out of the next pick and offered again
after it, so other grants and snoops can go in between.

6 Throughput
============

The figures below are printed by the top testbench and defined as follows.

==============================  ==============================================
Figure                          Definition
==============================  ==============================================
lookups_per_kcycle              lookups accepted per 1,000 cycles on one
                                slice while its L2 offers a read every cycle,
                                all reads hit and the pending table is full
inval_round_trip_cycles         cycles that invalidating one clean line held
                                only by slice 0 adds to slice 3's GetM
lookups_mixed_per_kcycle        lookups accepted per 1,000 cycles on one
                                slice with one miss in eight and fills
                                returning
dir_requests_per_kcycle         directory requests served per 1,000 cycles
                                with all slices missing and the requests'
                                bank groups alternating
==============================  ==============================================

7 Physical design
=================

7.1 Floorplans
--------------

Every level is floorplanned by the project's own scripts in flow/, which find
macros and ports by query. The outlines are given below.

===========  ==================  ==================  ==========================
Level        Die (um)            Core (um)           Macros
===========  ==================  ==================  ==========================
cmc_slice    95.418 x 151.47     93.258 x 149.31     two columns at the west
                                                     (mirrored) and east edges,
                                                     tag SRAMs at the north
cmc_dir      120.15 x 120.15     117.99 x 117.99     one row of four
                                                     back-to-back pairs along
                                                     the south edge, group 0
                                                     west and group 1 east
cmc_top      427.248 x 305.1     die less 0.54 um    slices along the north
                                                     edge 11.72 um apart,
                                                     directory below slices 1
                                                     and 2, sensor at 30% and
                                                     20%
===========  ==================  ==================  ==========================

Utilization is the routed level's standard cells, without fill, decap and tap
cells, and its SRAMs, over the core's area. It must lie within one point of
the level's figure (52% for the slice, 54% for the directory), and
scripts/report_layout.tcl holds the routed partitions to it. Each partition's
core is sized on its routed area, with 1.08 um from the core to the die on
every side. The slice's run 12 held 7,381 um2 and the directory's run 11
7,644 um2, of which about 210 and 280 um2 were hold buffers on scan-shift
paths that the ordering of section 7.3 removes. The cores are therefore sized
between the area before and after that change.

=========  ==============  ===========  ==============  ===============  ==========
Level      Routed area     Core area    Utilization     Utilization      Die area
           (run 12 / 11)   (um2)        before          after (about)    (um2)
=========  ==============  ===========  ==============  ===============  ==========
cmc_slice  7,381 um2       13,924.2     53.0%           51.5%            14,453.0
cmc_dir    7,644 um2       13,921.6     54.9%           52.9%            14,436.0
=========  ==============  ===========  ==============  ===============  ==========

The core's width is a whole number of sites (0.054 um) and its height a whole
number of rows (0.27 um). The measured utilization of each new outline is in
runs/.

The slice's L2 pins lie on the north edge between the two SRAM columns. Pins
above an SRAM would have to leave through the 4 um channel above it, where
their input hold buffers would crowd. Link and scan pins are on the south edge. The
directory's link pins face their slices (s0 west, s1 and s2 north, s3 east)
and its command pins face the command queue on the south edge.

The directory's SRAMs stand in a row 5.4 um above the core's south edge.
Each pair's west SRAM faces west and its mirrored east SRAM faces east, so
that every pin faces a lane of logic (9 um at the core's edges, 10.6 um
between pairs). The plan's two columns of back-to-back pairs were 86 um tall
and left 15 um above and below each for all east-west wiring, and the first
global route stopped there with 319 overflows (runs/dir_route.rst, run 6).
Above the row the logic is crossed freely, and the side link pins start
54 um above the die's south edge, clear of the row.

scripts/check_floorplan.tcl holds each placed level and its flow settings to
the targets in flow/NAME/floorplan_targets.tcl. For the partitions these are
the outline, the placed utilization, the SRAMs' count, columns and facing, the
pin sides, the keep-outs, the routing and supply layers and the scan chains.
For the top they are the pin sides and halves that section 2 of the interface
document gives, the blocks' orientation, the sensor's centre at 30% and 20% of
the die within 0.2 um, found from the die's size, its 5 um cell-free keep-out,
the routing layers, the top's own four chains, and the partitions' twenty
chains, each of which must pass through one block. CI checks the slice and the
directory, and make signoff every level, with planted faults in the slice and
the top that the check must catch.

7.2 Budgets
-----------

A port budget is the delay outside a level, counted from one reference
arrival for each clock, mode and corner. The reference is the register
nearest the mean arrival of the port's clock at the registers that the level
itself holds, as at_mean_arrival chooses it on the level's own database with
its own parasitics. Macros are not counted, which are the SRAMs in a
partition and the partitions and the sensor at the top. Before the clock tree
is built the budgets count from the clock's edge. The references are given
below.

=========  ====================================  ==========================  ======================
Level      Ports                                 Level's own run             Flat run
=========  ====================================  ==========================  ======================
cmc_top    ``l2_``, ``xbar_``, ``fe_``, resets,  clk registers of the top    the register of the
           test and scan (clk)                                               top's own run
cmc_top    ``axi_``, ``irq`` (reg_clk)           reg_clk registers of the    the register of the
                                                 top                         top's own run
cmc_slice  every port (clk)                      the slice's registers       none, internal nets
cmc_dir    every port (clk)                      the directory's registers   none, internal nets
=========  ====================================  ==========================  ======================

The ``l2_`` ports of the top are registered inside the slices, but their
budgets count from the top's registers like the rest. The top's tree aligns
the slices' registers with its own (section 7.3), and the slices' ``l2_``
budgets carry the skew that remains. On the whole assembly at_mean_arrival
would average over every register, which gave 554.2 ps at SS on run 11 where
the top's own run had 489.8 ps. The flat run is therefore given the register
of the top's own run (section 7.5).

The top's budgets are the specification's. The partitions' budgets follow
from them as given below.

=============  ===========  ================================================
Ports          Outside      Derivation
=============  ===========  ================================================
slice ``l2_``  475 ps       the top's 445 ps and 30 ps of top wire, plus
                            25 ps on outputs for the top's clock skew, and
                            on inputs 25 ps and 35 ps of the top's clock
                            spread (535 ps)
link           70%          30% of the period inside each partition and 40%
                            (444 ps) for the top's wire
dir cmd, done  50%          registered in the top at both ends
dir rst_n      70%          driven by the top's synchroniser; the directory
                            registers it at its boundary
slice rst_n    60%          driven by the top's synchroniser; the slice clears
                            its L2 port registers from it through two gates,
                            so it keeps 40% (444 ps) inside
scan, shift    40%          as the top's ports in shift and capture
=============  ===========  ================================================

The minimum input delay is 0, except on the slice's ``l2_`` inputs, where it is
-46 ps: the same clock skew and 21 ps of the top's clock spread. The 25 ps
is what the top's tree may leave between a slice's registers and its own,
early or late (section 7.3). The spread comes from the flat run: an ``l2_``
input is launched by a port delay from the top's reference register, which
gets no reconvergence credit for the tree that it shares with the slice's
registers, so the 5% early and late derates count over the top's part of
the tree, which the slice's own run does not hold. On the routed top of run
sd_2 that part was 339 ps at SS (the top's mean of 579.5 ps less the
slice's 240.8 ps), which gives 34 ps, taken as 35 ps on the maximum. The
21 ps on the minimum is that figure scaled to FF by the ratio of the top's
insertion at FF and SS in release 1.0.1 (0.63), an estimate that the flat
run checks.

7.3 Clock trees
---------------

Each partition's tree is built with its clock wires estimated on M5, which
is where the router puts the trunks. The SRAM clock pins are taken off the
net before the tree is built and are then connected to the nearest leaf that
clocks registers, so that the SRAMs are clocked with the registers instead
of on an earlier macro tree. Once the tree is built, each scan chain is
ordered again by the leaf that clocks its flops (flow/common/scan_reorder.tcl),
keeping its flops and ports. Shift paths then run between flops of one leaf,
with almost no skew between them, and only one step in each leaf crosses to
another. Before that, most chain steps crossed leaves, and their skew made
scan shift the largest cause of hold buffers. Clock gates stay on their own tree, which
leads the registers by the gate and its branch.

Hold is repaired with the kit's HB4xp67 delay cell, about 36 ps at FF,
which the platform's dont-use list would bar, and with BUFx2 where setup
can't take a delay cell (flow/common/hold_repair.tcl). Each level repairs
to a margin that covers the least move of hold slack from the tree stage
to sign-off measured on release 1.0.1: 12 ps in the slice (least move
-11.8 ps) and 8 ps in the top (-7.9 ps). The directory keeps 15 ps against
a least move of -17.2 ps, since a miss there would need the post-route ECO.
Flat timing read the assembly's worst hold on the directory's own worst
endpoint, so no further margin is kept for it (runs/hold_recovery.rst).

The top's post-route ECO (flow/cmc_top/eco_route.tcl) times the routed top
in functional mode with its extracted parasitics. On a path that misses
setup it swaps logic cells to their SLVT twins, removes a hold buffer where
the hold slack through it, less its delay, keeps the margin, and turns a
delay cell into BUFx2 where the hold slack with the BUFx2 in its place
keeps it. A net over its slew limit with more than 32 loads is split by
location into groups of at most 32, each behind a BUFx12f; other failing
nets are split halfway or left to repair_design. Registers keep their
masters.

The top's tree clocks each partition early by that partition's own insertion
delay, the mean late arrival at its registers, which its Liberty views give
in a comment, so that the partitions' registers align with the top's within
25 ps at every corner (review case C6). The branch to the partitions is
legalised before it is timed, since its long wires cross the directory.
Delay stages ahead of the top's tree bring its mean past the latest
partition, and each partition's pin is then delayed onto an aim at SS: 10 ps
before the top's mean for a slice, whose wire-borne branch moves it later
against the top at FF, and 4 ps after it for the directory (integration
datasheet section 7.2). The top's own clk registers are
clocked through four branches. Each branch is a root buffer at the centre of
its group, behind which the tree builder builds a subtree of its own, and the
main tree carries only the branch roots and the clock gates. The branches
are given below.

===========  ========================================  ==========
Branch       Registers                                 Clock pins
===========  ========================================  ==========
xbar_stage1  west crossbar stage                       544
xbar_stage2  east crossbar stage                       544
queues       ungated registers of the command and      30
             done queues
core         every other clk register (clock and       9
             reset unit)
===========  ========================================  ==========

Each branch root and each gate of the main tree is then hung on the main
tree, behind delay buffers where no net comes late enough, so that its
registers meet one common latency, that of the branch whose registers come
last as built, less its offset. Every pin is hung twice, the second time
once the long wires have their repeaters. The crossbar stages are clocked
apart: stage 1 30 ps (at SS) ahead of the common latency, for its hold on
the ``xbar_in_`` pins, and stage 2 30 ps behind it, so that the mean stays in
place. Both stay inside the port-register window. The delay stages ahead of
the top's tree do not move the two branches alike, so once they are in
place the stages' separation is measured at their registers and stage 2 is
delayed by BUFx12f cells onto the designed 60 ps, before the partitions are
aligned to the top's mean. The early-leaf step measures a stage 1 leaf from
the mean less that offset. The top's clock report checks that the stages
stand at least 7% of the mean insertion apart. The queues' branch and the queues' gates stand later than
that latency by half the mean insertion of those gates, at most 13.9 ps (a
quarter of the port-register limit), so that the enables from fe_cmd_valid
and the data from fe_cmd_data lose the same share of their budget. The top's
registers as a whole are then delayed at the root to meet the partitions'.
reg_clk is generated on its gate's output and hangs on the same tree, with
its own gates raised in the reg_clk tree until their registers meet the
mean.

Each command-queue entry, and the head register, is clocked by three gates
of one enable, 19 registers each. The tree stage takes out the subtree that
the tree builder puts below each of them and sizes the gate to ICGx5, which
then drives its registers itself. One gate of 57 registers had led them by
119 to 127 ps at SS through its two buffer levels, and a fence for each
entry's registers shortened that by at most 5 ps (runs/hold_recovery.rst).
The tree builder's dummy loads on the removed subtrees are removed with
them, and the final stage also removes any cell with no signal connection
before the final database is written.

7.4 Power
---------

The partitions route and power on M1 to M5 and bring their supplies out on
M5 straps. The top powers on M8 and M9 and reaches the partitions', the
sensor's and its own M5 straps by stacked vias. Static drop is shared out as
1.0% of the supply inside each partition and 2.0% in the top, which also
bounds the sensor's pins.

7.5 Flat timing
---------------

Flat timing (``make flat-sta``) times the top with its four slices and its
directory from their netlists and parasitics, one OpenSTA session for each
mode and corner. It reads the routed views (6_final netlist and SPEF) of
every level once they all exist. Until then it reads each level's placed
database with estimated parasitics and ideal clocks, and says that the
figures are a fallback and not for sign-off. Only the top's SDC is read, so
the partitions' ports are internal nets and are timed as paths.

Every session is run in each mode (func, shift and capture) at each corner,
and each checks setup and hold. Setup binds at SS and hold at SS, TT and FF.

Before each session the top's own database (6_final with its SPEF, or
3_place with estimated parasitics) is read in OpenROAD with the partitions'
views of that corner, and the register that at_mean_arrival chooses for each
clock is recorded with its arrival. The flat session passes that register to
the top's SDC as the reference of the clock's port delays, reads the
references back from the constraints as the timer holds them, and measures
the arrival there. An arrival is the midpoint of the early and late rising
arrival at the register's clock pin.

OpenSTA passes no clock edge through the ICG's CLK to GCLK fall arc while
its when condition stands and test_mode holds SE high, so reg_clk would lose
the part of clk's tree ahead of its gate in shift and capture. Both sessions
therefore read the sequential libraries from copies without that condition,
as sign-off does for ASAP7.

The flat session fails on any of the items below.

================================  ==================================================
Item                              Pass
================================  ==================================================
partitions                        4 slices and 1 directory linked
annotated_INSTANCE_pct            every loaded net of the top and of each partition
                                  annotated
reference_register_CLOCK          the port delays count from exactly the register of
                                  the top's own run
reference_CLOCK_ps                the flat arrival there within 1 ps of the top's own
setup_wns, setup_tns, hold_wns    at least 0 ps
================================  ==================================================

Each item's name ends in the mode and corner. The mean over every register
of the assembly is printed beside the reference for comparison and is not
used.
