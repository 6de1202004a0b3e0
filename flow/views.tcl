# One hand-off view of the routed ispr block: VIEWS_VIEW is lef, ss, tt or ff, VIEWS_MODE func or shift

source flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set view [string tolower [env_or VIEWS_VIEW ss]]
set mode [env_or VIEWS_MODE func]
set database [env_or VIEWS_DB build/flow/results/asap7/ispr/$variant/6_final.odb]
set view_dir [env_or VIEWS_DIR $stage_dir/views]
set parasitics [env_or VIEWS_SPEF build/flow/results/asap7/ispr/$variant/6_final.spef]
file mkdir $view_dir
if {![file exists $database]} {
  utl::error FLW 120 "no database $database"
}
read_db $database

# abstract
# Every signal pin must come out on the layers that it has in the database,
# and the supplies on M8 alone, where the pair's M9 grid lands on them.
if {$view eq "lef"} {
  set lef $view_dir/ispr.lef
  write_abstract_lef -bloat_occupied_layers $lef.new

  set lef_layers {}
  set pin ""
  set channel [open $lef.new]
  while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set lef_layers $pin {}
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {LAYER (\S+)} $line -> layer]} {
      dict set lef_layers $pin [lsort -unique [concat [dict get $lef_layers $pin] $layer]]
    }
  }
  close $channel

  set faults {}
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { dict lappend supplies [$bterm getSigType] $name }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {[$bterm getSigType] in {POWER GROUND} && $layers ne [list $top_supply_layer]} {
      lappend faults "$name is on [join $layers {, }] in the database"
    }
    if {![dict exists $lef_layers $name]} {
      lappend faults "$name has no pin in the LEF"
    } elseif {[dict get $lef_layers $name] ne $layers} {
      lappend faults "$name is on [join [dict get $lef_layers $name] {, }] in the LEF and on [join $layers {, }] in the database"
    }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} { lappend faults "no [string tolower $type] pin in the database" }
  }
  if {[llength $faults]} {
    utl::error FLW 121 "$lef.new has [llength $faults] pin faults: [join [lrange $faults 0 9] {; }]"
  }
  file rename -force $lef.new $lef
  utl::info FLW 122 "$lef: [dict size $lef_layers] pins on their layers, [join [concat {*}[dict values $supplies]] { and }] on $top_supply_layer"
  exit
}

# timing model at one corner and mode
# Each model is written in a session with exactly one corner loaded, because
# with several, write_timing_model gives every model the slow corner's
# clock-to-output. The SRAMs have only their typical view, which serves all
# three corners.
if {$view ni {ss tt ff}} {
  utl::error FLW 124 "VIEWS_VIEW is $view, not lef, ss, tt or ff"
}
if {$mode ni $modes} {
  utl::error FLW 123 "VIEWS_MODE is $mode, not [join $modes { or }]"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [string map [list _SS_ _[string toupper $view]_] $slow_libs] {
  if {![file exists $lib]} { utl::error FLW 125 "no library $lib" }
  read_liberty $lib
}

# The SDC is read with clock_tree_built left unset, so that its port delays
# name a clock and no reference pin. The model takes every port delay out
# while it works, and OpenSTA can crash after a delay with a reference pin
# is deleted.
set views_mode $mode
set views_corner $view
utl::teeStringBegin
read_sdc constraints/ispr_views.sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-.*$} $log first]} {
  utl::error FLW 126 "constraints/ispr_views.sdc in $mode mode: $first"
}

# write_timing_model also takes the output loads out, but the parasitics
# keep the load that they were reduced with, so each clock-to-output table
# counted the SDC's 5 or 10 fF twice (14 ps on fout_data at SS). The loads
# therefore go to zero before the parasitics are read.
set_load 0 [all_outputs]

# Clocks are propagated ahead of a placement estimate, which otherwise
# leaves the ideal clock nets without wire.
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  utl::error FLW 127 "no parasitics $parasitics"
}

# feeder inputs from the neighbour
# In a row of blocks the feeder inputs are driven by the neighbour's feeder
# outputs across the shared edge, so each takes the slew that its partner
# output gives into the input's own load. The loads go back to zero and
# the parasitics are read again, since they keep the load that they were
# first reduced with. The scan inputs take a port buffer's slew, since the
# parent buffers each scan link beside the pin.
proc net_load {port} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $port]
  set report [sta::redirect_string_end]
  if {![regexp -line {^ Total capacitance: (?:[-.0-9]+-)?([.0-9]+)$} $report -> load]} {
    utl::error FLW 170 "no total capacitance in the net report of [get_full_name $port]"
  }
  return $load
}
set partners {}
foreach port [get_ports {fin_data[*] fin_valid fout_ready}] {
  set input [get_full_name $port]
  set output [string map {fin_data fout_data fin_valid fout_valid fout_ready fin_ready} $input]
  if {[get_ports -quiet $output] eq ""} { utl::error FLW 171 "no output $output beside input $input" }
  lappend partners $input $output
  set_load [net_load $port] [get_ports $output]
}
sta::worst_slack_cmd max
set neighbour_slews {}
foreach {input output} $partners {
  set pin [sta::get_port_pin [get_ports $output]]
  foreach rf {rise fall} {
    set slew [get_property $pin slew_max_$rf]
    if {![string is double -strict $slew] || $slew <= 0} {
      utl::error FLW 172 "$output has no $rf slew to give $input"
    }
    dict set neighbour_slews $input $rf $slew
  }
}
set_load 0 [all_outputs]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
dict for {input slews} $neighbour_slews {
  set_input_transition -rise [dict get $slews rise] [get_ports $input]
  set_input_transition -fall [dict get $slews fall] [get_ports $input]
}
set slowest [tcl::mathfunc::max {*}[concat {*}[lmap {input slews} $neighbour_slews {dict values $slews}]]]

# The input slews of the view go beside it, for its comparison with the
# block and for the integration notes.
set slews_file $view_dir/ispr_${view}_${mode}_inputs.sdc
set channel [open $slews_file.new w]
puts $channel "# Input slews (ps) that ispr_${view}_$mode.lib was written for, generated by flow/views.tcl"
set corner_slew [dict get $::views_input_slew $view]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  if {[dict exists $neighbour_slews $port]} {
    foreach rf {rise fall} {
      puts $channel [format "set_input_transition -%s %.1f \[get_ports {%s}\]" $rf [dict get $neighbour_slews $port $rf] $port]
    }
  } else {
    set slew [expr {[dict exists $corner_slew $port] ? [dict get $corner_slew $port] : [dict get $corner_slew other]}]
    puts $channel [format "set_input_transition %.1f \[get_ports {%s}\]" $slew $port]
  }
}
close $channel
utl::info FLW 173 [format "%d feeder inputs take their neighbour's output slew, at most %.1f ps" \
  [dict size $neighbour_slews] $slowest]

# mean clock latency
# A parent counts its port budgets from the block's registers, as the block
# does, so each view states the mean early and late register latency behind
# its clock pins, with the block's derates, at the slews that it was
# written for.
sta::worst_slack_cmd max
set latencies {}
foreach clock {clk aclk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} { utl::error FLW 180 "no register of $clock" }
  lappend latencies [format "%s %.1f/%.1f ps" $clock \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# reset bounds
# In functional mode the SDC bounds each reset from its pin to one period,
# without clock latency, and the parent bounds it the same way. A recovery
# arc would count the latency of the block's tree, which the parent's bound
# cannot take out, so the bounded resets are noted here.
set bounded_resets {}
foreach port {rst_n aresetn} {
  set internal 0
  foreach path [find_timing_paths -rise_from [get_ports $port] -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    if {[[$path pin] is_top_level_port]} continue
    incr internal
    if {[$path is_path_delay]} { dict set bounded_resets $port 1 }
  }
  if {!$internal} { utl::error FLW 177 "no path from $port into the block's registers" }
}

# The model holds the block's arcs and the parent its own exceptions, so the
# reset bounds and their dropped hold checks go. The reset pins then keep
# their recovery and removal arcs, which the parent can still drop.
unset_path_exceptions -from [all_inputs]

# write_timing_model sets the SDC's derates aside while it works, so the
# model carries no derate and the parent applies its own.
set lib $view_dir/ispr_${view}_$mode.lib
write_timing_model -library_name ispr_${view}_$mode -cell_name ispr $lib.new

# check arcs from the block's own timing
# A parent's cell derate reaches the model's delay arcs but not its setup
# and hold arcs, and write_timing_model leaves the derates out of them and
# reads them a few ps off the block's timing anyway. Each setup and hold
# value is therefore taken from the block's derated timing at the view's
# input slews: the worst path from the input with its data edge into the
# block's registers and macros, against the capturing clock edge at the
# pin. A reset that the SDC bounds without clock latency gets a recovery
# value without the capturing tree, since the parent bounds it the same way.
proc check_arcs {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set related ""
  set type ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type]
              && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
      if {$table ne "scalar"} { utl::error FLW 179 "$type arc of $pin to $related has a $table table, not a scalar" }
      dict lappend arcs [list $pin $related $type] $edge
    }
  }
  close $channel
  return $arcs
}

# Check value (ps) with the data leaving the pin at the capturing clock's
# ideal edge: data delay plus the register's own margin less the capture
# latency for setup, the other way round for hold.
proc check_value {input clock type data_edge bounded} {
  set setup [regexp {^(setup|recovery)} $type]
  set clock_edge [expr {[string match *_rising $type] ? "rise" : "fall"}]
  set worst ""
  foreach path [find_timing_paths -${data_edge}_from [get_ports $input] -${clock_edge}_to [get_clocks $clock] \
                  -path_delay [expr {$setup ? "max" : "min"}] -group_path_count 100000 -endpoint_path_count 1] {
    if {[[$path pin] is_top_level_port]} continue
    set data [$path data_arrival_time]
    set latency [expr {$bounded ? 0.0 : [$path target_clk_delay]}]
    set margin [$path margin]
    set value [expr {$setup ? $data + $margin - $latency : $latency + $margin - $data}]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} {
    # a strap value may block every path of an arc, which then keeps its free value
    if {$::strap_pass} { return "" }
    utl::error FLW 174 "$type arc of $input to $clock: no $data_edge path into the block's registers"
  }
  return [expr {$worst * 1e12}]
}

# Each input is launched by the clock of the arc alone, so that the data
# leaves at that clock's edge.
set arcs [check_arcs $lib.new]
set by_input {}
dict for {arc edges} $arcs {
  lassign $arc input clock
  dict set by_input $input $clock $arc $edges
}
set clocks [lmap clock [all_clocks] {sta::get_name $clock}]

# Feeder inputs at two slews
# A feeder input has two kinds of driver in a row: the neighbour's feeder
# output, and at the row's first block (fin_*) or last block (fout_ready) a
# port buffer of the parent. Written at the neighbour's slew alone, the
# pair's first block read its fin_data paths 10 to 13 ps better on setup
# and 10.4 ps worse on hold in flat timing than through the model at SS,
# where the pair's port buffer gives about 12 ps against the neighbour's
# 50 ps. Their setup and hold arcs are therefore tables over the input's
# own transition, with one value at the port buffer's slew and one at the
# neighbour's; between them and beyond, the reader interpolates.
proc compute_checks {inputs slews_of} {
  global by_input clocks bounded_resets
  set values {}
  foreach input $inputs {
    if {$slews_of ne ""} {
      foreach rf {rise fall} {
        set_input_transition -$rf [dict get $slews_of $input $rf] [get_ports $input]
      }
    }
    dict for {launch input_arcs} [dict get $by_input $input] {
      foreach clock $clocks { unset_input_delay -clock $clock [get_ports $input] }
      set_input_delay 0 -clock $launch [get_ports $input]
      dict for {arc edges} $input_arcs {
        lassign $arc input clock type
        set bounded [expr {[dict exists $bounded_resets $input] && [regexp {^(setup|recovery)} $type]}]
        foreach edge $edges {
          set value [check_value $input $clock $type $edge $bounded]
          if {$value ne ""} { dict set values $arc ${edge}_constraint $value }
        }
      }
    }
  }
  return $values
}
set feeder_inputs {}
foreach input [dict keys $neighbour_slews] {
  if {[dict exists $by_input $input]} { lappend feeder_inputs $input }
}
if {[llength $feeder_inputs] != [dict size $neighbour_slews]} {
  utl::error FLW 181 "[expr {[dict size $neighbour_slews] - [llength $feeder_inputs]}] feeder inputs have no check arc in $lib.new"
}
set port_slew [dict get $corner_slew other]
set port_slews {}
foreach input $feeder_inputs { dict set port_slews $input [dict create rise $port_slew fall $port_slew] }
set strap_pass 0
proc neighbour_transitions {} {
  global neighbour_slews
  dict for {input slews} $neighbour_slews {
    set_input_transition -rise [dict get $slews rise] [get_ports $input]
    set_input_transition -fall [dict get $slews fall] [get_ports $input]
  }
}
set low_values [compute_checks $feeder_inputs $port_slews]
neighbour_transitions
set check_values [compute_checks [dict keys $by_input] ""]

# checks at each strap value
# The parent ties inst_id of each instance, and flat timing carries the tie
# cells into the block, so a path that exists only for some strap values is
# blocked in the other instances. Timed with the strap free, such a check
# was 24.6 ps pessimistic on s_axi_araddr[3] hold in u_ispr0 (its worst path
# reads the ID word's bit 0, live only with inst_id[0] high). Each check is
# therefore computed at every strap value too, and an arc that moves by more
# than 2 ps gets one group per value, conditioned on both strap bits.
set strap_ports {inst_id[1] inst_id[0]}
set strap_inputs [lsearch -all -inline -not -glob [dict keys $by_input] {inst_id*}]
set strap_feeders [lsearch -all -inline -not -glob $feeder_inputs {inst_id*}]
set strap_values {}
set strap_low {}
set strap_pass 1
foreach strap {0 1 2 3} {
  set_case_analysis [expr {$strap >> 1}] [get_ports [lindex $strap_ports 0]]
  set_case_analysis [expr {$strap & 1}] [get_ports [lindex $strap_ports 1]]
  dict set strap_low $strap [compute_checks $strap_feeders $port_slews]
  neighbour_transitions
  dict set strap_values $strap [compute_checks $strap_inputs ""]
}
unset_case_analysis [get_ports {inst_id[*]}]
set strap_pass 0
set strap_threshold 2.0
set split_arcs {}
foreach strap {0 1 2 3} {
  foreach {source free} [list [dict get $strap_values $strap] $check_values [dict get $strap_low $strap] $low_values] {
    dict for {arc tables_of} $source {
      dict for {table value} $tables_of {
        if {abs($value - [dict get $free $arc $table]) > $strap_threshold} { dict set split_arcs $arc 1 }
      }
    }
  }
}

proc strap_condition {strap} {
  global strap_ports
  return [join [list [expr {$strap >> 1 ? "" : "!"}][lindex $strap_ports 0] \
    [expr {$strap & 1 ? "" : "!"}][lindex $strap_ports 1]] { & }]
}

set tables 0
dict for {arc tables_of} $check_values { incr tables [dict size $tables_of] }
set largest_change 0.0
set largest_slew_step 0.0

set channel [open $lib.new]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin ""
set template_added 0
set slew_template 1
foreach line $lines {
  if {[regexp {^  lu_table_template\(template_(\d+)\)} $line -> number]} {
    set slew_template [expr {max($slew_template, $number + 1)}]
  }
}

# One timing group with the check values given; a feeder input's check
# becomes a table over its own transition.
proc render_group {group values lows} {
  global pin slew_template port_slew neighbour_slews largest_change largest_slew_step replaced
  set related ""
  set type ""
  set table ""
  set result {}
  foreach line $group {
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^(\s*)(\w+)\((template_\d+|scalar)\)( \{)$} $line -> indent table kind brace]} {
      set arc [list $pin $related $type]
      if {$kind eq "scalar" && [dict exists $lows $arc $table]} {
        set line "$indent$table\(template_$slew_template\)$brace"
      }
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set arc [list $pin $related $type]
      if {[dict exists $values $arc $table]} {
        set value [dict get $values $arc $table]
        set largest_change [expr {max($largest_change, abs($value - $numbers))}]
        if {[dict exists $lows $arc $table]} {
          set low [dict get $lows $arc $table]
          set high_slew [dict get $neighbour_slews $pin [expr {$table eq "rise_constraint" ? "rise" : "fall"}]]
          if {$high_slew <= $port_slew} {
            utl::error FLW 182 "$pin: the neighbour's slew $high_slew ps is not above the port buffer's $port_slew ps"
          }
          set largest_slew_step [expr {max($largest_slew_step, abs($value - $low))}]
          regexp {^(\s*)} $head -> indent
          lappend result [format "%sindex_1(\"%.5f, %.5f\");" $indent $port_slew $high_slew]
          set line $head[format "%.5f, %.5f" $low $value]$tail
        } else {
          set line $head[format %.5f $value]$tail
        }
        dict set replaced "$arc $table" 1
      }
    }
    lappend result $line
  }
  return $result
}

set replaced {}
set split_groups 0
set commented 0
set group {}
set in_group 0
foreach line $lines {
  if {$in_group} {
    lappend group $line
    if {$line ne "      \}"} continue
    set in_group 0
    set related ""
    set type ""
    foreach item $group {
      regexp {related_pin : "([^"]+)"} $item -> related
      regexp {timing_type : (\w+)} $item -> type
    }
    set arc [list $pin $related $type]
    if {![dict exists $split_arcs $arc]} {
      lappend output {*}[render_group $group $check_values $low_values]
      continue
    }
    foreach strap {0 1 2 3} {
      set values [dict merge $check_values [dict get $strap_values $strap]]
      set lows [dict merge $low_values [dict get $strap_low $strap]]
      set copy [linsert $group 1 "        when : \"[strap_condition $strap]\";"]
      lappend output {*}[render_group $copy $values $lows]
    }
    incr split_groups
    continue
  }
  if {!$commented && [regexp {^(\s*comment\s*: )"";$} $line -> head]} {
    set line "${head}\"mean register clock latency behind the pin, early and late: [join $latencies {, }]\";"
    set commented 1
  } elseif {[regexp {^  lu_table_template\(} $line]} {
    if {!$template_added} {
      lappend output "  lu_table_template(template_$slew_template) \{" \
        "    variable_1 : constrained_pin_transition;" \
        [format "    index_1(\"%.5f, %.5f\");" $port_slew [expr {2.0 * $port_slew}]] "  \}"
      set template_added 1
    }
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
    set in_group 1
    continue
  }
  lappend output $line
}
if {$in_group} { utl::error FLW 266 "$lib.new ends inside a timing group" }
if {!$template_added} { utl::error FLW 183 "$lib.new has no table template" }
if {!$commented} { utl::error FLW 178 "$lib.new has no comment line for the clock latencies" }
if {[dict size $replaced] != $tables} {
  utl::error FLW 175 "$tables check tables in $lib.new, but [dict size $replaced] were replaced"
}
set channel [open $lib.new w]
puts -nonewline $channel [join $output \n]
close $channel
utl::info FLW 176 [format "%d check tables from the block's derated timing, %.1f ps from the writer's at most; feeder inputs' checks over %.1f ps to the neighbour's slew, %.1f ps apart at most; %d check arcs split by strap value (%s); bounded resets %s; %s" \
  $tables $largest_change $port_slew $largest_slew_step $split_groups [join [lsort -unique [lmap arc [dict keys $split_arcs] {lindex $arc 0}]] {, }] \
  [expr {[dict size $bounded_resets] ? [join [dict keys $bounded_resets] { and }] : "none"}] [join $latencies {, }]]

# early view
# The model holds one clock-to-output arc for each clock edge, at the late
# arrival, and OpenSTA reads only the first of two groups with the same arc
# and condition. The early arrival is about 20 ps sooner at SS even from a
# single flop, because the kit's pins have a capacitance range. The early
# view is the same model with each clock-to-output table moved down by that
# spread, for a parent that reads it with read_liberty -min. The spread is
# taken as the model was built, from the registers alone and without
# derates.
unset_timing_derate
set clocks [lmap clock [all_clocks] {sta::get_name $clock}]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach clock $clocks { unset_input_delay -clock $clock $port }
}
sta::worst_slack_cmd max
set spread {}
set largest 0.0
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        if {$clock ni $clocks} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times [list $clock $edge] [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      }
      $paths finish
    }
    dict for {key values} $times {
      lassign $key clock edge
      set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
      set early [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]
      dict set spread [get_full_name $port] $clock $type cell_$rf $early
      set largest [expr {max($largest, $early)}]
    }
  }
}

# Paths from an input straight to an output (the resets into the port
# handshakes) have one arc at the late delay too, so their tables move by
# the spread between the earliest and the latest path of the pair.
set channel [open $lib.new]
set lines [split [read $channel] \n]
close $channel
set pin ""
set related ""
set pairs {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : combinational} $line]} {
    dict set pairs [list $related $pin] 1
  }
}
foreach pair [dict keys $pairs] {
  lassign $pair from to
  set_input_delay 0 -clock clk [get_ports $from]
  foreach rf {rise fall} {
    set delays {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -from [get_ports $from] -${rf}_to [get_ports $to] -path_delay $side] 0]
      if {$end ne ""} { lappend delays [$end data_arrival_time] }
    }
    if {[llength $delays] != 2} continue
    set early [expr {([lindex $delays 0] - [lindex $delays 1]) * 1e12}]
    dict set spread $to $from combinational cell_$rf $early
    set largest [expr {max($largest, $early)}]
  }
}

set output {}
set pin ""
set related ""
set type ""
set table ""
set moved 0
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    set line "library (ispr_${view}_${mode}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(template} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    if {[dict exists $spread $pin $related $type $table]} {
      set shift [dict get $spread $pin $related $type $table]
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
      incr moved
    }
  }
  lappend output $line
}
set early_lib $view_dir/ispr_${view}_${mode}_early.lib
set channel [open $early_lib.new w]
puts -nonewline $channel [join $output \n]
close $channel
if {!$moved} { utl::error FLW 129 "no clock-to-output table of $lib.new was moved for the early view" }

file rename -force $lib.new $lib
file rename -force $early_lib.new $early_lib
file rename -force $slews_file.new $slews_file
utl::info FLW 128 "wrote $lib and $early_lib from $database and $parasitics, $moved tables moved by up to [format %.1f $largest] ps"
