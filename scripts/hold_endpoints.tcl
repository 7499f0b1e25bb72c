# ============================================================================
# hold_endpoints.tcl: hold slack of every endpoint, one line each
# ============================================================================
# Sourced at the end of a timing session with the design, parasitics and
# constraints loaded. Writes "pin slack_ps" for each timing endpoint to
# HOLD_ENDPOINTS_OUT. An endpoint without a hold check is written as "none".

set out [open $::env(HOLD_ENDPOINTS_OUT) w]
set written 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    set value none
  } else {
    set value [format %.2f $slack]
  }
  puts $out "[get_full_name $pin] $value"
  incr written
}
close $out
if {$written == 0} {
  puts "FAIL hold_endpoints: no endpoint found"
  exit 1
}
puts "hold_endpoints: $written endpoints written to $::env(HOLD_ENDPOINTS_OUT)"
