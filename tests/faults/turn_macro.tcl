# the ring buffer turned upside down in the placed database, in place
read_db build/rinca_ufd/placed.odb
set ring [[ord::get_db_block] findInst u_ingest.u_ring.u_macro]
if {$ring eq "NULL"} {
  error "no ring buffer macro u_ingest.u_ring.u_macro"
}
# a firm instance can't be turned, so it is freed for the turn and fixed again
set status [$ring getPlacementStatus]
$ring setPlacementStatus PLACED
$ring setOrient R180
$ring setPlacementStatus $status
puts "u_ingest.u_ring.u_macro turned to R180"
write_db build/rinca_ufd/placed.odb
