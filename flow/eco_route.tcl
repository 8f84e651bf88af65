source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set started [clock seconds]
eco_open $build_dir/6_1_eco_place.odb
source $build_dir/6_1_eco_state.tcl
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]

proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    lappend shapes [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc violation_nets {file} {
  set nets [dict create]
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {![regexp {srcs:(.*)$} $line -> sources]} { continue }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
    }
  }
  close $handle
  return [dict keys $nets]
}

proc violation_count {file} {
  set count 0
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $handle
  return $count
}

# The router ends a call with violations left when their count stops falling, and a further call goes on from its
# wires. The route is continued so, without taking any net up, as long as each call lowers the count, at most three
# times. Returns the counts after each call.
proc continue_route {drc_report route_layers} {
  set counts {}
  set count [violation_count $drc_report]
  for {set call 1} {$call <= 3 && $count > 0} {incr call} {
    detailed_route -output_drc $drc_report {*}$route_layers -verbose 1 {*}$::base_first
    set after [violation_count $drc_report]
    lappend counts $after
    puts "continued route $call: $count violations before, $after after"
    if {$after >= $count} { break }
    set count $after
  }
  return $counts
}

# A held net's wire becomes special wire, which the router neither moves nor routes, and comes back after the route.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $swire]
}

proc release_net {entry} {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# base wires
# Each routed net that the change does not touch keeps a copy of its wire on a holder net without pins, so that
# the revert pass below can give it back.
set copies [dict create]
set holders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_nets [$net getName]]} { continue }
  set holder [odb::dbNet_create $block eco_base_wire_[llength $holders]]
  lappend holders $holder
  set copy [odb::dbWire_create $holder]
  $copy append $wire
  $copy detach
  dict set copies [$net getName] [list $copy [wire_shapes $wire]]
}
puts "base wires held aside: [dict size $copies]"
# Every route call below routes the base's nets first and lets them give way last, so that the router makes room by
# moving the change's own nets, which are rerouted anyway, before it moves a base net. OpenROAD's router has no such
# order, so the stage needs the layout hook that gives it.
if {![llength [info procs hook_route_first]]} { error "no route order: the layout hooks define no hook_route_first" }
set ::base_first [hook_route_first [dict keys $copies]]

# overflow of the global route
# The overflow is measured against every free track. The layer adjustment that the base's route keeps for the detailed
# router would count the base's own wires in the tracker band, which fill more than three quarters of the tracks
# there, as the change's overflow: at 0.25 it marked 1,582 gcells, at 0 it marks 765. The route itself keeps it.
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_place.rpt
set overflow [dict create]
set handle [open $report_dir/eco_congestion_place.rpt r]
while {[gets $handle line] >= 0} {
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    set gcell [expr {round(($x1 - $x0) * $dbu)}]
    dict set overflow "[expr {round($x0 * $dbu) / $gcell}] [expr {round($y0 * $dbu) / $gcell}]" 1
  }
}
close $handle
puts "gcells over capacity: [dict size $overflow]"
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# nets taken up
# An incremental route of the changed nets alone does not close in the tracker band (record eco_route_cause). Every
# signal net whose wire crosses three or more gcells that the global route of the change overflows is taken up too.
set eco_crossed_gcells 3
set taken_up 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set crossed [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} { continue }
    for {set gx [expr {[$shape xMin] / $gcell}]} {$gx <= [$shape xMax] / $gcell} {incr gx} {
      for {set gy [expr {[$shape yMin] / $gcell}]} {$gy <= [$shape yMax] / $gcell} {incr gy} {
        if {[dict exists $overflow "$gx $gy"]} { dict set crossed "$gx $gy" 1 }
      }
    }
  }
  if {[dict size $crossed] >= $eco_crossed_gcells} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
}
puts "nets taken up across the overflow: $taken_up"

# nets held
# Every other wire is held, but for two kinds of net. A changed net that kept its wire has gained a pin, which a held
# wire cannot reach. A signal net whose wire on M1 to M3 passes within 0.2 um of a new cell may have to give way to
# its pins.
set margin [expr {round(0.2 * $dbu)}]
set bucket [expr {2 * $dbu}]
set new_boxes [dict create]
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend new_boxes "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

proc beside_new_cell {wire} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2 M3}} { continue }
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
      for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
        if {![dict exists $::new_boxes "$bx $by"]} { continue }
        foreach box [dict get $::new_boxes "$bx $by"] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
        }
      }
    }
  }
  return 0
}

set held {}
set beside 0
set touched_free 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  if {[dict exists $touched_nets [$net getName]]} {
    incr touched_free
    continue
  }
  if {[$net getSigType] ne "CLOCK" && [beside_new_cell $wire]} {
    incr beside
    continue
  }
  lappend held [hold_net $net]
}
puts "nets held: [llength $held], changed nets free: $touched_free, free beside new cells: $beside"

# route of the changed and the taken-up nets
# If the held wires shut a pin in, the route runs again with every wire free to move.
set drc_report $report_dir/eco_route_drc.rpt
global_route -congestion_report_file $report_dir/eco_congestion.rpt
set held_route 1
if {[catch { detailed_route -output_drc $drc_report {*}$route_layers -verbose 1 {*}$::base_first } message]} {
  puts "route with held nets stopped: $message"
  set held_route 0
  foreach entry $held { release_net $entry }
  set held {}
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1 {*}$::base_first
}
foreach entry $held { release_net $entry }
detailed_route -check_only -output_drc $drc_report {*}$route_layers
set route_violations [violation_count $drc_report]
set continued [list [continue_route $drc_report $route_layers]]

# Where violations are left, the route is first continued from its wires. The nets at the violations that a continued
# route leaves are then taken up and routed again, and that route is continued in turn.
set ripped 0
for {set round 1} {$round <= 3 && [violation_count $drc_report] > 0} {incr round} {
  global_route -start_incremental
  foreach name [violation_nets $drc_report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1 {*}$::base_first
  puts "rip-up round $round: [violation_count $drc_report] violations left"
  lappend continued [continue_route $drc_report $route_layers]
}

# Only if that does not close is every signal net but the clock tree's routed again.
set full_reroute [expr {[violation_count $drc_report] > 0}]
if {$full_reroute} {
  destroy_signal_wires
  global_route -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1 {*}$::base_first
}

# revert pass
# A base net whose wire the route changed gets its base wire back. Where that wire meets a violation, the net takes
# the route's wire again, until no base wire that was given back meets one.
set changed {}
dict for {name entry} $copies {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne [lindex $entry 1]} { lappend changed $name }
}
set moved_by_route [llength $changed]
puts "base nets that the route changed: $moved_by_route"
set routed [dict create]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { $wire detach }
  dict set routed $name $wire
  [lindex [dict get $copies $name] 0] attach $net
}
for {set round 1} {$round <= 12} {incr round} {
  set report $report_dir/eco_revert_$round.rpt
  detailed_route -check_only -output_drc $report {*}$route_layers
  set back 0
  foreach name [violation_nets $report] {
    if {![dict exists $routed $name]} { continue }
    set net [$block findNet $name]
    [$net getWire] detach
    set wire [dict get $routed $name]
    if {$wire ne "NULL"} { $wire attach $net }
    dict unset routed $name
    incr back
  }
  puts "revert round $round: [violation_count $report] violations, $back nets take the route's wire again, [dict size $routed] keep the base's"
  if {$back == 0} { break }
}

# the wires that were not taken
dict for {name wire} $routed {
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name entry} $copies {
  if {![dict exists $routed $name]} { odb::dbWire_destroy [lindex $entry 0] }
}
foreach holder $holders { odb::dbNet_destroy $holder }

# final check
detailed_route -check_only -output_drc $drc_report {*}$route_layers
set left [violation_count $drc_report]
if {$left > 0} {
  detailed_route -output_drc $drc_report {*}$route_layers -droute_end_iter 64 -verbose 1 {*}$::base_first
  set left [violation_count $drc_report]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { error "net [$net getName] has no wire after the route" }
}

set handle [open $report_dir/eco_route.rpt w]
puts $handle "base wires held aside [dict size $copies]"
puts $handle "gcells over capacity [dict size $overflow]"
puts $handle "nets taken up across them $taken_up"
puts $handle "nets held [llength $held]"
puts $handle "changed nets free $touched_free"
puts $handle "nets free beside new cells $beside"
puts $handle "route with held nets $held_route"
puts $handle "violations after the route $route_violations"
puts $handle "violations after each continued call, after the route and after each rip-up round $continued"
puts $handle "nets taken up at violations after it $ripped"
puts $handle "full reroute $full_reroute"
puts $handle "base nets that the route changed $moved_by_route"
puts $handle "base nets given back their wires [dict size $routed]"
puts $handle "violations left $left"
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle
report_moved "detailed routing"
write_stage 6_2_eco_route
