source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set started [clock seconds]
set base_dir [file normalize $::env(BASE_DIR)]
set eco_setup_margin 5
eco_open $build_dir/6_2_eco_route.odb
source $build_dir/6_1_eco_state.tcl

# repair on the extracted routes
# Base nets that the route led round the band can now miss setup or their slew limit. They are repaired with every
# base cell and every net whose wiring the change left as the base's held, so that only nets that were routed again
# take buffers.
if {![llength [info procs hook_routed_setup]]} { error "no routed setup repair: the layout hooks define no hook_routed_setup" }
write_def $build_dir/6_2_eco_route.def
exec python3 [file join $flow_dir .. scripts eco_nets.py] --base $base_dir/6_final.def --eco $build_dir/6_2_eco_route.def \
  --list $report_dir/eco_route_nets.txt >@ stdout
file delete $build_dir/6_2_eco_route.def
set changeable [dict create]
set handle [open $report_dir/eco_route_nets.txt r]
while {[gets $handle line] >= 0} { dict set changeable [string map {\\ {}} [lindex [split $line] 1]] 1 }
close $handle
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $changeable [string map {\\ {}} [$net getName]]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "repair on extracted routes: $held_cells cells and $held_nets nets held"
set before_repair [llength [$block getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair's legalization shifted 52 base cells to make room for its buffers, and each took its nets into the
# route again, so the base cells are locked while it runs and its buffers go to free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
hook_routed_setup $eco_setup_margin
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
set routed_repair_count [expr {[llength [$block getInsts]] - $before_repair}]
puts "cells added on extracted routes: $routed_repair_count"
report_moved "the repair on extracted routes"

# delay cells for the top's hold margin, as in the base's route_pins stage
source [file join $flow_dir hold_pins.tcl]
set hold_pin_count [hold_pins_repair eco_pins $hold_margin_top $hold_pin_setup_guard $hold_pin_cell $hold_pin_rounds \
  $report_dir/eco_pins.rpt]
report_moved "the hold pin cells"

# fill
filler_placement $fill_cells
check_placement -verbose

# ECO rows, between the tracker band and the first macro column
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} { lappend macro_boxes [$inst getBBox] }
}
set band_x1 [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box xMin }]]
set band_x0 [expr {$band_x1 - round($eco_band_width * $dbu)}]
set band_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box yMin }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]]

# changes against the base
set changes [open $report_dir/eco_cells_changed.txt w]
set added 0
set resized 0
set moved 0
set in_rows 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  if {![dict exists $base_cells $name]} {
    incr added
    lassign [inst_center $inst] x y
    if {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} { incr in_rows }
    puts $changes "added $name [[$inst getMaster] getName]"
    continue
  }
  dict set present $name 1
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $changes "resized $name $master [[$inst getMaster] getName]"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    puts $changes "moved $name"
  }
}
set removed 0
dict for {name entry} $base_cells {
  if {![dict exists $present $name]} {
    incr removed
    puts $changes "removed $name [lindex $entry 0]"
  }
}
close $changes

# where the added cells lie, by the unit of the nearest registers and macros that they feed
proc served_units {inst} {
  set units [dict create]
  set frontier [list $inst]
  set seen [dict create $inst 1]
  set steps 0
  while {[llength $frontier] > 0 && [dict size $units] == 0 && $steps < 400} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} { continue }
          set target [$sink getInst]
          if {[dict exists $seen $target]} { continue }
          dict set seen $target 1
          incr steps
          set name [$target getName]
          if {[[$target getMaster] isBlock] || [[$target getMaster] isSequential] || [regexp {^u_|^g_} $name]} {
            dict set units [lindex [split $name .] 0] 1
          } else {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort [dict keys $units]]
}
set placement_report [open $report_dir/eco_placement.rpt w]
set places [dict create]
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  lassign [inst_center $inst] x y
  set area [expr {$x < $band_x0 ? "tracker band and west" : ($x <= $band_x1 ? "ECO rows" : "macro array")}]
  set unit [join [served_units $inst] +]
  if {$unit eq ""} { set unit "none" }
  dict incr places "$unit|$area"
}
foreach key [lsort [dict keys $places]] {
  lassign [split $key |] unit area
  puts $placement_report [format "%-40s %-24s %5d" $unit $area [dict get $places $key]]
}
close $placement_report

# reports
# on sign-off's kind of extraction, with the constraints read after it
read_open_parasitics $report_dir/eco_final.spef $sdc_func
file delete $report_dir/eco_final.spef
write_eco_paths $report_dir/eco_paths.rpt
write_timing_report $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
report_design_area > $report_dir/eco_area.rpt
set report [open $report_dir/eco_changes.rpt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "new flops [llength $new_flop_names]"
puts $report "new cells in the ECO rows $in_rows"
puts $report "repair cells [llength $repair_names]"
puts $report "cells of the repair on extracted routes $routed_repair_count"
puts $report "hold pin cells $hold_pin_count"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

# views
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# nets whose wiring differs from the base's
exec python3 [file join $flow_dir .. scripts eco_nets.py] --base $base_dir/6_final.def --eco $build_dir/6_final.def \
  --report $report_dir/eco_nets.rpt --list $report_dir/eco_nets.txt >@ stdout
set handle [open $report_dir/eco_nets.rpt r]
set nets_report [read $handle]
close $handle
set handle [open $report_dir/eco_changes.rpt a]
puts -nonewline $handle $nets_report
close $handle

# GDS
# The macros have no layout in the kit, so their cells stay empty.
set kit_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r [file join $flow_dir .. scripts gds_merge.py] \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
  -rd gds=[join $kit_gds ,] \
  -rd allow_empty=fake.* \
  -rd def_file=$build_dir/6_final.def \
  -rd out=$build_dir/6_final.gds >@ stdout

# pictures
set handle [open $report_dir/eco_cells.txt w]
foreach name $new_names { puts $handle $name }
close $handle
exec env QT_QPA_PLATFORM=offscreen DEF=$build_dir/6_final.def IMAGE=$report_dir/6_final.png \
  openroad -exit -no_splash -threads $::env(NUM_THREADS) [file join $flow_dir .. scripts picture.tcl] >@ stdout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set rows [lmap value [list $band_x0 $band_y0 $band_x1 $band_y1] { expr {$value / double($dbu)} }]
set area [list [expr {[lindex $rows 0] - 2 * $eco_band_width}] [expr {[lindex $rows 1] - 2}] \
  [expr {[lindex $rows 2] + $eco_band_width}] [expr {[lindex $rows 3] + 2}]]
exec $python [file join $flow_dir .. scripts eco_picture.py] --def $build_dir/6_final.def --cells $report_dir/eco_cells.txt \
  --lef {*}$cell_lefs {*}$macro_lefs --area {*}$area --rows {*}$rows --out $report_dir/eco_rows.png >@ stdout

