source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $build_dir/synth/sbe.v
link_design sbe
read_constraints $sdc_func
set_wire_values

# The reset synchronizer's scan bypass is one kit cell in the RTL, and repair must not rebuild its cone, because a
# rebuilt multiplexer can bring back the redundant term that puts rst_n in the cone of every core flop in func mode.
set bypass [[ord::get_db_block] findInst u_core_reset.u_bypass]
if {$bypass eq "NULL"} { error "u_core_reset.u_bypass is missing from the netlist" }
$bypass setDoNotTouch 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

# die and core
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# line buffer macros
# Columns run west to east and rows south to north: data0 to data7 fill the first four columns, be and parity the last.
set macro_roles {u_data0 u_data1 u_data2 u_data3 u_data4 u_data5 u_data6 u_data7 u_be u_parity}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  set role ""
  foreach word [split [$inst getName] ./] {
    if {[lsearch -exact $macro_roles $word] >= 0} { set role $word }
  }
  if {$role eq "" || [dict exists $macros $role]} { error "macro [$inst getName] has no role of its own" }
  dict set macros $role $inst
}
if {[dict size $macros] != [llength $macro_roles]} {
  error "found [dict size $macros] $macro_master instances, expected [llength $macro_roles]"
}

set master [[dict get $macros u_data0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Every signal pin of the macro lies on one vertical edge, which R0 or MY turns to the west.
set pin_edge_x {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend pin_edge_x [[$mterm getBBox] xMin] }
}
if {[tcl::mathfunc::max {*}$pin_edge_x] < [$master getWidth] / 2} {
  set macro_orient R0
} else {
  set macro_orient MY
}

# Macro corners sit on a 0.432 um grid in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), so the M4 pins meet their tracks.
set grid_x 0.432
set grid_y 2.16
set column_pitch [expr {ceil(($macro_width + $channel_width) / $grid_x) * $grid_x}]
set row_pitch [expr {ceil(($macro_height + $macro_row_gap) / $grid_y) * $grid_y}]
set array_width [expr {($macro_columns - 1) * $column_pitch + $macro_width}]
set array_height [expr {($macro_rows - 1) * $row_pitch + $macro_height}]
set array_x [snap_down [expr {$core_urx - $east_strip - $array_width}] $grid_x]
set array_y [snap_down [expr {$core_lly + ($core_height - $array_height) / 2}] $grid_y]

set index 0
foreach role $macro_roles {
  set column [expr {$index / $macro_rows}]
  set row [expr {$index % $macro_rows}]
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -orientation $macro_orient -exact \
    -location [list [expr {$array_x + $column * $column_pitch}] [expr {$array_y + $row * $row_pitch}]]
  $inst setPlacementStatus LOCKED
  incr index
}

# macro legality
set boxes {}
dict for {role inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % [to_dbu $grid_x] || [$box yMin] % [to_dbu $grid_y]} {
    error "macro [$inst getName] is off the placement grid"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "macro [$inst getName] overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins
proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $prefix* [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

set corner_x [expr {$core_margin + 0.5}]
foreach port {clk rst_n hclk hresetn} {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $corner_x 0] -force_to_die_boundary
  set corner_x [expr {$corner_x + 0.96}]
}

set_io_pin_constraint -pin_names [ports_with_prefix fab_] -region left:*
set_io_pin_constraint -pin_names [ports_with_prefix pool_] -region right:*
set_io_pin_constraint -pin_names [concat [ports_with_prefix rdp_] scan_en scan_mode] -region bottom:*

# Host h takes the h-th eighth of the west part of the north edge, near the tracker that supplies the snoop addresses.
set host_span [expr {$host_edge_share * $die_width / 8.0}]
set bus_width [dict create]
foreach name [ports_with_prefix host_] {
  regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
  dict incr bus_width $bus
}
for {set host 0} {$host < 8} {incr host} {
  set names {}
  foreach name [ports_with_prefix host_] {
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    if {$bit * 8 / [dict get $bus_width $bus] == $host} { lappend names $name }
  }
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$host * $host_span}]-[expr {($host + 1) * $host_span}]
}

# Each clk chain's scan_in and scan_out share one fifteenth of the south edge, so chain k is stitched above its own
# pins. The hclk chain's pins go with the AHB-Lite pins.
set chain_span [expr {($die_width - $corner_x) / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set begin [expr {$corner_x + $chain * $chain_span}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region bottom:$begin-[expr {$begin + $chain_span}]
}
set ahb_begin [expr {0.25 * $die_width}]
set ahb_end [expr {0.45 * $die_width}]
set_io_pin_constraint -pin_names [concat [ports_with_prefix ahb_] [list scan_in\[$scan_chains_clk\] scan_out\[$scan_chains_clk\]]] \
  -region bottom:$ahb_begin-$ahb_end

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0

# taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel blockages
# The channels hold the write staging and read capture registers at the macro pins, so they are kept half empty for the router.
# The gap between the two macro rows is the way east for the line data below M6, and is kept so too.
set array_top [expr {$array_y + $array_height}]
for {set column 1} {$column < $macro_columns} {incr column} {
  set channel_x [expr {$array_x + ($column - 1) * $column_pitch + $macro_width}]
  create_blockage -max_density $channel_density \
    -region [list $channel_x $array_y [expr {$array_x + $column * $column_pitch}] $array_top]
}
for {set row 1} {$row < $macro_rows} {incr row} {
  set gap_y [expr {$array_y + ($row - 1) * $row_pitch + $macro_height}]
  for {set column 0} {$column < $macro_columns} {incr column} {
    set column_x [expr {$array_x + $column * $column_pitch}]
    create_blockage -max_density $channel_density \
      -region [list $column_x $gap_y [expr {$column_x + $macro_width}] [expr {$array_y + $row * $row_pitch}]]
  }
}

# The band where the match decision meets the write staging keeps free sites for the functional ECO.
create_blockage -max_density $eco_density \
  -region [list [expr {$array_x - $eco_band_width}] $array_y $array_x $array_top]

# scan flops
source $flow_dir/scan_insert.tcl

# power grid
source $flow_dir/pdn.tcl

# reports
# Starting utilization counts the cells of synthesis with their scan flops and the macros, not the taps.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $report_dir/floorplan.rpt w]
puts $report "die [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "core [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "macro array at [format %.3f $array_x] [format %.3f $array_y], columns [format %.3f $column_pitch] apart, orientation $macro_orient"
puts $report "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2, tap area [format %.1f $tap_area] um2"
puts $report "utilization [format %.1f [expr {100 * $utilization}]] %"
set start_height [expr {sqrt(($cell_area + $macro_area) / $start_utilization / 1.5)}]
puts $report "3:2 core at [format %.0f [expr {100 * $start_utilization}]] %: [format %.2f [expr {1.5 * $start_height}]] x [format %.2f $start_height] um"
close $report
puts "utilization [format %.1f [expr {100 * $utilization}]] %"

write_stage 2_floorplan
