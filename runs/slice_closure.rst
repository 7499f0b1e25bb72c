.. ===========================================================================
.. slice_closure.rst: slice slew closure and scan reorder fix, run 14
.. ===========================================================================

==============================
Slice closure, run 14
==============================

1 Slew at the new outline
=========================

The slice of run 13 was routed clean at its new outline, but 36 pins stayed
over the 0.32 ns slew limit at SS, and its post-route ECO could not be
routed again (runs/partition_rebuild.rst, section 3). 33 of the pins are
loads of net ``_06698_``, an INVx4 that drives 55 pins spread over 60 um.

The flow's repair after global routing judges slew on the global routes'
estimated parasitics. On the run-13 database of that stage (5_1_grt), an
OpenSTA session with ``estimate_parasitics -global_routing`` found no pin
over the limit, and read the worst load of ``_06698_`` at 306.5 ps. The
extracted parasitics of the routed slice read the same pin at 371.9 ps,
21% more. The repair therefore never saw the net::

    _31609_/A1 ^ 245.20:306.54 v 241.40:291.57        (global route estimate)
    _31609_/A1                            320.00  371.86  -51.86 (VIOLATED)

The fix is a slew margin of 25% for the repair at global route only
(flow/cmc_slice/pre_grt.tcl, set as PRE_GLOBAL_ROUTE_TCL). The earlier
stages' repairs are unchanged. At global route the margin found 19 pins,
and the repair inserted 25 buffers on 15 nets and resized 8 cells. The top's route stage got the
same margin, since the routed top of run 11 came to its ECO with 126 slew
pins.

===========================  ==========================  ==========================
Item                         Run 13                      Run 14
===========================  ==========================  ==========================
Repair at global route       4 pins, 7 buffers           19 pins, 25 buffers
Slew pins at SS, routed      36                          0
Post-route ECO               stopped in routing          nothing to repair
Setup, func, SS              +22.9 ps                    +25.2 ps
Hold, func, FF               +7.0 ps                     +7.1 ps
Utilization (report_layout)  51.9%                       51.9%
Sign-off                     FAIL (electrical)           PASS
===========================  ==========================  ==========================

The ECO's first reading of the routed slice (5_4_eco.rpt) was::

    before   slow  setup WNS     25.2 ps, TNS       0.0 ps, hold    35.3 ps
    before   fast  setup WNS    180.1 ps, TNS       0.0 ps, hold     7.1 ps
    before   slew violations 0, capacitance violations 0
    cells added 0

The ECO therefore changed nothing and no router pass ran. Why the router
stops in an ECO session of the slice (DRT-1231, then stuck clock-to-rail
spacing markers) is still not known, and a later ECO that has to add cells
to the slice may meet it again.

2 Scan chains broken by a repeated clock-tree stage
===================================================

The first run 14 build changed only the route stage, but the clock-tree
stage ran again as well, because the new Routing section of config.mk moved
a blank line into the Clock section that the stage's checksum reads. Its
sign-off then failed one item of structure::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_in[2]

flow/common/scan_reorder.tcl took the order of each chain from the flow's
scan_chains.txt and rewrote that file. Run a second time on the same
placement, it read the order that its first run had written, while the
database still held the stitch. It took the wrong flop as the head of
chain 2, so the real head lost its only load, and the scan-input buffer was
removed as unloaded. The clock-tree database already had ``scan_in[2]``
unconnected, while the placed one had it on ``scan_in_buffer_2``.

The script now takes only the flop sets from the list and traces each
chain's order in the netlist, from the scan input or each flop's QN through
buffers to the next flop's SI (commit 8027143). It warns when the
list and the netlist disagree (FLW-922) and stops when a chain cannot be
traced (FLW-921). It was tried three ways:

=====================================  ===========================================
Input                                  Result
=====================================  ===========================================
Directory 4_cts with its own list      order equal to the list, list unchanged
Slice 3_place with run 13's list       FLW-922 on all four chains, then reordered;
                                       a second pass silent, every scan_in loaded
Slice 4_cts of the broken run          FLW-921 on chain 2 (0 of 1,034 traced)
=====================================  ===========================================

On a fresh placement the list and the netlist agree, so the script orders
exactly as before. The directory's clock-tree stage was therefore not run
again for this change. Its stored checksum was renewed by hand, the
scan_reorder.tcl line being the only one that differed, and this record is
the reason. The slice's clock-tree stage ran again with the fix
(FLW-922 on each chain, then 607 leaf crossings to 103 on chain 0), and
``make scan-shift-slice`` passes all four chains of 1,032 to 1,034 flops on
the final netlist.

3 Sign-off
==========

``signoff run signoff/cmc_slice.toml -j 6 --record`` (12 minutes) ended::

    SIGNOFF PASS cmc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures are given below.

==============================  ==========================
Item                            Slice run 14
==============================  ==========================
Die, core                       95.418 x 151.47 um, 93.258 x 149.31 um
Setup, func, SS / TT / FF       +25.2 / +133.4 / +179.0 ps
Hold, func, FF / TT / SS        +7.1 / +20.3 / +35.3 ps
Pins over the slew limit        0
Utilization (report_layout)     51.9%
Placed cells                    25,885
Cell area                       3,696.9 um2
Static IR drop                  0.36%
Power                           31.7 mW
Port-register skew              28.0 ps
DRC, LVS                        0, 7 of 7
Mutants, all / control          93.3% / 95.0%
Scan chains                     4 of 1,032 to 1,034
SLVT share (report_layout)      9.0%
Hold buffers by cause           scan 453, SRAM 138, port 1,413, functional 649
==============================  ==========================

The hold buffers are those of run 13, since the clock-tree stage gives the
same tree from the same placement.

4 Not checked
=============

The slice's ECO was not exercised with a change, so its routing problem is
still open. The directory was not rebuilt with the scan reorder fix (see
section 2).

5 Commands and times
====================

The main commands and their times are listed below.

=============================================================  ==================
Command                                                        Time
=============================================================  ==================
``make slice-views``, clock tree to views (4 threads)          62 min, 51 of routing
``signoff run signoff/cmc_slice.toml -j 6 --record``           12 min
``make scan-shift-slice`` (script alone)                       1 min
=============================================================  ==================
