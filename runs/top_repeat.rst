.. ===========================================================================
.. top_repeat.rst: why two clean builds of the top differed, and the fix
.. ===========================================================================

==============================
Top builds that repeat
==============================

1 What differed
===============

Two builds of one commit gave two different tops. Run 14 and a later clean
build of commit 613c65a gave the top's clock arc ``min_clock_tree_path``
cell_fall at FF as 271.35 ps, with setup +24.4 ps at SS and hold +11.2 ps
at FF. The release 1.0 build, whose views were committed in 95a6bc5, gave
131.81 ps, with +26.1 and +12.2 ps. Signoff's ``rebuilt`` check therefore
failed on the three Liberty files of whichever build did not match the
committed views.

The two builds of the top that are still on disk were compared stage by
stage: run 14's, which is the working build, and release 1.0's clean build.
Their partition views were compared first.

* **Partition views.** The slice's and the directory's LEF and Liberty
  files were equal once the Liberty date line was taken out, and their GDS
  was equal once the GDS dates were taken out (scripts/release_record.py's
  content digest). So the top's stages read the same partition views in
  both builds. The top's post-CTS hook reads each partition's insertion
  delay from its slow Liberty (``block_insertion``), and it logged the same
  figures in both builds: branch registers at 326.8 ps, top registers at
  355.4 ps against partition registers at 503.9 ps, and 6 delay stages
  ahead of the top's tree.
  In the release 1.0 build, the slice's views were written at 00:04 and
  the directory's at 01:21, and the top's synthesis started at 01:23, so
  every stage of the top read the views in their final state. The way in
  which that build's targets were reached (a stopped ``make signoff``,
  then ``make handoff``) therefore left the top's inputs as a single
  ``make`` would have.
* **Thread counts.** Every stage ran with 12 threads (ORD-0030) in both
  builds.
* **Placement.** 3_place.odb had the same SHA-256 in both builds.
* **Tree stage.** 4_cts.odb differed. scripts/odb_order_dump.tcl lists
  each instance and net in database order. Sorted, the two lists were
  equal: the same cells, masters, locations and connections. Unsorted,
  they differed in 8 lines. Repair buffers rebuffer10306 and rebuffer10307
  took the database slots that rebuffer10335 and rebuffer10336 took in the
  other build, and the reverse, and four nets moved with them.
* **Global route.** The logs were the same apart from run times, and so
  was route.guide. The database kept the same 8 swapped lines and nothing
  else.
* **Detailed route.** The two builds parted at track assignment: 6,477
  vertical and 11,449 horizontal wires in run 14, against 6,485 and 11,446
  in release 1.0. The first pass ended with 3,417 and 3,379 violations.
  The final wire length was 414,595 and 414,570 um. The ECO, the
  extraction, the netlist, the GDS and every view then differed.

The summary of release 1.0 put the difference down to run 14's tree log,
which lacked the scan reorder and the timing repair. That was a misreading.
The tree log in the working build was written by a later tree run of the
top that was stopped, and it had overwritten run 14's own log. Run 14's
4_cts.odb came from the full tree stage, as an unloaded rerun (run a
below) showed.

2 Reruns of the tree stage
==========================

Each rerun started from the placement of release 1.0's clean build, on its
partition views, at 12 threads, with ORFS's tree stage and the committed
hooks. Runs p1 to p4 and t1 to t3 also wrote the database at three points
of the post-CTS hook: after the tree, just before the timing repair, and
just after it. Each 4_cts.odb is named below by the first 16 digits of its
SHA-256. The run-14 database is 977b2b1299d10a3d, and the release 1.0
database is 16a510647f0b6cbb.

=====  ==============================================================  ================
Run    Conditions                                                      4_cts.odb
=====  ==============================================================  ================
a      synthesis to tree in one make, machine otherwise idle           977b2b1299d10a3d
b      as a, with 12 busy loops beside it                              16a510647f0b6cbb
p1-p3  tree stage only, three side by side, probes                     16a510647f0b6cbb
p4     tree stage only, alone, probes                                  16a510647f0b6cbb
s1-s3  as p1-p3 without probes, address-space randomisation off        16a510647f0b6cbb
s4     as s1, alone                                                    16a510647f0b6cbb
u1     as s4, with the checkout and work folder at a longer path       16a510647f0b6cbb
t1-t3  as s1 with probes, and the heap padded before the tree by       977b2b1299d10a3d
       2,000, 20,000 and 100,000 small Tcl objects
u2     as s4, with SKIP_BUFFER_REMOVAL=1                               a1df07d99403f38f
u3     as u2, with the heap padded by 2,000 objects                    a1df07d99403f38f
=====  ==============================================================  ================

These runs showed four things.

* **Not the machine's load.** Runs a and b differ, and so do run a and
  the unloaded p4.
* **The cause is where objects lie in memory.** With randomisation off
  (``setarch -R``), the database was the same in every run: side by side
  or alone (s1 to s4), and at another checkout path (u1). Padding the heap
  with small objects before the tree changed it to the other database
  (t1 to t3).
* **The order enters at the timing repair.** The probe databases of p1 to
  p4 and t1 to t3 were equal in database order after the tree and before
  the timing repair. After the repair they differed in the same 8 lines as
  above. The repair's log was the same line for line: 10 buffers removed,
  13 inserted, 64 resized, 2 cloned, 24 hold buffers. So the repair made
  the same changes, but it created and freed cells in an order that
  follows their addresses, and freed database slots are taken by the next
  cells created.
* **Buffer removal follows addresses.** With buffer removal skipped (u2,
  u3), padding no longer changed the database. Skipping it is no fix,
  though, because it changes the design: the tree stage's repair then
  inserted 1,470 hold buffers instead of 24.

Timing repair alone, run six times (three side by side, twice) on the
database written just before it, with randomisation on, gave one database
each time. So a repair that starts from a freshly read database did not
show the order. In the tree stage, the repair starts after the tree
builder and the post-CTS hook have created and freed cells.

3 The fix
=========

The flow now runs every OpenROAD step through
flow/common/openroad_fixed_layout.sh, as ORFS's OPENROAD_EXE. The wrapper
starts OpenROAD under ``setarch -R``, so that the process's memory layout
is the same in every run. This covers each level's flow targets, the
ECOs, the views and the reports' ORFS runs. The wrapper is part of every
stage's input checksum, so a build made without it is rebuilt.

Where the kernel refuses ``setarch -R``, the wrapper stops the step.
Only CI, whose flow runs end at placement and are compared with no other
build, sets FLOW_ALLOW_RANDOM_LAYOUT=1 to go on with a warning. The
refusal was seen: with a setarch that fails placed first on PATH, the
wrapper exits with status 2, and with the variable set it warns and
runs.

The slice's and the directory's tree stages were rerun through the wrapper
from run 14's placement, at 4 and 8 threads. Each gave its run-14 4_cts.odb
byte for byte (b246c68b6de78c57 and 8994d855c4e1f05e), so the wrapper
leaves their results as they were.

What remains:

* The result now follows the OpenROAD process's memory layout, which is
  fixed for one OpenROAD binary, one set of inputs and one environment.
  Anything that changes the allocations before the repair can still
  select the other order, as the padding did. This covers a new OpenROAD
  build, and possibly a much larger environment. Run u1 showed a longer
  checkout path not doing so; that is one test, not a proof. Section 4
  and release 1.0.1 show that whole builds repeat.
* OpenROAD's buffer removal is the step whose order follows addresses.
  No option of the flow removes that order without changing the design
  (u2).
* The project's own scripts that call ``openroad`` directly read
  databases and write reports or pictures (report_layout,
  report_hold_buffers, the pictures, the checks' bad cases), and they run
  without the wrapper. None of them writes a database that a later stage
  reads.

4 Two builds of the top
=======================

Two builds of the top, top_1 and top_2, were made from empty work folders
at commit e900e66, through the wrapper, on release 1.0's partition views,
with::

    make top-views TOP_WORK=TOP_n TOP_VIEWS=TOP_n_views HANDOFF_WORK=TOP_n_handoff \
      PARTITION_VIEWS=RELEASE_1.0_BUILD/views

They ran at 12 threads, niced, beside the release 1.0.1 build. A memory
guard stopped a build's processes (SIGSTOP) while it would have been a
third detailed router on the machine, and resumed them later. Both gave the
tree database 16a510647f0b6cbb, release 1.0's.

scripts/compare_builds.py compared top_1 with release 1.0's clean build
(its results folder and its views; the plain SDCs are written by ``make
handoff``, not by ``top-views``, and are compared in
runs/release_1.0.1.rst). The table below is its output.

::

    ======  ===================  ================  ================  =======
    Kind    File                 Build A           Build B           Result
    ======  ===================  ================  ================  =======
    result  3_place.odb          168455daa73f8d63  168455daa73f8d63  equal
    result  4_cts.odb            16a510647f0b6cbb  16a510647f0b6cbb  equal
    result  5_1_grt.odb          989eb65fd7b74f44  623fec84ea35ba06  DIFFERS
    result  5_2_route.odb        8803fa2937343769  8803fa2937343769  equal
    result  5_route.odb          b87560ec6b0e18ce  b87560ec6b0e18ce  equal
    result  6_final.odb          3ce3010928390961  3ce3010928390961  equal
    result  6_final.def          0817b3366333771c  0817b3366333771c  equal
    result  6_final.v            10f6e50487328bf9  10f6e50487328bf9  equal
    result  6_final.spef         6a3969cbcabe800b  6a3969cbcabe800b  equal
    result  6_final.gds          edefe088c23afaf4  edefe088c23afaf4  equal
    view    cmc_top.gds          6bc4e8830849231e  6bc4e8830849231e  equal
    view    cmc_top.lef          d1c7e5eba5b02e03  d1c7e5eba5b02e03  equal
    view    cmc_top.sdc          4286f8199a14fbd7  4286f8199a14fbd7  equal
    view    cmc_top.spef         6a3969cbcabe800b  6a3969cbcabe800b  equal
    view    cmc_top.v            10f6e50487328bf9  10f6e50487328bf9  equal
    view    cmc_top_fast.lib     080a89f4207aa76c  080a89f4207aa76c  equal
    view    cmc_top_slow.lib     dded9fd7d50d7134  dded9fd7d50d7134  equal
    view    cmc_top_typical.lib  4bf46ac4c4f249b5  4bf46ac4c4f249b5  equal
    view    source.sha256        5235cdd137698712  5235cdd137698712  equal
    ======  ===================  ================  ================  =======
    
    compare_builds: FAIL, 1 of 19 files differ or are missing: 5_1_grt.odb

Every database from the tree stage on, the final netlist, the SPEF, the
GDS and every view equals release 1.0's. Only 5_1_grt.odb differs: 48,488,802
bytes against 48,488,854. Its instances and nets stand under the same ids,
with the same connections (scripts/odb_order_dump.tcl), and detailed
routing made the same 5_2_route.odb from both. So global routing stores
something in the database that varies between runs, and detailed routing
does not read it. The committed top views (those of 95a6bc5) equal top_1's
LEF and Liberty.

top_2 ended at 15:04 and top_1 at 14:14. The table below compares them.

::

    ======  ===================  ================  ================  =======
    Kind    File                 Build A           Build B           Result
    ======  ===================  ================  ================  =======
    result  3_place.odb          168455daa73f8d63  168455daa73f8d63  equal
    result  4_cts.odb            16a510647f0b6cbb  16a510647f0b6cbb  equal
    result  5_1_grt.odb          989eb65fd7b74f44  ab3082f265d1caaa  DIFFERS
    result  5_2_route.odb        8803fa2937343769  8803fa2937343769  equal
    result  5_route.odb          b87560ec6b0e18ce  b87560ec6b0e18ce  equal
    result  6_final.odb          3ce3010928390961  3ce3010928390961  equal
    result  6_final.def          0817b3366333771c  0817b3366333771c  equal
    result  6_final.v            10f6e50487328bf9  10f6e50487328bf9  equal
    result  6_final.spef         6a3969cbcabe800b  6a3969cbcabe800b  equal
    result  6_final.gds          edefe088c23afaf4  edefe088c23afaf4  equal
    view    cmc_top.gds          6bc4e8830849231e  6bc4e8830849231e  equal
    view    cmc_top.lef          d1c7e5eba5b02e03  d1c7e5eba5b02e03  equal
    view    cmc_top.sdc          4286f8199a14fbd7  4286f8199a14fbd7  equal
    view    cmc_top.spef         6a3969cbcabe800b  6a3969cbcabe800b  equal
    view    cmc_top.v            10f6e50487328bf9  10f6e50487328bf9  equal
    view    cmc_top_fast.lib     080a89f4207aa76c  080a89f4207aa76c  equal
    view    cmc_top_slow.lib     dded9fd7d50d7134  dded9fd7d50d7134  equal
    view    cmc_top_typical.lib  4bf46ac4c4f249b5  4bf46ac4c4f249b5  equal
    view    source.sha256        5235cdd137698712  5235cdd137698712  equal
    ======  ===================  ================  ================  =======
    
    compare_builds: FAIL, 1 of 19 files differ or are missing: 5_1_grt.odb

The two builds are equal in 4_cts.odb, 6_final.odb and every view. Their
5_1_grt.odb differ again: a third copy, with the same instances, nets and
connections, and the same route guides in the same order per net. What
differs was not found. Detailed routing made the same database from all
three copies, so it does not reach the layout. It is left as a known
difference of the global-route stage, and compare_builds.py reports it.

So two builds through the wrapper, at one checkout path, came out equal to
each other and to release 1.0's clean build.

5 The wrapper is not enough
===========================

A fresh clone of commit e900e66 was then built in another folder by the
release commands, ``make -j4 signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``, starting at 11:41. The slice and the directory signed off
(``SIGNOFF PASS``, 30 checks each). The top's tree database came out as
run 14's, 977b2b1299d10a3d, although every OpenROAD process ran under
``setarch -R`` (personality 0x0040000 seen on the running router). Its
detailed routing then went run 14's way (6,477 vertical and 11,449
horizontal wires at track assignment). So the top would have failed
``rebuilt`` against the committed views, as in the earlier clean build. The
build was stopped at 15:41, in the top's detailed routing.

With the layout fixed, the memory layout still follows what the process is
given: the clone's paths and make's variables differ from the working
checkout's. Run u1 of section 2 had not shown it. The wrapper alone is
therefore no fix.

6 Repair in a process of its own
================================

Timing repair alone, on the database written just before it (section 2),
was run with the heap padded by 0, 2,000, 20,000 and 100,000 objects,
randomisation on. All four gave one database, byte for byte
(f7587277498c4908). So a repair that starts from a database read from its
file does not follow addresses. The tree stage was then split: ORFS's tree
stage runs the post-CTS hook without the repair and writes 4_1_cts.odb, and
flow/common/cts_repair.tcl repairs it in a process of its own (``make
top-cts``; CTS_REPAIR_SEPARATE in flow/cmc_top/config.mk).

=====  ===================================================  ================  ================
Run    Conditions                                           4_1_cts.odb       4_cts.odb
=====  ===================================================  ================  ================
v1     split, wrapper, working checkout                     9108a1924703ca44  1bd91d483a6ae941
v2     split, randomisation on, tree's heap padded by       5adbba1d69160022  0b23b42ac89f317c
       2,000 objects
v3     split, wrapper, the clone's checkout                 9108a1924703ca44  1bd91d483a6ae941
w1     v1's 4_1_cts.odb, repair, free slots in id order     9108a1924703ca44  cf66a062bbe4dd3d
w2     v2's 4_1_cts.odb, as w1, randomisation on            5adbba1d69160022  cf66a062bbe4dd3d
w3     v3's 4_1_cts.odb, as w1                              9108a1924703ca44  cf66a062bbe4dd3d
=====  ===================================================  ================  ================

The split alone left v2 apart. Its 4_1_cts.odb held the same instances
and nets under the same ids, and the same pins in the same order, as v1's.
The database file, though, keeps the list of free slots in the order in
which they were freed, and the next cell created takes the head of that
list. The first free instance slots read 21636, 21635, 21634, 19216, 19218,
21633, 21632 in v1's file and 21636, 21635, 21634, 21633, 21632, 19216,
19218 in v2's. cts_repair.tcl therefore first fills every free instance,
pin and net slot with dummy objects and frees them again in the order of
their ids (70 instance slots and 12 net slots here). The lists then depend
only on which slots are free. With that, all three tree databases were
repaired into one 4_cts.odb, byte for byte, w2 with randomisation on too.

Through ``make top-cts`` itself, from empty work folders on release 1.0's
partition views, the working checkout (split_1, at 12 threads beside other
runs) and the clone's checkout of section 5 (split_c2) both gave
4_1_cts.odb 9108a1924703ca44 and 4_cts.odb cf66a062bbe4dd3d, the database
of w1 to w3. The clone's checkout had given run 14's tree with the wrapper
alone.

The first version of cts_repair.tcl read the SDC before estimating the
wires. The SDC picks the register at the tree's mean arrival as the
reference of the port budgets (at_mean_arrival), so it took other budgets
than the tree stage's own process, whose wires had been estimated long
before. Its repair inserted 15 hold buffers where the tree stage's own
inserted 24. A whole top built with it (split_1) showed the effect at global
route: 252 hold buffers against release 1.0's 1,965, and 475 setup endpoints
to repair against 195. That build was stopped in its detailed route.
cts_repair.tcl now estimates the wires before it reads the SDC. The
databases v1 to v3, w1 to w3 and split_1's above come from the first
version; they show the order, not the new top.

With that, ``make top-cts`` from empty work folders at the working
checkout (fx_1) and at the clone's checkout (fx_2), side by side, both gave
4_cts.odb 6624323a23025a5b. Their tree databases (4_1_cts.odb
5adbba1d69160022 in both) carried the other free list this time, which the
repair puts in order. The repair's log equals the tree stage's own repair
in release 1.0's build line for line: 239 setup endpoints, 10 buffers
removed, 13 inserted, 64 cells resized, 2 cloned, 1,236 hold endpoints and
24 hold buffers. fx_1's 4_cts.odb holds the same cells, masters, locations
and connections as release 1.0's, sorted, but 76 of its lines stand under
other ids than release 1.0's, and 77 than run 14's. So the new flow builds a
third top from the same tree. It has to be routed, closed and signed off,
and its views committed, before a release can rest on it. fx_1 was taken
on towards routing at 17:03. Its global route's repair found 204 setup and
915 hold endpoints and inserted 1,957 hold buffers, against 195, 927 and
1,965 in release 1.0's build, so the budgets are the tree stage's again.
Its routing, closure and sign-off are given in section 7.

The wrapper stays, since it takes the randomisation out of every other
step. w2 shows that the repair repeats without it.

What remains:

* The partitions still repair in the tree stage's process. Their tree
  databases were equal in every build so far (runs 13 and 14, release 1.0's
  clean build, the clone of section 5, and the reruns of section 3). With
  their heap padded by 2,000 objects before the tree, through the wrapper,
  the slice's and the directory's tree stages again gave run 14's
  4_cts.odb byte for byte. The same mechanism could still reach them;
  splitting their repair would change their databases, and so their
  closure and sign-off.
* Before the repair, the tree builder and the post-CTS hook create and free
  cells in their own process. Their databases were equal in every run
  here, but that was observed, not shown to hold.
* Global routing writes a 5_1_grt.odb whose bytes vary (section 4), and
  routing did not carry it into the layout in any build.

7 The split-flow top
====================

fx_1's detailed route was stopped once, to leave memory to the release
1.0.1 clone, and was run again from its global route at 12 threads,
niced, with ``make top-views`` as in section 4. It routed in 31.7 minutes
(peak 20.1 GB) to 0 violations. The post-route ECO's lines are below.

::

    eco_route: before   slow  setup WNS     24.6 ps, TNS       0.0 ps, hold    22.0 ps
    eco_route: before   fast  setup WNS    244.4 ps, TNS       0.0 ps, hold     7.2 ps
    eco_route: before   slew violations 20
    eco_route: round 1: 0 hold buffers removed, 10 cells added (9 splits), 0 resized
    eco_route: round1   slow  setup WNS     24.0 ps, TNS       0.0 ps, hold    22.4 ps
    eco_route: round1   fast  setup WNS    243.8 ps, TNS       0.0 ps, hold     7.5 ps
    eco_route: round1   slew violations 0

fx_1's LEF equals release 1.0's, and its three Liberty files differ, so
they were committed in a4d759f. ``signoff run signoff/cmc_top.toml -j 6
--release`` then ran on fx_1 in a checkout at that commit, with the
partitions' signed-off builds of the clone of section 5 beside it. It
ended ``SIGNOFF PASS cmc_top: 31 passed; not applicable: frozen,
antenna, faults``, rebuilt included. The table below gives its main
figures against release 1.0's top.

============================  ================  ================
Figure (sign-off)             Release 1.0       fx_1
============================  ================  ================
Setup, func, SS               +26.1 ps          +28.3 ps
Hold, func, FF                +12.2 ps          +11.8 ps
Hold, func, TT                +22.1 ps          +23.2 ps
Port registers from the mean  22.3 ps           20.5 ps
Clock skew                    39.5 ps           34.5 ps
Placed cells                  15,833            15,825
Utilization                   57.92%            57.92%
Static IR                     1.335%            1.335%
Power                         171.83 mW         171.83 mW
Wire length                   414,509 um        414,420 um
DRC                           0                 0
============================  ================  ================

The release 1.0.1 clone (a fresh clone of commit 3b19f0a at another path,
built by ``make -j4 signoff SIGNOFF_FLAGS=--release``, runs/release_1.0.1.rst)
built its own partitions and then its top from an empty work folder. Its
tree stage wrote 4_1_cts.odb 9108a1924703ca44, with the other free list
than fx_1's 5adbba1d69160022, and the repair put both into 4_cts.odb
6624323a23025a5b. scripts/compare_builds.py compared fx_1 (build A) with
the clone's top (build B). The table below is its output.

::

    ======  ===================  ================  ================  =======
    Kind    File                 Build A           Build B           Result
    ======  ===================  ================  ================  =======
    result  3_place.odb          168455daa73f8d63  168455daa73f8d63  equal
    result  4_cts.odb            6624323a23025a5b  6624323a23025a5b  equal
    result  5_1_grt.odb          f132a6625d9e88db  01bd7c724c5689fe  DIFFERS
    result  5_2_route.odb        58a6650e377b1e90  58a6650e377b1e90  equal
    result  5_route.odb          51fd2086f702f065  51fd2086f702f065  equal
    result  6_final.odb          9b54edffe350900c  9b54edffe350900c  equal
    result  6_final.def          9d62e682aad41b5e  9d62e682aad41b5e  equal
    result  6_final.v            f8eac80eb2a5a47d  f8eac80eb2a5a47d  equal
    result  6_final.spef         6472fd6f96f71210  6472fd6f96f71210  equal
    result  6_final.gds          077f266ba4942fc3  077f266ba4942fc3  equal
    view    cmc_top.gds          b98ed92796bb112c  b98ed92796bb112c  equal
    view    cmc_top.lef          d1c7e5eba5b02e03  d1c7e5eba5b02e03  equal
    view    cmc_top.sdc          4286f8199a14fbd7  4286f8199a14fbd7  equal
    view    cmc_top.spef         6472fd6f96f71210  6472fd6f96f71210  equal
    view    cmc_top.v            f8eac80eb2a5a47d  f8eac80eb2a5a47d  equal
    view    cmc_top_fast.lib     6178fe1b3b36797f  6178fe1b3b36797f  equal
    view    cmc_top_slow.lib     c22f2cfe7f816d76  c22f2cfe7f816d76  equal
    view    cmc_top_typical.lib  649d04d267bab93f  649d04d267bab93f  equal
    view    source.sha256        e58162694603dc22  e58162694603dc22  equal
    ======  ===================  ================  ================  =======
    
    compare_builds: FAIL, 1 of 19 files differ or are missing: 5_1_grt.odb

Every database from the tree stage on, apart from 5_1_grt.odb as in
section 4, the netlist, the SPEF, the GDS and every view are equal. So the
committed views of a4d759f are the clone's views too. The clone's
directory equals release 1.0's clean build in every file above, and its
slice in the final DEF, netlist, SPEF, GDS, LEF and Liberty, while the
slice's 5_1_grt.odb, 5_2_route.odb and 6_final.odb differ in bytes. Their
partition views, which the top reads, are therefore equal, and fx_1 (on
release 1.0's partition views) and the clone's top were built on the same
views.
