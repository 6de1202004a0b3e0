# Detailed routing of the nets that the ECO left without wires, and the ECO's goals on the routed result
#
# Each routing round and each check runs in an openroad session of its own,
# since the router and its checker share one state within a session: a
# routing after a check in the same session took the checked wires as its
# own beside their held copies (354,096 violations at 30% of its first
# iteration, 41 GB, stopped), and a second routing after a first stopped on
# DRT-0218. A pass (flow/eco_route_pass.tcl) routes the open nets, or the
# nets that the markers of the pass or check before named; in the
# functional stage the check (flow/route_check_run.tcl) then reads the
# whole block with every wire given back.

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/eco_hold.tcl
source flow/clock_slew.tcl
set mode $::env(ECO_MODE)

proc run_session {script log settings} {
  global stage_dir route_threads
  # Only the names set here are given back their values: unsetting the
  # whole array would cut it off from the environment of the next child.
  set saved [dict create]
  foreach {name value} $settings {
    if {[info exists ::env($name)]} { dict set saved $name $::env($name) }
    set ::env($name) $value
  }
  set status [catch {exec openroad -exit -no_init -threads $route_threads -log $stage_dir/$log.log flow/$script.tcl >@ stdout 2>@ stderr} message]
  foreach {name value} $settings {
    if {[dict exists $saved $name]} { set ::env($name) [dict get $saved $name] } else { unset ::env($name) }
  }
  if {$status} { utl::error FLW 179 "session $script failed ($message), see $stage_dir/$log.log" }
}

set routed_db $stage_dir/eco_${mode}_unchecked.odb
set named_file $report_dir/eco_${mode}_named.txt
set input $::env(ECO_IN)
set extra ""
# The functional stage is the last held-wire routing: its check covers the
# wires of every stage before it. Routing the named nets again in a further
# round does not converge: on the rebuild, round 1 cleared all 277 markers
# of round 0 and made 259 new ones elsewhere (runs/eco.rst). The stage runs
# the two rounds of that chain and reports what its check finds; the
# router's own repair (flow/route_fix.tcl) takes the markers up after it.
# ECO_ROUTE_ROUNDS sets another count. The earlier stages route one round
# without a check.
set route_rounds [expr {$mode eq "func" ? 2 : 1}]
if {[info exists ::env(ECO_ROUTE_ROUNDS)] && $::env(ECO_ROUTE_ROUNDS) ne ""} {
  set route_rounds $::env(ECO_ROUTE_ROUNDS)
}
set pass 0
set names ""
set first_round 0
# ECO_RESUME (a round number) takes up a stage whose session ended after
# the check of the round before: the routed database and that check's nets
# are read back from the stage's folder.
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne ""} {
  set first_round $::env(ECO_RESUME)
  set input $routed_db
  set extra $report_dir/eco_${mode}_round[expr {$first_round - 1}]_nets.txt
  set pass [expr {3 * $first_round}]
  foreach file [list $input $extra] {
    if {![file exists $file]} { utl::error FLW 185 "no $file to resume round $first_round from" }
  }
  # the nets that the check of the round before names
  set nets_file $extra
  set channel [open $nets_file]
  set names [string trim [read $channel]]
  close $channel
}
# ECO_RESUME_PASS (a pass number) takes up that round at that pass, with
# the nets that the router's markers of the pass before name.
set first_step 0
if {[info exists ::env(ECO_RESUME_PASS)] && $::env(ECO_RESUME_PASS) ne ""} {
  set pass [expr {$::env(ECO_RESUME_PASS) - 1}]
  set extra $report_dir/eco_${mode}_pass${pass}_named.txt
  if {![file exists $extra]} { utl::error FLW 186 "no $extra to resume pass [expr {$pass + 1}] from" }
  set first_step 1
}
for {set round $first_round} {$round < $route_rounds} {incr round} {
  # The nets routed in this round. From the second round on, the check
  # keeps only the markers that touch one of them: every other pair of
  # wires is as the check before found it, clean.
  set routed_file $report_dir/eco_${mode}_round${round}_routed.txt
  if {!$first_step} { file delete $routed_file }
  # up to three passes, each routing again the nets that the router's
  # markers of the one before name, held wires included; from the second
  # pass on, such a net loses its non-default rule (two root clock nets
  # kept a marker against VDD through three passes with it)
  for {set step $first_step} {$step < 3} {incr step} {
    incr pass
    file delete $named_file
    run_session eco_route_pass eco_route_${mode}_pass$pass \
      [list ECO_MODE $mode ECO_IN $input ECO_OUT $routed_db ECO_EXTRA $extra ECO_PASS $pass ECO_NAMED $named_file \
        ECO_ROUTED $routed_file ECO_DROP_RULE [expr {$step > 0}]]
    set input $routed_db
    set channel [open $named_file]
    set named [string trim [read $channel]]
    close $channel
    if {$named eq ""} break
    set extra $report_dir/eco_${mode}_pass${pass}_named.txt
    file copy -force $named_file $extra
  }
  set first_step 0
  # Violations left after the third pass do not stop the chain: the
  # functional stage's check reads every wire again, the router's repair
  # stage (flow/route_fix.tcl) routes the block with nothing held, and
  # sign-off's routing check judges the final database. On the chain with
  # the tree stage's split by extent, the shift stage left six M4
  # end-of-line keep-out markers beside the reference SRAMs' pins on three
  # read data nets (u_ref0.rd_data[33], [35] and [49]) after three passes.
  if {$named ne ""} {
    utl::warn FLW 111 "routing violations of the router's count left after pass $pass on the nets of $extra"
  }
  if {$mode ne "func"} break
  set nets_file $report_dir/eco_${mode}_round${round}_nets.txt
  file delete $nets_file
  run_session route_check_run eco_check_${mode}_round$round \
    [list CHECK_DB $routed_db CHECK_TAG eco_${mode}_round$round CHECK_NETS $nets_file \
      CHECK_ONLY [expr {$round ? $routed_file : ""}]]
  if {![file exists $nets_file]} { utl::error FLW 180 "the check of round $round wrote no $nets_file" }
  set channel [open $nets_file]
  set names [string trim [read $channel]]
  close $channel
  if {$names eq ""} break
  set extra $nets_file
}
# Markers left after the last round do not stop the chain: sign-off's
# routing check counts them on the final database.
if {$names ne ""} {
  utl::warn FLW 177 "markers of the router's checker left after $route_rounds rounds on the nets of $nets_file"
} elseif {$mode eq "func"} {
  utl::info FLW 181 "neither the router nor its checker finds a violation after round $round"
}

read_db $routed_db
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 114 "nets are left unrouted after the ECO"
}
check_placement -verbose

# The clock ECO is judged at the typical corner by the clock pin slew
# alone; the shift and functional sessions after it repair setup and hold.
# The routed database is written first and extracted apart, so that the
# wires written stay as routed (extract_apart in flow/eco_hold.tcl).
# Pins left over the limit do not stop the chain: the router's repair
# stage reads the slews again and moves the drivers of such pins
# (flow/route_fix_clock.tcl), and sign-off's clocks check judges the final
# database. On the rebuild of the 143.424 um outline three pins stood at
# 64 to 69 ps here, two of them on a leaf whose buffer sat at one end of
# its loads (runs/outline.rst).
if {$mode eq "clock"} {
  read_typical_timing $routed_db $stage_dir/eco_clock_routed.spef
  set over [clock_pin_slews $clock_slew_limit]
  set channel [open $report_dir/eco_clock_slews.txt w]
  foreach entry [clock_pin_slews $clock_slew_target] { puts $channel $entry }
  close $channel
  if {[llength $over]} {
    utl::warn FLW 140 [format "%d register clock pins over %.0f ps at the typical corner after the clock ECO, worst %s" \
      [llength $over] $clock_slew_limit [lindex $over 0]]
  }
  set worst [lindex [clock_pin_slews 0.0] 0]
  utl::info FLW 141 [format "worst register clock pin slew at the typical corner after the clock ECO: %.1f ps at %s" \
    [lindex $worst 0] [lindex $worst 1]]
  file rename -force $routed_db $::env(ECO_OUT)
} elseif {$mode eq "latency"} {
  # clk's insertion and skew at the slow corner, against the
  # specification's limits (the targets of the stage lie under them)
  source flow/clock_latency.tcl
  read_corner_timing ss $routed_db $stage_dir/eco_latency_routed.spef
  lassign [tree_spread clk] high low skew
  utl::info FLW 161 [format "clk at the slow corner after the latency ECO: insertion %.1f ps, earliest sink %.1f ps, skew %.1f ps" \
    $high $low $skew]
  # The chain goes on over the limits: the clock check of the final
  # database (make clock_check) judges them. The first run of the stage
  # read 363.5 ps and 92.5 ps against a plan of 345.2 ps (runs/eco.rst).
  if {$high > $clock_insertion_limit || $skew > $clock_skew_limit} {
    utl::warn FLW 162 [format "clk insertion %.1f ps or skew %.1f ps over %.0f or %.0f ps after the latency ECO" \
      $high $skew $clock_insertion_limit $clock_skew_limit]
  }
  file rename -force $routed_db $::env(ECO_OUT)
} else {
  # timing of the routed result
  read_timing_corners $mode placement
  extract_apart $routed_db $stage_dir/eco_${mode}_routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco_${mode}_routed.spef
  }
  lassign [report_corners $mode eco_${mode}_routed] wns tns hold
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$wns < 0 || $hold < 0 || $drv} {
    utl::error FLW 115 [format "%s mode after the ECO: setup %.1f ps, hold %.1f ps, %d slew or load violations" $mode $wns $hold $drv]
  }
  file rename -force $routed_db $::env(ECO_OUT)
}
