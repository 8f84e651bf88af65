source [file join [file dirname [info script]] .. .. flow settings.tcl]

set base_dir [file normalize $::env(BASE_DIR)]
set eco_netlist [file normalize $::env(ECO_NETLIST)]
set out_dir [file normalize $::env(COUNT_DIR)]
file mkdir $out_dir

read_libraries
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
remove_fillers

# base cells
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  dict set base_cells [$inst getName] [[$inst getMaster] getName]
}

set changed_nets [update_netlist $eco_netlist]

# cells that come and go
set handle [open $out_dir/cells_changed.txt w]
set present [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} { continue }
  if {[dict exists $base_cells $name]} {
    dict set present $name 1
    if {[dict get $base_cells $name] ne $master} { puts $handle "resized $name [dict get $base_cells $name] $master" }
    continue
  }
  incr added
  puts $handle "added $name $master"
}
set removed 0
dict for {name master} $base_cells {
  if {![dict exists $present $name]} {
    incr removed
    puts $handle "removed $name $master"
  }
}
close $handle

set handle [open $out_dir/update.rpt w]
puts $handle "netlist $eco_netlist"
puts $handle "cells added $added"
puts $handle "cells removed $removed"
puts $handle "nets with other pins $changed_nets"
close $handle

write_verilog $out_dir/updated.v
