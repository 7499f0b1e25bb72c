.. ===========================================================================
.. sizing.rst: choice of PENDING_ENTRIES from the first synthesis
.. ===========================================================================

==============================
Sizing of the slice
==============================

The slice's pending table is the one size that the specification leaves
open (PENDING_ENTRIES, 16 to 48), to be set so that a slice comes nearest the
planned 22,000 cells. The counts below are the flow's synthesis (ORFS
synthesis with flow/cmc_slice/config.mk, ASAP7 WC corner, before scan, taps
and repair), which is the netlist that the sign-off size check reads.

The slice RTL of commit 899ea04 gave the following counts.

===============  =======  =============  =======================================
PENDING_ENTRIES  Cells    Cell area      Source
===============  =======  =============  =======================================
16               22,496   6,330 um2      ORFS synthesis in build/sizing/p16
20               23,931   6,526 um2      ORFS synthesis in build/sizing/p20
32               28,653   7,011 um2      ORFS synthesis of run 1
===============  =======  =============  =======================================

Each entry costs about 360 cells, and even the smallest legal table is above
the estimate, so PENDING_ENTRIES is set to 16. The slice then has about
3,980 flops, which makes four scan chains of about 995 flops, inside the limit
of 1,200; at 32 entries the chains were 1,239 flops. The 22,000-cell estimate
was low because the two link endpoints alone take about 3,500 cells.

With 16 entries the slice placed on the core of run 1 (98.28 x 157.41 um) at
43.3% utilisation (3,167 um2 of cells and 3,531 um2 of SRAM), below the
floorplan check's window of 44 to 56%, in the CI flow of commit b7af681.
The core is therefore 92.34 x 147.96 um (1.602:1), which places the same
cells at about 49% and leaves room for the tree and repair buffers on the way
to 52%.
