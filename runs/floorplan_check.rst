.. ===========================================================================
.. floorplan_check.rst: floorplan and scan check on every level
.. ===========================================================================

==========================================
Floorplan and scan check on every level
==========================================

scripts/check_floorplan.tcl had run on the slice alone, in CI. It now also
runs on the directory in CI, after the top's early run has placed it, and on
all three levels in ``make signoff``. The top has a targets file of its own
(flow/cmc_top/floorplan_targets.tcl) and a bad case
(tests/cases/floorplan/bad_top.tcl), and the check gained the items that the
top needs: pin halves, block orientation, the sensor's centre as fractions
of the die, its cell-free keep-out and the partitions' pass-through chains.

The tree stage reorders the flops within each chain and rewrites the chain
file (flow/common/scan_reorder.tcl), so once a level had passed its tree
stage the old check failed the placed database against the new file on
every chain (9 failures on the slice and on the directory). The check now
traces each chain in the netlist from scan_out back to scan_in and holds the
trace to the file's flops as a set, which serves both files.

The checks were run with the environment that make gives them, on the
slice's and the directory's 3_place.odb of the build at commit 614d8d2 and
on a top placed from the committed partition views (its own work folder,
4 threads). Their last lines:

.. code-block:: text

    check_floorplan cmc_slice: 14 passed, 0 failed
    check_floorplan cmc_dir: 13 passed, 0 failed
    PASS macro_centre: u_sensor centre at 128.188, 60.920 um, target 128.174, 61.020 within 0.20 um
    PASS keepout_cells: no cell within 5.0 um of u_sensor
    PASS block_chains: 20 block chains from scan_in[0] to scan_in[19], each through one block
    check_floorplan cmc_top: 14 passed, 0 failed

The slice's bad case was caught on its three items and the top's on all
ten, among them:

.. code-block:: text

    FAIL macro_orient: u_slice0 is MX, target R0
    FAIL macro_centre: u_sensor centre at 131.188, 60.920 um, target 128.174, 61.020 within 0.20 um
    FAIL keepout_halo: u_sensor halo 2.000 2.000 2.000 2.000 um, target 5.0 um
    FAIL scan_chain_length: chain 21 has 447 flops, the file gives 448, limit 1200
    FAIL scan_chain_coverage: 1 scan flops are in no chain
    FAIL block_chains: scan_out[5] is driven by pin {u_slice1/scan_out[0]}, expected u_slice1/scan_out[1]

The directory's check through ``make check-floorplan-dir`` in CI and the
three checks in ``make signoff`` have not run through make yet, since the
partitions were still routing in that build.
