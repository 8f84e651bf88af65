# database of a stage, timed as the flow times it
proc eco_open {database} {
  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_constraints $::sdc_func
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  set ::block [ord::get_db_block]
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
}

# what the later stages need to know of the base and the change
proc write_eco_state {file names} {
  set handle [open $file w]
  foreach name $names { puts $handle [list set $name [set ::$name]] }
  close $handle
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

