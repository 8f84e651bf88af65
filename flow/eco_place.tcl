source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set started [clock seconds]
set base_dir [file normalize $::env(BASE_DIR)]
set eco_netlist [file normalize $::env(ECO_NETLIST)]

eco_open $base_dir/6_final.odb

proc is_scan_cell {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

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

# netlist of the patched RTL
# The update drops the wires of every net that it changes. A base net that only gains loads keeps its wire, and the
# router adds the branches, so the wires are set aside during the update and put back on nets that lost no pin.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
  return [lsort $pins]
}

proc keeps_pins {net} {
  if {![dict exists $::base_pins [$net getName]]} { return 0 }
  set present [dict create]
  foreach pin [net_pins $net] { dict set present $pin 1 }
  foreach pin [dict get $::base_pins [$net getName]] {
    if {![dict exists $present $pin]} { return 0 }
  }
  return 1
}

remove_fillers
global_route -start_incremental
set base_pins [dict create]
set kept_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  dict set base_pins [$net getName] [net_pins $net]
  dict set kept_wires [$net getName] $wire
  $wire detach
}
source $::env(NETLIST_UPDATE)
set restored 0
# a wire whose net the update removed went with it
dict for {name wire} $kept_wires {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [keeps_pins $net]} {
    $wire attach $net
    incr restored
  } else {
    catch { odb::dbWire_destroy $wire }
  }
}
puts "nets that keep their wires through the update: $restored of [dict size $kept_wires]"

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

# A new AO21x1 abutting an AO211x2 broke GATE.ACTIVE.S.4 in a DRC draw, so new cells of either master keep a site
# free on each side.
proc pad_new_cells {} {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} { continue }
    if {[regexp {^(AO21x1|AO211x2)_ASAP7} [[$inst getMaster] getName]]} { lappend padded [$inst getName] }
  }
  if {[llength $padded] > 0} { set_placement_padding -instances $padded -left 1 -right 1 }
  puts "new cells padded: [llength $padded]"
}

pad_new_cells
set eco_place_density 0.8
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
# The incremental global route drops the wires of the nets that it routes again, so the wires that stay are set
# aside while it runs.
proc destroy_wires {} {
  set ::aside [dict create]
  dict for {name flag} $::touched_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    if {[keeps_pins $net]} {
      dict set ::aside $name $wire
      $wire detach
    } else {
      odb::dbWire_destroy $wire
    }
  }
  puts "touched nets that keep their wires: [dict size $::aside] of [dict size $::touched_nets]"
}

proc put_back_wires {} {
  dict for {name wire} $::aside {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [keeps_pins $net]} {
      $wire attach $net
    } else {
      catch { odb::dbWire_destroy $wire }
    }
  }
}
destroy_wires
global_route -end_incremental
put_back_wires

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
pad_new_cells
with_base_locked { detailed_placement }
check_placement -verbose
touch_cells $repair_cells
destroy_wires
global_route -end_incremental
put_back_wires
report_moved "repair"
foreach inst $repair_cells { dict set new_names [$inst getName] 1 }
set new_names [dict keys $new_names]
set new_flop_names [lmap flop $new_flops { $flop getName }]
set repair_names [lmap inst $repair_cells { $inst getName }]
write_eco_state $build_dir/6_1_eco_state.tcl {base_cells base_unrouted new_names new_flop_names repair_names touched_nets}
puts "stage time [expr {[clock seconds] - $started}] s"
write_stage 6_1_eco_place
