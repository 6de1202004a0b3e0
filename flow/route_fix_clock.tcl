# Register clock pins over sign-off's slew limit at the typical corner on
# the router's repaired database (flow/route_fix.tcl runs it): their pins,
# as the database names them, one a line, go to ROUTE_FIX_OVER.

source flow/settings.tcl
source flow/eco_hold.tcl
source flow/clock_slew.tcl
read_db $::env(ROUTE_FIX_OUT)
read_typical_timing $::env(ROUTE_FIX_OUT) $stage_dir/route_fix_typical.spef
set over [clock_pin_slews $clock_slew_limit]
set channel [open $::env(ROUTE_FIX_OVER) w]
foreach entry $over {
  lassign $entry slew name net
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::info FLW 209 [format "%.1f ps at %s (net %s)" $slew $name $net]
}
close $channel
set worst [lindex [clock_pin_slews 0.0] 0]
utl::info FLW 214 [format "worst register clock pin slew at the typical corner after the repair: %.1f ps at %s; %d over %.0f ps" \
  [lindex $worst 0] [lindex $worst 1] [llength $over] $clock_slew_limit]
