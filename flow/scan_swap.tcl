# Scan swap of ispr: every flop becomes its scan twin under the same name

source flow/settings.tcl
read_db $stage_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Chains are stitched later. The scan enable already reaches every SE pin, so
# timing sees the scan mux as it will be. Until stitching, each SI takes its
# own flop's QN, which stands in for the short hop of a chain and keeps every
# SI pin timed.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}x" [$master getName] "${scan}x" twin_name]} break
  }
  if {$twin_name eq [$master getName]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept [$inst getName] [$master getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { utl::error FLW 20 "no scan twin $twin_name for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

# Synthesis ties the test enable of the clock gates it inferred low. Shift
# must clock every flop, so those gates take the scan enable as the gates of
# the RTL do.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

global_connect

puts "swapped $swapped flops to scan twins, $gates clock gates moved to scan_en"
foreach {name master} $kept {
  puts "no scan twin: $name ($master)"
}
write_db $stage_dir/scan.odb
