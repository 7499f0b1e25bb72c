# ============================================================================
# post_cts.tcl: leaf and SRAM clock buffers, then the common hook
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Far registers of a leaf on a sibling buffer
# The write buffer's gated trees drove registers up to 35 um from their leaf
# buffer, and the routed wire gave them 90 to 121 ps of clock slew at TT
# (run 7). Registers farther than reach from their leaf driver are moved, by
# quadrant, onto a new buffer at their centre, driven from the net above the
# leaf so that it switches with the leaf driver.
set reach [expr {round(20.0 * $dbu)}]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf_driver [$driver getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y

  set groups [dict create]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || !([string match DFF* $master] || [string match SDF* $master])} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    dict lappend groups [expr {$x > $driver_x}][expr {$y > $driver_y}] $iterm
  }

  dict for {quadrant sinks} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_far_$added]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_far_$added]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
}
utl::info FLW 981 "post_cts: $added sibling buffers for registers beyond 20 um of their leaf"

# SRAM clock pins behind buffers of their own
# Hung straight on a register leaf, up to three SRAM clock pins (25 fF each)
# and 40 um of wire loaded one leaf, and its registers' clock slew reached
# 129 ps at TT (run 7). Each SRAM now gets a buffer in the lane at its clock
# pin, and the common hook hangs that buffer's input on the leaf instead.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
# Clear of the 2.16 um row halo (MACRO_ROWS_HALO_X, unset at this stage)
set gap    [expr {round(2.7 * $dbu)}]

set buffered {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$macro getBBox]

  # West of a west-facing SRAM, east of a mirrored one
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }

  set buffer [odb::dbInst_create $block $master sram_clkbuf_[llength $buffered]]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clk_[llength $buffered]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  utl::info FLW 980 "post_cts: $inst_name/$pin_name behind [$buffer getName]"
  lappend buffered [list [$buffer getName] A $net_name]
}
set ::macro_clock_pins $buffered
detailed_placement

source [file join [file dirname $::env(POST_CTS_TCL)] .. common post_cts.tcl]
