.. ===========================================================================
.. design_review.rst: review findings and what covers them
.. ===========================================================================

==============================
Himalia-CMC design review
==============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) and are described in tb/README.rst. Every
bench run named here is a run of the sign-off bench, which passed on the RTL
and on every level's netlists in the release 1.0.1 sign-off runs
(runs/release_1.0.1.rst).

1.1 First review of the plan
----------------------------

The findings below were fixed in the plan before the RTL was written.

====  ========  ==============================  ==============================  ==============================
No.   Severity  Failing case                    Fix                             Covered by
====  ========  ==============================  ==============================  ==============================
R1    high      Two GetS to one line one cycle  The set and line match against  Directory pipeline model;
                apart: the second decides in L  X is computed in I and X        bench ``test=hazards``
                before the first's update       bypasses into L
                leaves X, so a sharer bit is
                lost and a later GetM leaves a
                stale copy
R2    high      A transition, Inv or recall     Grants are acknowledged after   Message model; bench
                meets a line whose fill is      the fill is installed, and the  ``test=transitions``
                still in flight; the fill then  directory sends no snoop and
                installs an untracked copy      starts no transition on a line
                                                with an open transaction
R3    high      Two writes to one line at       Stage A compares set and line   Bench ``test=hazards``;
                edges 0 and 1 lose the first    with T, D and queued writes,    mutants on the hazard logic
                tile; two misses to one cold    forwards or holds; writes are
                line allocate two ways; a fill  formed from the newest word;
                and an Inv interleave one tag   one-line write-merge buffer
                word
R4    high      Updates drained only into the   Group is set parity; the        ``FIGURE
                idle bank group: a one-group    buffer merges, drains into      dir_requests_per_kcycle``;
                stride ran at 1 request in 2    every idle bank and into every  bench ``test=hazards``
                cycles; a cold directory put    bank in a stall; allocation     (one-group stride, at least
                every entry in way 0            round robin. One-group traffic  4 in 5)
                                                stays at 4 in 5 at worst
R5    medium    Memory reads shared the         Memory reads go on the          ``FIGURE
                response channel, capping       writeback channel               lookups_mixed_per_kcycle``
                lookups near 890 per 1,000
                cycles at one miss in eight
R6    high      A miss with the pending table   Two-entry retry buffer, ready   Bench ``test=backpressure``
                full holds T, so no fill or     low while occupied, fills and
                snoop enters and a recall       snoops keep priority at A
                waiting on the slice stops
                every slice
R7    high      A core reset stopped reg_clk    The reg_clk toggle is reset     Bench ``test=resets``
                while the AXI4-Lite master ran  only while both resets are
                on, losing or repeating a       asserted
                transfer and shifting its
                phase
R8    high      Directory SRAM columns on the   SRAMs in two inner columns of   Directory placement run; CI
                east and west edges left 18 um  back-to-back pairs; cmd and     floorplan check (``make
                for 220 east pins               done on the south edge          check-floorplan-dir``: pin
                                                                                sides, macro orientation)
R9    medium    done ran from the directory     Two-entry done queue in the     Top sign-off and flat timing,
                straight to the ``fe_`` pins    top                             release 1.0.1
                                                                                (runs/release_1.0.1.rst)
                with 0.5 ps of top wire
R10   medium    The sensor's FF Liberty gave    Every corner's Liberty gives    Top hold at FF in every mode
                200 ps as the earliest output   0 ps earliest and 200 ps
                change, hiding hold misses      latest
====  ========  ==============================  ==============================  ==============================

1.2 Second review of the plan
-----------------------------

The cases below were worked through the plan after the first review. Each
held for the plan as written and is answered by the specification as it now
stands.

====  ========  ==============================  ==============================  ==============================
No.   Severity  Failing case                    Fix                             Covered by
====  ========  ==============================  ==============================  ==============================
C1    high      A write misses, GetM is         A transition drains: each       Bench ``test=transitions``
                granted at once and the memory  slice holds new in-range
                read is outstanding when a      lookups and completes earlier
                flush starts. Range marked the  in-range misses before its
                entry and the fill dropped the  walk; an Inv never meets a
                write before fe_done. Two       granted entry, since the
                slices' GetM on a shared line   transaction stays open until
                lost a write the same way       GrantAck
C2    high      A Flush for an old ownership    GrantAck keeps the transaction  Message model; bench
                waited for a fill whose GetM    open, so snoops never overtake  ``test=races``
                waited in the replay queue      grants; a slice answers a
                behind that Flush               Flush at once for an ungranted
                                                entry
C3    high      A late PutM cleared the         Lookups to a line in the        Message model; bench
                ownership that the same slice   eviction buffer wait until its  ``test=races``
                had just regained, so two       Put is sent; the replay queue
                slices owned the line           keeps each slice's requests
                                                for one line in order
C4    high      A read after a transition       No entry is ever marked, since  Bench ``test=transitions``
                joined a marked fill of the     a transition starts only when
                old use and returned stale      no transaction in its range is
                data                            open and grants stay open
                                                until installed
C5    high      A core reset left tags and      The slices and the directory    Bench ``test=reset_l2``
                directory entries valid and     clear their SRAMs before ready
                old fills in flight             or credits rise; the L2 side
                                                cancels outstanding reads and
                                                writebacks on the same reset
C6    high      The slice's ``l2_`` budgets     The top's tree clocks each      Slice and top timing; flat
                omitted the top's clock delay   slice early by the slice's own  timing; top clock report
                to the slice, failing setup by  insertion, so that its          (every partition within
                50 ps and hold on about 204     registers align with the        25 ps at SS, TT and FF)
                inputs                          top's within 25 ps. That 25 ps
                                                is added to the slice's
                                                ``l2_`` output delay and both
                                                ways to its ``l2_`` inputs,
                                                which also carry the spread
                                                of the derates over the top's
                                                part of the tree (35 ps at
                                                SS, 21 ps at FF)
====  ========  ==============================  ==============================  ==============================

1.3 Found by the testbench
--------------------------

The cases below were found by the top testbench on the RTL and fixed there.

====  ========  ==============================  ==============================  ==============================
No.   Severity  Failing case                    Fix                             Covered by
====  ========  ==============================  ==============================  ==============================
T1    high      A memory read waited for a      A victim is tracked by its      Bench ``test=protocol``
                writeback buffer reserved for   fill's pending entry; line      (deadlock at cycle 110784
                its victim. With all four       data uses two buffers that      before the fix),
                buffers holding PutS and no     free once the flits are         ``test=workload``
                request credit, the slice's     accepted, so every granted
                granted misses never read       miss reads at once
                memory and the directory's
                table filled
T2    high      A queued response with the old  A snoop enters only after       Bench ``test=backpressure``
                line left the slice after its   every response already
                InvAck, after another slice's   produced has been transferred
                write had retired
T3    high      After a shared victim's PutS,   The victim's line is removed    Bench ``test=coherence
                the fill's entry stayed a       from the chain when the Put     +seed=8``, one of the runs of
                chain tail for the victim's     leaves                          ``make test`` and of the
                line, so a later lookup joined                                  sign-off bench
                it and never sent GetS
T4    high      The Range message's flush bit   Flit bit 6 is the documented    Bench ``test=transitions``,
                was sent in bit 60 and read     flush field                     ``test=axi``
                from bit 6, so every flush
                acted as an invalidate
T5    high      A done transferred in the last  The done queue holds the event  Bench ``test=resets``
                clk edge before a core reset    until a reg_clk edge samples    (core reset in each cycle
                took effect was counted in      it, whatever the core reset     around a done); ``make
                TRANS_DONE, but its event was                                   bench-bad-done_event_cleared``
                cleared by the core reset                                       fails on the old code
                before a reg_clk edge sampled
                it, so IRQ_STATUS[1] stayed
                clear
====  ========  ==============================  ==============================  ==============================
