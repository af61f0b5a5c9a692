source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(NETSIM_DB)
set netlist $::env(NETSIM_NETLIST)
if {![file exists $database]} {
  error "no database $database"
}

read_libraries
read_db $database

# physical-only masters carry no logic and have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist.part
file rename -force $netlist.part $netlist
