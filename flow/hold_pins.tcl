# Hold margin for the switch top: one delay cell on each endpoint pin whose hold slack at the fast corner lies under
# the top's margin, on a routed design with extracted parasitics.
#
# The caller has both corners loaded, the SPEF read for each corner and the constraints read after it, so that the
# port budgets refer to the mean clock arrival over the wires, as sign-off's do. Hold is read at the fast corner,
# and the setup guard at the slow one. Every cell but the new ones is locked while they are placed, and only the
# nets whose pins changed are routed again.

proc hold_pins_extract {tag} {
  global report_dir sdc_func
  set spef $report_dir/${tag}.spef
  read_open_parasitics $spef $sdc_func
  file delete $spef
}

# endpoint pins of instances under the target, worst first, as {pin hold_slack setup_slack} in ps; a path from an
# input port has a target higher by port_extra
proc hold_pins_under {target {port_extra 0}} {
  set block [ord::get_db_block]
  set found {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$target + $port_extra}]] {
    set name [get_full_name [$path pin]]
    if {[$block findITerm $name] eq "NULL"} { continue }
    set hold [expr {[$path slack] * 1e12}]
    set from_port [expr {[string first / [get_full_name [[$path startpoint] pin]]] < 0}]
    if {!$from_port && $hold >= $target} { continue }
    set setup_paths [find_timing_paths -path_delay max -corner slow -to [get_pins $name]]
    set setup [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] * 1e12 : "inf"}]
    lappend found [list $name $hold $setup]
  }
  return $found
}

proc hold_pins_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::hold_pins_nets [$net getName] 1 }
  }
}

# One round: a cell before each pin under the target whose setup slack keeps the guard, the new cells placed with
# every other cell locked, and their nets routed again. Returns the number of cells added.
proc hold_pins_round {round target guard cell report {port_extra 0}} {
  global signal_layers report_dir
  set block [ord::get_db_block]
  set pins [hold_pins_under $target $port_extra]
  set chosen {}
  foreach entry $pins {
    lassign $entry name hold setup
    if {$setup ne "inf" && $setup < $guard} {
      puts $report "round $round skip $name hold [format %.3f $hold] setup [format %.3f $setup]"
      continue
    }
    lappend chosen $name
    puts $report "round $round cell $name hold [format %.3f $hold] setup [format %.3f $setup]"
  }
  puts $report "round $round endpoints under $target ps: [llength $pins], cells: [llength $chosen]"
  flush $report
  if {![llength $chosen]} { return 0 }

  global_route -start_incremental
  set ::hold_pins_nets [dict create]
  set new_cells {}
  foreach name $chosen {
    set net [[$block findITerm $name] getNet]
    dict set ::hold_pins_nets [$net getName] 1
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_pin${round}_ \
      -net_name hold_pin${round}_net_]
    lappend new_cells [$block findInst [get_full_name $inst]]
  }

  # place the new cells alone
  set locked {}
  set new_names [dict create]
  foreach inst $new_cells { dict set new_names [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  without_partial_blockages {
    detailed_placement
    check_placement -verbose
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # route the changed nets again
  foreach inst $new_cells { hold_pins_touch $inst }
  dict for {name flag} $::hold_pins_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
  set drc $report_dir/hold_pins_route_$round.rpt
  detailed_route -output_drc $drc {*}$route_layers -verbose 1
  if {[file exists $drc] && [file size $drc] > 0} { error "hold pins: routing of round $round left violations ($drc)" }
  puts $report "round $round nets routed again: [dict size $::hold_pins_nets]"
  flush $report
  return [llength $new_cells]
}

# Rounds until no pin under the target can take a cell, or the rounds run out.
proc hold_pins_repair {tag target guard cell rounds report_file {port_extra 0}} {
  set report [open $report_file w]
  puts $report "target $target ps, $port_extra ps more from input ports, setup guard $guard ps, cell $cell"
  hold_pins_extract $tag
  puts $report "before: worst hold [format %.3f [sta::worst_slack -min]] ps,\
    worst setup [format %.3f [sta::worst_slack -max]] ps"
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added [hold_pins_round $round $target $guard $cell $report $port_extra]
    if {!$added} { break }
    incr total $added
    hold_pins_extract $tag
  }
  set left [hold_pins_under $target $port_extra]
  puts $report "after: cells added $total, endpoints under $target ps [llength $left],\
    worst hold [format %.3f [sta::worst_slack -min]] ps,\
    worst setup [format %.3f [sta::worst_slack -max]] ps"
  close $report
  return $total
}
