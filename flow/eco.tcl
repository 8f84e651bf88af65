source [file join [file dirname [info script]] settings.tcl]

set started [clock seconds]
set base_dir [file normalize $::env(BASE_DIR)]
set eco_netlist [file normalize $::env(ECO_NETLIST)]

read_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_scan_cell {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [inst_center $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# paths of the match stage and the write staging
proc data_pins {patterns} {
  set found {}
  foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $register
        break
      }
    }
  }
  return [get_pins -of_objects $found -filter "lib_pin_name == D"]
}

proc write_eco_paths {file} {
  set macros [get_cells -filter "ref_name == $::macro_master"]
  set groups [list \
    "match stage" [data_pins {u_tracker.* u_ingress.head_*}] \
    "write staging" [concat [data_pins {u_linebuf.stage_* u_linebuf.g_stage*}] \
      [get_pins -of_objects $macros -filter "direction == input"]]]
  set handle [open $file w]
  foreach {label pins} $groups {
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast -sort_by_slack] 0] slack]
    puts $handle [format "%s: %d endpoints, setup slack at SS %.1f ps, hold slack at FF %.1f ps" $label [llength $pins] $setup $hold]
  }
  close $handle
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  foreach {label pins} $groups {
    report_checks -path_delay max -corner slow -to $pins -fields {slew cap fanout} >> $file
    report_checks -path_delay min -corner fast -to $pins >> $file
  }
}

# base timing
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_eco_paths $report_dir/eco_base_paths.rpt

# base cells and routed nets
set base_unrouted [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} { dict set base_unrouted [$net getName] 1 }
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every step below must leave the cells of the base where they are, which the log shows step by step.
proc report_moved {step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} { continue }
    if {[lrange [dict get $::base_cells $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
  }
  puts "cells of the base moved after $step: $moved"
}

# netlist of the patched RTL
remove_fillers
global_route -start_incremental
source $::env(NETLIST_UPDATE)

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} { lappend new_cells $inst }
}
puts "new cells: [llength $new_cells]"
report_moved "the netlist update"

# new flops become scan flops, as in the base
set new_flops {}
set kept {}
foreach inst $new_cells {
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} {
    lappend kept $inst
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  lappend new_flops $flop
  lappend kept $flop
}
set new_cells $kept
puts "new flops: [llength $new_flops]"

# The netlist update leaves each new cell beside its pins, not on a legal site. Cells that feed all 48 entries at
# once then sit in one heap in the tracker band, which no router clears, so the new cells are spread by the global
# placer around the locked base before they are legalized. They are not pulled into the ECO rows, because a cone
# that lies in the tracker band would then cross the band twice on the match loop.
foreach inst $new_cells { $inst setPlacementStatus PLACED }

# Only new cells may move, so every other cell is locked while the placers run.
proc with_base_locked {body} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set status [catch {uplevel 1 $body} message]
  foreach {inst placement} $saved { $inst setPlacementStatus $placement }
  if {$status} { error $message }
}

set eco_place_density 0.7
with_base_locked {
  global_placement -incremental -routability_driven -density $eco_place_density -random_seed 1
  detailed_placement
}
check_placement -verbose
report_moved "placement"

# clock leaves
# A new flop joins the nearest leaf net under its own clock gate or clock port, so the tree gets no new buffer.
proc clock_root {net} {
  set inverted 0
  while 1 {
    if {[llength [$net getBTerms]] > 0} { return [list $net $inverted] }
    set driver [driver_inst $net]
    if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} { return [list $net $inverted] }
    if {[is_inverter $driver]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_leaves {root} {
  set leaves {}
  set frontier [list [list $root 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_scan_cell $inst] && [[$iterm getMTerm] getName] eq "CLK" && ![dict exists $::new_flop_set $inst]} {
          incr flops
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
          set output [[output_iterm $inst] getNet]
          if {$output ne "NULL"} { lappend next [list $output [expr {$inverted ^ [is_inverter $inst]}]] }
        }
      }
      if {$flops > 0} { lappend leaves [list $net $inverted] }
    }
    set frontier $next
  }
  return $leaves
}

set new_flop_set [dict create]
foreach flop $new_flops { dict set new_flop_set $flop 1 }
set touched_nets [dict create]
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  lassign [clock_root [$clock_pin getNet]] root inverted
  set best ""
  foreach entry [clock_leaves $root] {
    lassign $entry leaf leaf_inverted
    if {$leaf_inverted != $inverted} { continue }
    set driver [driver_inst $leaf]
    if {$driver eq ""} { continue }
    lassign [inst_center $driver] x y
    set gap [distance $flop $x $y]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no clock leaf under [$root getName] for [$flop getName]" }
  $clock_pin disconnect
  $clock_pin connect $best
  dict set touched_nets [$best getName] 1
  puts "clock [$flop getName] on [$best getName] under [$root getName]"
}

# scan chains
# Repair put inverter pairs on some scan paths, so a path is followed through buffers and inverters alike.
proc scan_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {!$inverted && [string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_scan_cell $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          if {!$inverted} { lappend sinks $inst }
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
          set output [[output_iterm $inst] getNet]
          if {$output ne "NULL"} { lappend next [list $output [expr {$inverted ^ [is_inverter $inst]}]] }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { error "scan_in\[$index\]: [llength $sinks] scan sinks after [llength $chain] cells" }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$index\]"} { error "chain $index ends at [$sink getName]" }
      return $chain
    }
    lappend chain $sink
    set net [[$sink findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $index breaks at [$sink getName]" }
  }
}

set chain_count [expr {$scan_chains_clk + $scan_chains_hclk}]
set chain_of [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  foreach flop [trace_chain $index] { dict set chain_of $flop $index }
}

proc chain_clock {flop} {
  set root [lindex [clock_root [[$flop findITerm CLK] getNet]] 0]
  while {[llength [$root getBTerms]] == 0} {
    set gate [driver_inst $root]
    if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} { error "no clock port above [$flop getName]" }
    set root [lindex [clock_root [[$gate findITerm CLK] getNet]] 0]
  }
  return [[lindex [$root getBTerms] 0] getName]
}

# A new flop goes in after the nearest chain cell of its clock. QN inverts, and the shift check finds each chain's
# polarity from its own stream, so one more cell only turns the polarity of the cells behind it.
foreach flop $new_flops {
  set clock [chain_clock $flop]
  lassign [inst_center $flop] x y
  set best ""
  dict for {cell index} $chain_of {
    if {[dict exists $new_flop_set $cell]} { continue }
    set gap [distance $cell $x $y]
    if {$best eq "" || $gap < $best_gap} {
      if {[chain_clock $cell] ne $clock} { continue }
      set best $cell
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no scan chain on $clock for [$flop getName]" }
  set output [[$best findITerm QN] getNet]
  set followers [scan_sinks $output]
  set next [lindex $followers 0]
  if {[string match *dbBTerm* $next]} {
    set next_net [$next getNet]
    set driver [driver_inst $next_net]
    set next_pin [expr {$driver ne "" && [is_buffer $driver] ? [$driver findITerm A] : ""}]
  } else {
    set next_pin [$next findITerm SI]
  }
  if {$next_pin eq ""} { error "cannot join the chain after [$best getName]" }
  set flop_output [[$flop findITerm QN] getNet]
  if {$flop_output eq "NULL"} {
    set flop_output [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm QN] connect $flop_output
  }
  set into [$next_pin getNet]
  [$flop findITerm SI] connect $into
  $next_pin disconnect
  $next_pin connect $flop_output
  dict set chain_of $flop [dict get $chain_of $best]
  dict set touched_nets [$into getName] 1
  dict set touched_nets [$flop_output getName] 1

  # scan enable from the neighbor's branch of the scan_en tree
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched_nets [$enable getName] 1
  puts "scan [$flop getName] in chain [dict get $chain_of $best] after [$best getName]"
}

set report [open $report_dir/scan_chains.rpt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $index]
  puts $report "chain $index clock [chain_clock [lindex $chain 0]] length [llength $chain] scan_in\[$index\] [[lindex $chain 0] getName] scan_out\[$index\] [[lindex $chain end] getName]"
}
close $report

# wires of the nets that were changed
proc touch_cells {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] 1 }
    }
  }
}
touch_cells $new_cells
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![dict exists $base_unrouted [$net getName]]} { dict set touched_nets [$net getName] 1 }
}
proc destroy_wires {} {
  dict for {name flag} $::touched_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires
global_route -end_incremental

# repair
# Only new cells and the touched nets may change: every other cell and net is held while repair runs.
proc hold_others {flag} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} { $inst setDoNotTouch $flag }
  }
  foreach net [$block getNets] {
    if {![dict exists $::touched_nets [$net getName]]} { $net setDoNotTouch $flag }
  }
}

estimate_parasitics -global_routing
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
hold_others 1
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_estimate -skip_last_gasp
hold_others 0

# Repair shifts a few held cells by a site to make room, so they go back to their places and the new cells are
# legalized around them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} { continue }
  lassign [dict get $base_cells $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] && ![dict exists $new_names $name]} { lappend repair_cells $inst }
}
puts "repair cells: [llength $repair_cells]"
global_route -start_incremental
with_base_locked { detailed_placement }
check_placement -verbose
touch_cells $repair_cells
destroy_wires
global_route -end_incremental
report_moved "repair"
foreach inst $repair_cells { dict set new_names [$inst getName] 1 }
set new_names [dict keys $new_names]

# detailed route
set eco_route_iterations 6
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![dict exists $base_unrouted [$net getName]]} {
    incr rerouted
  }
}
# The tracker band was already the most crowded part of the base, and the change adds a 48-way OR and encoder there.
# An incremental route of the touched nets alone did not close in it (about 3,000 violations left after a dozen
# iterations), so a short incremental try is followed, if it leaves violations, by a route of every signal net
# but the clock tree's from fresh guides, as the base's own route was made.
set drc_report $report_dir/eco_route_drc.rpt
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $drc_report {*}$route_layers -droute_end_iter $eco_route_iterations -verbose 1
set full_reroute [expr {[file size $drc_report] > 0}]
if {$full_reroute} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1
}
report_moved "detailed routing"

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

# reports
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_eco_paths $report_dir/eco_paths.rpt
write_timing_report $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
report_design_area > $report_dir/eco_area.rpt
set report [open $report_dir/eco_changes.rpt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "new flops [llength $new_flops]"
puts $report "new cells in the ECO rows $in_rows"
puts $report "repair cells [llength $repair_cells]"
puts $report "hold pin cells $hold_pin_count"
puts $report "nets rerouted $rerouted"
puts $report "full reroute $full_reroute"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

# views
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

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
