.. ===========================================================================
.. runs.rst: table of the implementation runs
.. ===========================================================================

==============================
Himalia-CMC runs
==============================

1 Run table
===========

Each row is one flow run at 900 MHz with the corners slow (SS) and fast (FF).
Placement figures use estimated parasitics and ideal clocks, and rest on the
SRAMs' typical-only views with a 10% derate, so they are estimates. Hold is
the worst hold slack at FF before the clock tree unless the stage says
otherwise. Overflow and DRC are given only once global and detailed routing
have run. Area is the placed standard-cell area without fill and taps, and
utilisation counts macros as in doc/spec.rst.

The runs are listed below, newest last.

====  =========  ==========  =========  ==========  ========  ========  ===  ===============  ======================
Run   Level      Stage       WNS SS     TNS SS      Hold FF   Overflow  DRC  Area            Record
====  =========  ==========  =========  ==========  ========  ========  ===  ===============  ======================
1     cmc_slice  placed      +61 ps     0           -50 ps    -         -    4,052 um2, 49%   trial_placement.rst
1     cmc_slice  CTS trial   -9 ps      -0.09 ns    -27 ps    -         -    -                trial_placement.rst
1     cmc_dir    placed      -467 ps    -473 ns     -0.4 ps   -         -    4,615 um2, 51%   trial_placement.rst
1     cmc_top    placed      +133 ps    0           +0.9 ps   -         -    1,513 um2        trial_placement.rst
2     cmc_slice  placed      +45 ps     0           -79 ps    -         -    3,214 um2, 49%   sizing.rst
====  =========  ==========  =========  ==========  ========  ========  ===  ===============  ======================

The slice and directory rows come from ``make slice-place dir-place`` with
the flow of commit 068074b, on the RTL in the working tree while commits
b9c3e3c to 899ea04 were made (the RTL changed during the runs, so the cell
counts moved by a few hundred between them). The top row comes from a
placement on those partitions' abstracts (written from their 3_place
databases) with the top flow of commit 781e88a and a scan stitcher that took
the port offset, which the committed stitcher of commit 25d3aa1 now does.

Run 2 is the slice at 16 pending entries on the 92.34 x 147.96 um core,
placed by .ci/run (``make slice-ci``) in a fresh clone of commit 61d0455: 23,659
standard cells, 4,016 flops in four chains of 1,004, and the floorplan and
scan check passed all 14 of its items. Its WNS and hold are the flow's own
placement metrics (worst over the loaded corners), not a sign-off figure.
