# cor_flip[0] moved from the north edge to the south edge of the final database, in place
read_db build/rinca_ufd/final.odb
set block [ord::get_db_block]
set port [$block findBTerm {cor_flip[0]}]
if {$port eq "NULL"} {
  error "no port cor_flip\[0\]"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x1 [$die yMin] $x2 [expr {[$die yMin] + $height}]
    puts [format "cor_flip\[0\] moved to the south edge on %s at x %.3f um" [$layer getName] [expr {double($x1) / $dbu}]]
  }
}
write_db build/rinca_ufd/final.odb
