.. ===========================================================================
.. slice_route.rst: first routing runs of the slice
.. ===========================================================================

==============================
Slice routing, runs 3 and 4
==============================

1 Run 3: global route overflow
==============================

Run 3 took the slice of commit 773cbf0 through the clock tree
(``make slice-route FLOW_THREADS=4``), with the macro clock pins hung on the
register tree and the clock wires estimated on M5. Global routing stopped::

    M2              268360         81991           30.55%             4 /  0 / 172
    M3              365773        159831           43.70%             0 /  3 / 282
    M4              278499         58568           21.03%             4 /  1 / 64
    M5              269059         42520           15.80%             0 /  2 / 41
    Total          1181691        342910           29.02%             8 /  6 / 559
    [ERROR GRT-0116] Global routing finished with congestion.

Use was only 29%, but every overflow lay between x = 70 and 95 um and above
y = 120 um, over and beside the east tag SRAM. The nets there were chains of
hold buffers on the L2 inputs (``hold7745``, ``hold6163`` on
``l2_fill_data[36]`` and its neighbours). Of the 5,027 hold buffers that the
tree's repair had inserted, 1,994 stood within 10 um of the north edge. The
L2 pins spanned 8 to 86.5 um, so a quarter of them stood above an SRAM with
only the 4.3 um channel above it to leave by, and each L2 input needed 50 to
60 ps of delay at FF, since its minimum input delay was -50 ps (the top's
insertion, review C6).

2 Fixes
=======

- The L2 pins lie between the two SRAM columns (18.8 to 75.7 um), so no pin
  and none of its hold buffers stands above an SRAM (flow/cmc_slice/pins.tcl).
- The top's tree aligns the slice's registers with its own (doc/spec.rst,
  section 7.3), so the ``l2_`` budgets carry a 25 ps allowance in place of the
  top's insertion of 80, 60 and 50 ps (constraints/cmc_slice.sdc).
- Hold is repaired with a 10 ps margin in place of 15.

3 Run 4: routed
===============

Run 4 took the slice of commit 35b4a23 (overlapped fills) with those fixes
through detailed routing. Its post-CTS hook then still chose the nearest
tree net for each SRAM clock pin, which put u_data2 and u_tag1 on leaves of
the clock-gate tree; commit 9619769 restricts the choice to leaves that clock
registers. Figures:

=========================================  =================  =================
Item                                       Run 3              Run 4
=========================================  =================  =================
Hold buffers after the tree                5,027              2,171
Hold buffers at global route               -                  254
Global route overflow                      559                0
Global route setup / hold (flow)           -                  +3.2 / +9.0 ps
Detailed route violations                  -                  0 (6 iterations)
Detailed route time, 4 threads             -                  65 min
Routed setup at SS (RCX, func)             -                  +90.4 ps, TNS 0
Routed hold at SS / FF (RCX, func)         -                  -16.9 / -43.5 ps
=========================================  =================  =================

The routed figures come from an OpenSTA session on 5_route.odb with the
kit's RCX rules, one corner a session, the project's SDC in func mode and
propagated clocks. They are not sign-off figures. The worst hold paths end
at u_data3's write data::

    u_data3.u_ram/wd_in[56] (fakeram_256x64)  202.62  159.16  -43.47 (VIOLATED)

The launching register's clock arrives at 110.3 ps at FF and the SRAM's at
144.6 ps, and the SRAM wants 50 ps of hold, so the path needs about 92 ps
against the 49 ps that it has. The flow repaired it against estimated
parasitics, which put less delay on the routed wire from the leaf buffer to
the SRAM's clock pin. Setup gained about 87 ps from global to detailed
route with extracted parasitics.

4 Open
======

- A post-route hold repair on the routed database, as a scripted ECO stage.
- The SRAM clock pins could hang one buffer earlier than the registers'
  leaves, which would lower the 50 ps of SRAM hold that every SRAM input now
  takes from hold buffers, at the cost of setup into the SRAMs, which has
  about 90 ps to spare. Not tried.
- Detailed routing took 65 minutes at 4 threads.
