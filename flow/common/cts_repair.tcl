# ============================================================================
# cts_repair.tcl: the tree stage's timing repair, in a process of its own
# ============================================================================
# Run by a level's -cts target (ORFS "run") when the level sets
# CTS_REPAIR_SEPARATE, on the tree stage's 4_1_cts.odb, which post_cts.tcl
# left unrepaired. It repeats what post_cts.tcl does after the port budgets
# are read against the built tree, on a database read fresh from its file,
# and writes the repaired database as 4_cts.odb, which routing reads.
# Repaired in the tree stage's own process, the top came out in one of two
# database orders from one build to the next; repaired here, heap padding
# and the address-space layout did not move it (runs/top_repeat.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Free slots in a fixed order
# ----------------------------------------------------------------------------
# The database keeps the slots of freed instances, pins and nets in a list,
# in the order in which they were freed, and a new object takes the head of
# that list. The tree stage freed them in an order that followed memory
# addresses, so the same cells would get other ids here from one build to
# the next. Dummy instances and nets take every free slot, and are freed
# again in the order of their ids, which leaves lists that depend only on
# which slots were free.
proc max_id {objects} {
  set top -1
  foreach object $objects {
    set top [expr {max($top, [$object getId])}]
  }
  return $top
}

proc lsort_by_id {objects} {
  set keyed {}
  foreach object $objects {
    lappend keyed [list [$object getId] $object]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc canonical_free_slots {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_REPAIR_DUMMY_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 997 "cts_repair: no master $::env(CTS_REPAIR_DUMMY_CELL) for the dummy cells"
  }
  set inst_top  [max_id [$block getInsts]]
  set iterm_top [max_id [$block getITerms]]
  set net_top   [max_id [$block getNets]]
  set dummies {}
  set count 0
  while 1 {
    set inst [odb::dbInst_create $block $master cts_repair_slot_$count]
    incr count
    lappend dummies $inst
    if {[$inst getId] > $inst_top && [lindex [lsort -integer [lmap iterm [$inst getITerms] {$iterm getId}]] 0] > $iterm_top} {
      break
    }
  }
  set nets {}
  while 1 {
    set net [odb::dbNet_create $block cts_repair_slot_net_[llength $nets]]
    lappend nets $net
    if {[$net getId] > $net_top} {
      break
    }
  }
  foreach inst [lsort_by_id $dummies] {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort_by_id $nets] {
    odb::dbNet_destroy $net
  }
  utl::info FLW 998 "cts_repair: [expr {[llength $dummies] - 1}] free instance slots and [expr {[llength $nets] - 1}] free net slots put in id order"
}
canonical_free_slots

# The clock wires' estimate of the tree stage (pre_cts.tcl), where the
# level sets one
if {[info exists ::env(CTS_REPAIR_CLOCK_LAYER)]} {
  set_wire_rc -clock -layer $::env(CTS_REPAIR_CLOCK_LAYER)
}

# The SDC picks the register at the tree's mean arrival as the reference of
# the port budgets (at_mean_arrival), so the wires are estimated before it
# is read, as they were in the tree stage's process. Read without them, it
# took other budgets, and the repair and the routed top's hold repair came
# out different (1,965 hold buffers at global route became 252).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
utl::info FLW 996 "cts_repair: 4_1_cts.odb repaired into 4_cts.odb"
