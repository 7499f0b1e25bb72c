# ============================================================================
# odb_order_dump.tcl: a database's instances and nets in database order
# ============================================================================
# Usage: DUMP_DB=FILE.odb DUMP_OUT=FILE.txt openroad -no_init -no_splash -exit scripts/odb_order_dump.tcl
#
# One line per instance (name, master, location, orientation, status) and
# one per net (name and its sorted pins), in the order of their database
# ids. Two dumps that are equal once sorted hold the same design; if they
# differ unsorted, the same objects stand under other ids, which is the
# order in which detailed routing visits them (runs/top_repeat.rst).
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DUMP_DB)
set block [[$db getChip] getBlock]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
  set loc [$inst getLocation]
  puts $out "I [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "<[$bterm getName]>"
  }
  puts $out "N [$net getName] [lsort $pins]"
}
close $out
