source [file join [file dirname [info script]] load.tcl]

read_layout floorplan.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# the flow's scan_replace fails on this kit, so each flop is rebuilt by hand with the same name and nets;
# its scan input loops back to its own output until the chains are stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flops $drive]$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "swapped $swapped flops, $plain left without scan"
check_constraints

write_db $build/scan.odb
