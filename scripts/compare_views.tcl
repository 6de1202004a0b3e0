# Port timing of the ispr views against the routed block, one corner and mode a session

# sta takes its thread count from the command line
if {[info commands set_thread_count] eq ""} { proc set_thread_count {count} {} }
source flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The block side (COMPARE_SIDE=block) runs in openroad on the final database
# and writes its figures. The view side runs in sta on a one-instance parent
# of the Liberty view, takes the same figures and compares them.
set side [env_or COMPARE_SIDE block]
set corner [string tolower [env_or COMPARE_CORNER ss]]
set mode [env_or COMPARE_MODE func]
set database [env_or VIEWS_DB build/flow/results/asap7/ispr/$variant/6_final.odb]
set parasitics [env_or VIEWS_SPEF build/flow/results/asap7/ispr/$variant/6_final.spef]
set view_dir [env_or VIEWS_DIR $stage_dir/views]
set model [env_or COMPARE_LIB $view_dir/ispr_$corner.lib]
set early_model [env_or COMPARE_EARLY_LIB $view_dir/ispr_${corner}_early.lib]
set limits [env_or COMPARE_LIMITS signoff/ispr.limits.toml]
set tolerance [env_or COMPARE_TOLERANCE 10.0]
# The mode's SDC is read through the views' wrapper, without input drivers
# and with the input slews of the views' corner, as the views were written.
set sdc constraints/ispr_views.sdc
set views_mode $mode
set views_corner $corner
set name "$mode $corner"
set work_dir $view_dir/compare
set figures_file $work_dir/block_${mode}_$corner.txt
set parent_file $work_dir/ispr_parent.v
file mkdir $work_dir
if {$side ni {block view}} { fail "$name: COMPARE_SIDE is $side, not block or view" }
if {$corner ni {ss tt ff}} { fail "$name: COMPARE_CORNER is $corner, not ss, tt or ff" }
foreach file [list $sdc $limits] {
  if {![file exists $file]} { fail "$name: no $file" }
}

# port settings of the limit file
# For each key the first [[timing.port]] entry that names the port and the
# mode binds, as in sign-off.
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)
for entry in limits.get("timing", {}).get("port", []):
    modes = ",".join(entry.get("modes", ["*"]))
    print(entry["name"], modes, entry.get("driver", "-"), entry.get("load_ff", "-"))
}
if {[catch {exec python3 -c $reader $limits} port_entries]} { fail "$name: $limits can't be read: $port_entries" }
set port_entries [split $port_entries \n]
if {![llength $port_entries]} { fail "$name: $limits has no \[\[timing.port\]\] entry" }

proc port_setting {port key} {
  global port_entries mode
  set column [dict get {driver 2 load 3} $key]
  foreach entry $port_entries {
    lassign $entry pattern modes
    set value [lindex $entry $column]
    if {$value eq "-" || ![string match $pattern $port]} continue
    if {$modes ne "*" && $mode ni [split $modes ,]} continue
    return $value
  }
  return ""
}

# libraries of the corner
# The SRAMs have only their typical view, which serves all three corners.
if {$side eq "block"} {
  source $platform_dir/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  if {![file exists $lib]} { fail "$name: no library $lib" }
  read_liberty $lib
}

# design
if {$side eq "block"} {
  if {![file exists $database]} { fail "$name: no $database" }
  read_db $database

  # The view side instantiates the view in a parent with the block's ports.
  set bus_bits {}
  set directions {}
  set scalars {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
      dict set directions $base $direction
      dict lappend bus_bits $base $bit
    } else {
      lappend scalars [list [$bterm getName] $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $bus_bits {
    lappend declarations "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    lappend connections ".$base\($base\)"
  }
  foreach scalar $scalars {
    lassign $scalar port direction
    lappend declarations "  $direction $port;"
    lappend connections ".$port\($port\)"
  }
  set ports [concat [dict keys $bus_bits] [lmap scalar $scalars {lindex $scalar 0}]]
  set channel [open $parent_file.new w]
  puts $channel "module ispr_parent ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  ispr u_ispr ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  file rename -force $parent_file.new $parent_file
} else {
  foreach file [list $model $early_model $parent_file $figures_file] {
    if {![file exists $file]} { fail "$name: no $file" }
  }
  read_liberty $model
  read_liberty -min $early_model
  read_verilog $parent_file
  link_design ispr_parent
}

# constraints
# The SDC is read with clock_tree_built left unset, so that its port delays
# name a clock and no reference pin: OpenSTA can't replace or unset a delay
# that has one.
if {[info commands utl::teeStringBegin] ne ""} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
} else {
  sta::redirect_string_begin
  read_sdc $sdc
  set log [sta::redirect_string_end]
  puts -nonewline $log
}
if {[regexp -line {^(\[WARNING STA-|Warning( \d+)?: ).*$} $log first]} { fail "$name: $sdc: $first" }

# Both sides keep the SDC's derates, which reach the block's cells and the
# view's delay arcs alike, while its check arcs carry them inside. The
# clock uncertainty and the exceptions of the port paths are the parent's
# business. A reset that the SDC bounds without clock latency is compared
# without the capturing tree, as its view was written.
set_clock_uncertainty 0 [all_clocks]
set bounded_resets {}
if {$side eq "block"} {
  foreach port {rst_n aresetn} {
    foreach end [find_timing_paths -rise_from [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 1] {
      if {[sta::Pin_is_top_level_port [$end pin]]} continue
      if {[$end is_path_delay] && $port ni $bounded_resets} { lappend bounded_resets $port }
    }
  }
}
unset_path_exceptions -from [all_inputs]

# Inputs at the slews that the view was written for, on clocks too, and
# outputs at the loads of the limit file.
set slews_file $view_dir/ispr_${corner}_${mode}_inputs.sdc
if {![file exists $slews_file]} { fail "$name: no $slews_file" }
source $slews_file
set unset_ports {}
set loads {}
foreach port [all_outputs] {
  set load [port_setting [get_full_name $port] load]
  if {$load eq ""} { lappend unset_ports [get_full_name $port]; continue }
  dict lappend loads $load $port
}
if {[llength $unset_ports]} { fail "$name: $limits gives no load in $mode mode for [join [lrange $unset_ports 0 4] {, }]" }
dict for {load ports} $loads {
  set_load $load $ports
}

# Clocks are propagated ahead of a placement estimate, which otherwise
# leaves the ideal clock nets without wire. The parasitics go in after the
# loads, which they would otherwise keep from before.
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  } elseif {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    fail "$name: no parasitics $parasitics"
  }
}

set clocks [lmap clock [all_clocks] {sta::get_name $clock}]
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} { lappend data_inputs $port }
}
set ps 1e12

# clock to output
# Each output takes its arrivals from the registers alone, so every input
# delay goes first. Both sides count from the clock edge at the port.
foreach clock $clocks {
  unset_input_delay -clock $clock $data_inputs
}
set measured {}
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set pin_name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        if {$clock ni $clocks} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * $ps}]
        set key [list $pin_name $clock [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] cell_$rf $min_max]
        if {![dict exists $measured $key] || ($min_max eq "max" ? $time > [dict get $measured $key] : $time < [dict get $measured $key])} {
          dict set measured $key $time
        }
      }
      $paths finish
    }
  }
}

# setup and hold of every input
# A check's figure is the data delay from the external arrival, less the
# capture clock latency, plus the check's own margin (or the reverse, for
# hold), taken over every check that the pin reaches, as the views are
# built.
set_input_delay 0 -clock clk $data_inputs
set combinational {}
foreach port $data_inputs {
  set pin_name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      if {[sta::Pin_is_top_level_port [$end pin]]} {
        dict set combinational [list $pin_name [get_full_name [$end pin]]] 1
        continue
      }
      if {[$end target_clk] eq "NULL"} continue
      set clock [sta::get_name [$end target_clk]]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      set data [$end data_arrival_time]
      set latency [$end target_clk_delay]
      if {$pin_name in $bounded_resets && [$end min_max] eq "max"} { set latency 0.0 }
      if {[$end min_max] eq "max"} {
        set key [list $pin_name $clock setup_$edge ${rf}_constraint check]
        set value [expr {($data - $latency + [$end margin]) * $ps}]
      } else {
        set key [list $pin_name $clock hold_$edge ${rf}_constraint check]
        set value [expr {($latency - $data + [$end margin]) * $ps}]
      }
      if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
        dict set measured $key $value
      }
    }
  }
}

# pin to pin, the resets into the port handshakes
foreach pair [dict keys $combinational] {
  lassign $pair from to
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set end [lindex [find_timing_paths -from [get_ports $from] -${rf}_to [get_ports $to] -path_delay $min_max] 0]
      if {$end eq ""} continue
      dict set measured [list $to $from combinational cell_$rf $min_max] [expr {[$end data_arrival_time] * $ps}]
    }
  }
}
if {![dict size $measured]} { fail "$name: no port figure found on the $side side" }

if {$side eq "block"} {
  set channel [open $figures_file.new w]
  puts $channel "# $database and $parasitics, $mode mode at $corner (ps)"
  dict for {key value} $measured {
    puts $channel [concat $key [format %.3f $value]]
  }
  close $channel
  file rename -force $figures_file.new $figures_file
  puts "$name: [dict size $measured] port figures of $database written to $figures_file"
  exit
}

# comparison
set block {}
set channel [open $figures_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
    close $channel
    fail "$name: $figures_file has a line that this script can't read: $line"
  }
  dict set block [lrange $line 0 4] [lindex $line 5]
}
close $channel

set rows {}
set faults {}
set worst 0.0
set worst_row ""
set format "%-22s %-6s %-14s %-16s %-5s %9s %9s %7s"
dict for {key value} $block {
  lassign $key pin related type table kind
  if {![dict exists $measured $key]} {
    lappend faults "$pin $type $table $kind of $related is timed in the block but not through the view"
    continue
  }
  set view_value [dict get $measured $key]
  set difference [expr {$value - $view_value}]
  set row [format $format $pin $related $type $table $kind [format %.1f $view_value] [format %.1f $value] [format %.1f $difference]]
  lappend rows $row
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_row $row
  }
  if {abs($difference) > $tolerance} { lappend faults $row }
}
dict for {key value} $measured {
  if {![dict exists $block $key]} {
    lassign $key pin related type table kind
    lappend faults "$pin $type $table $kind of $related is timed through the view but has no path in the block"
  }
}

set header [format $format pin clock arc table kind view block diff]
set report $view_dir/compare_${mode}_$corner.txt
set channel [open $report w]
puts $channel "$model and $early_model against $database, $mode mode at $corner (ps)"
puts $channel $header
puts $channel [join [lsort $rows] \n]
close $channel

puts "$name: [llength $rows] port figures of $model and $early_model against $database, tolerance $tolerance ps"
puts "$name: worst difference [format %.1f $worst] ps"
if {$worst_row ne ""} { puts "  $header\n  $worst_row" }
if {[llength $faults]} {
  puts "FAIL $name: [llength $faults] figures off by more than $tolerance ps or missing (all in $report)"
  puts "  $header"
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  exit 1
}
puts "PASS $name"
