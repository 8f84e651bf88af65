source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_place.odb
read_constraints $sdc_func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked apart from their registers, so their clock pins
# leave the net now and join the register tree after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set sinks {}
    foreach sink [$net getITerms] {
      if {[[$sink getInst] getMaster] ne [$inst getMaster] && [[$sink getMTerm] getName] eq "CLK" &&
          [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend sinks $sink
      }
    }
    lappend macro_clock_pins [list $iterm $sinks]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_cells -max_skew $cts_max_skew

# Each macro gets a clock buffer at its pin edge. The macros ask 50 ps of hold on their write pins, more than the clock
# to output and inverter of their staging registers give, so the buffer is fed from the branch three levels above the
# leaves that took over those registers. The macros are then clocked ahead of their staging registers, and the write
# paths, which had about 100 ps of setup slack, give up some of it in place of thousands of hold buffers.
set macro_clock_levels 3
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macros_done {}
set macro_feeds {}
foreach entry $macro_clock_pins {
  lassign $entry iterm sinks
  set inst [$iterm getInst]
  if {[lsearch -exact $macros_done $inst] >= 0} { continue }
  lappend macros_done $inst
  set pin_box [$iterm getBBox]
  set x [expr {[$pin_box xMin] - round(($macro_halo + 0.5) * $dbu)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set branches {}
  foreach sink $sinks {
    set branch [$sink getNet]
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
      set driver [driver_inst $branch]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} { break }
      set branch [[$driver findITerm A] getNet]
    }
    if {[lsearch -exact $branches $branch] < 0} { lappend branches $branch }
  }
  set best ""
  set best_distance 0
  foreach branch $branches {
    set driver [driver_inst $branch]
    if {$driver eq ""} { continue }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock branch for [$inst getName]" }

  # Buffer and net are named apart, since a SPEF reader takes NAME:N for pin N of an instance NAME.
  set name [regsub -all {[.\[\]]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation [expr {$x - [$buffer_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block ${name}_clock]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  foreach pin {wclk rclk} { [$inst findITerm $pin] connect $macro_net }
  lappend macro_feeds [list $inst $buffer $sinks]
}

# timing with the tree
# The constraints follow the estimate, since the port budgets refer to the mean clock arrival of the tree with its
# wires, and setup repair mends hold misses as well.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_func

# macro clock lead
# Three levels lie at different depths of the tree, and a macro fed from a deep branch was clocked only 12 ps ahead
# of its staging registers, so its write pins needed hold buffers. Such a macro's buffer moves up one level at a
# time until the macro leads its registers by macro_clock_lead at FF. A step that would lead them by more than
# macro_clock_lead_max is taken back, since the macros are the earliest clock pins and set the skew. The write
# paths keep over 500 ps of setup slack at SS, and the parity macro's, the shortest, about 80 ps.
set report [open $report_dir/macro_clock.rpt w]
puts $report [format "%-28s %6s %8s" macro levels lead_ps]
foreach feed $macro_feeds {
  lassign $feed inst buffer sinks
  set sink_arrival [expr {[tcl::mathop::+ {*}[lmap sink $sinks { clock_pin_arrival $sink }]] / [llength $sinks]}]
  set input [$buffer findITerm A]
  set levels $macro_clock_levels
  set lead [expr {$sink_arrival - [clock_pin_arrival [$inst findITerm wclk]]}]
  while {$lead < $macro_clock_lead && $levels < $macro_clock_max_levels} {
    set branch [$input getNet]
    set driver [driver_inst $branch]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { break }
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set higher [expr {$sink_arrival - [clock_pin_arrival [$inst findITerm wclk]]}]
    if {$higher > $macro_clock_lead_max} {
      $input disconnect
      $input connect $branch
      estimate_parasitics -placement
      break
    }
    set lead $higher
    incr levels
  }
  puts $report [format "%-28s %6d %8.1f" [$inst getName] $levels $lead]
}
close $report

# scan chains in clock leaf order
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}

# reports
estimate_parasitics -placement
check_unconstrained $report_dir/cts_unconstrained.rpt
write_timing_report $report_dir/cts_timing.rpt
close [open $report_dir/cts_clock.rpt w]
foreach corner $timing_corners {
  report_clock_latency -corner $corner >> $report_dir/cts_clock.rpt
  report_clock_skew -corner $corner >> $report_dir/cts_clock.rpt
}
report_design_area > $report_dir/cts_area.rpt

write_stage 4_1_tree
