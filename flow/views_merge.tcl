# One Liberty view of both modes at one corner (VIEWS_VIEW), for tclsh

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts stderr "views_merge: $message"
  exit 1
}

set view [string tolower [env_or VIEWS_VIEW ss]]
set view_dir [env_or VIEWS_DIR build/flow/ispr/base/views]

# Every arc of a mode's model gets the value of test_mode in that mode as its
# condition, so a parent that holds test_mode by case analysis times exactly
# that mode's arcs, and one that leaves it free times both. scan_en needs no
# condition: its arcs exist only in the shift model.
set conditions {func !test_mode shift test_mode}

# The lines of a model, split into its table templates, the rest of its
# header, and the timing groups of each pin. The clock tree arcs of the
# clock pins are the same in both modes and stay as they are.
proc read_model {file mode} {
  if {![file exists $file]} { fail "no $file" }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept_lines {}
  set templates {}
  set groups {}
  set pin ""
  set group {}
  set in_group 0
  set in_template 0
  foreach line $lines {
    set line [regsub -all {\mtemplate_(\d+)\M} $line "${mode}_template_\\1"]
    if {$in_template} {
      lappend templates $line
      if {$line eq "  \}"} { set in_template 0 }
      continue
    }
    if {[regexp {^  lu_table_template\(} $line]} {
      lappend templates $line
      set in_template 1
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      dict set groups $pin {}
    } elseif {$line eq "      timing() \{"} {
      set in_group 1
      set group [list $line]
      continue
    } elseif {$in_group} {
      lappend group $line
      if {$line eq "      \}"} {
        set in_group 0
        if {[lsearch -regexp $group {timing_type : (min|max)_clock_tree_path}] < 0} {
          dict lappend groups $pin $group
          continue
        }
        lappend kept_lines {*}$group
      }
      continue
    }
    lappend kept_lines $line
  }
  if {$in_group || $in_template} { fail "$file ends inside a group" }
  if {![llength $templates]} { fail "$file has no table template" }
  return [dict create lines $kept_lines templates $templates groups $groups]
}

# An arc split by strap value keeps its own condition, joined to the mode's.
proc conditioned {group mode} {
  global conditions
  set condition [dict get $conditions $mode]
  set at [lsearch -regexp $group {^\s*when : "}]
  if {$at < 0} {
    return [linsert $group 1 "        when : \"$condition\";"]
  }
  regexp {when : "([^"]*)"} [lindex $group $at] -> own
  return [lreplace $group $at $at "        when : \"$condition & $own\";"]
}

foreach suffix {"" _early} {
  set models {}
  foreach mode {func shift} {
    dict set models $mode [read_model $view_dir/ispr_${view}_$mode$suffix.lib $mode]
  }
  set func [dict get $models func]
  set shift [dict get $models shift]
  if {[lsort [dict keys [dict get $func groups]]] ne [lsort [dict keys [dict get $shift groups]]]} {
    fail "the func and shift models of $view$suffix have different pins"
  }

  set output {}
  set pin ""
  set templates_done 0
  set arcs 0
  foreach line [dict get $func lines] {
    if {[regexp {^library \(} $line]} {
      set line "library (ispr_$view$suffix) \{"
    } elseif {!$templates_done && [regexp {^  (type|cell) \(} $line]} {
      lappend output {*}[dict get $func templates] {*}[dict get $shift templates]
      set templates_done 1
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      lappend output $line
      continue
    } elseif {$pin ne "" && $line eq "    \}"} {
      foreach mode {func shift} {
        foreach group [dict get $models $mode groups $pin] {
          lappend output {*}[conditioned $group $mode]
          incr arcs
        }
      }
      set pin ""
    }
    lappend output $line
  }
  if {!$templates_done} { fail "no cell found in the func model of $view$suffix" }

  set file $view_dir/ispr_$view$suffix.lib
  set channel [open $file.new w]
  puts -nonewline $channel [join $output \n]
  close $channel
  file rename -force $file.new $file
  puts "views_merge: wrote $file, $arcs arcs of both modes"
}
