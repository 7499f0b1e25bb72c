.. ===========================================================================
.. handoff_run14.rst: hand-off views of run 14 and their checksums, written by scripts/handoff_record.sh
.. ===========================================================================

==============================
Hand-off views, run 14
==============================

``make handoff-folder`` collected the views below into build/handoff after
each level's views and plain SDCs were written from its final database
(``make slice-views dir-views top-views`` and ``make handoff-sdc``). Each
view carries the SHA-256 of the database it was written from, and the
folder check compared those with the level's 6_final.odb. The three SPEF
names of a level are one extraction. This page is written from
build/handoff (manifest.sha256, sources.sha256 and the file sizes) by::

    scripts/handoff_record.sh 14 > runs/handoff_run14.rst

The folder was built from commit 58dc76770614. The databases it was written from:

::

    2cef946f1cdfda15f00dd159e0e18620ccc8d33a896f333b55a46a027e6f3cb4  build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.odb
    7992df7e038faaf4c6d00a93d62cabc45b43d2de8299662b62b7c78cfc0ea970  build/flow/cmc_slice/results/asap7/cmc_slice/base/6_final.gds
    64704851c5c1f58c0343ad49eacff6f59d044c63cdd917949d559b07106c13e4  build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.odb
    a8cfae2f02f4f08d1d260e49fa791d998b7c7d12adb7f3c0d9963673289057ef  build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.gds
    47e50744960cf97751999819fbbc41d8b316ef93467d488bf260d84a0a1fb9b8  build/flow/cmc_top/results/asap7/cmc_top/base/6_final.odb
    23128a28d23c6f610238427682bf92981538386a3d01760cf4344f6095808629  build/flow/cmc_top/results/asap7/cmc_top/base/6_final.gds

The views are given below (SHA-256, first 16 digits).

================================  ===========  ================
File                                    Bytes  SHA-256
================================  ===========  ================
cmc_dir.gds                          53869596  a8cfae2f02f4f08d
cmc_dir.lef                            110014  23b82102d0ad5ea5
cmc_dir.v                             3772734  21919f79596fbf71
cmc_dir_fast.lib                       480212  376ca667dea5d649
cmc_dir_fast.spef                    69010064  14a6ea7f303f74ff
cmc_dir_func_fast.sdc                  270588  d95aa227fc8f7d53
cmc_dir_func_slow.sdc                  270885  2d16402359bcc553
cmc_dir_func_typical.sdc               270588  066112cbf5594d08
cmc_dir_shift_fast.sdc                 271264  91b0afd3df54465d
cmc_dir_shift_slow.sdc                 271264  96e5f580d91fba13
cmc_dir_shift_typical.sdc              271264  fc4d017c4edf6d90
cmc_dir_slow.lib                       481519  3f31fb5da2855168
cmc_dir_slow.spef                    69010064  14a6ea7f303f74ff
cmc_dir_typical.lib                    480683  5be7890cc6b27270
cmc_dir_typical.spef                 69010064  14a6ea7f303f74ff
cmc_slice.gds                        39190798  7992df7e038faaf4
cmc_slice.lef                          103967  8f5ffe7db581e70a
cmc_slice.v                           3050824  4061a4519eacf856
cmc_slice_fast.lib                     531239  1730a60ae1c9a489
cmc_slice_fast.spef                  46823445  a8446eb8d98fa930
cmc_slice_func_fast.sdc                250521  3597646901dd439e
cmc_slice_func_slow.sdc                250596  2c76cb5d172ed31b
cmc_slice_func_typical.sdc             250596  91d9a2123ea7068b
cmc_slice_shift_fast.sdc               251161  93df4667a69928e7
cmc_slice_shift_slow.sdc               251161  53ce5ce820b6c834
cmc_slice_shift_typical.sdc            251161  4bf11255081b10c1
cmc_slice_slow.lib                     532576  ae1e0a3553a9b150
cmc_slice_slow.spef                  46823445  a8446eb8d98fa930
cmc_slice_typical.lib                  531655  9dbe2c8832d3d325
cmc_slice_typical.spef               46823445  a8446eb8d98fa930
cmc_top.gds                         139659400  c1b800a0b2764fdc
cmc_top.lef                            537955  d1c7e5eba5b02e03
cmc_top.v                             1621013  d7faafcf35676bcd
cmc_top_capture_fast.sdc              1302660  cd5361a73659719e
cmc_top_capture_slow.sdc              1302660  bd12527f5f9244cc
cmc_top_capture_typical.sdc           1302660  1f377dd300a8b5a6
cmc_top_fast.lib                      2618637  eaac309d4e7c0f1c
cmc_top_fast.spef                    25745213  a4229f808444d36a
cmc_top_func_fast.sdc                 1299657  11eb4a30fdb8e88f
cmc_top_func_slow.sdc                 1299717  9a67086c981cec71
cmc_top_func_typical.sdc              1298528  d8f67ca12a997c5a
cmc_top_shift_fast.sdc                1302658  de789a6c4515491c
cmc_top_shift_slow.sdc                1302658  14cd5da58480ff09
cmc_top_shift_typical.sdc             1302658  fc4abad1bdf9baf6
cmc_top_slow.lib                      2625081  e712a5ccbfc69435
cmc_top_slow.spef                    25745213  a4229f808444d36a
cmc_top_typical.lib                   2620546  7dc4d59ecc846508
cmc_top_typical.spef                 25745213  a4229f808444d36a
commit.txt                                 13  834bcb6610de3a5e
sources.sha256                            752  7322577f18870bd5
thermal_sensor.lef                       3737  7c3ec09c6979cee6
thermal_sensor.sv                        1276  35da7b3ab2e33351
thermal_sensor_ff.lib                    9085  2796517efaa528ce
thermal_sensor_ss.lib                    9117  19cc64ebd9784c83
thermal_sensor_tt.lib                    9096  b2bd246bca2572a4
================================  ===========  ================

This is not a release. The folder has not been rebuilt from a clean clone,
so no rebuild has been compared with these checksums.
