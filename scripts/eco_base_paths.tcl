source [file join [file dirname [info script]] .. flow settings.tcl]

set step $::env(PATH_STEP)
set path_count 20
set search_count 5000
set netlist_file $report_dir/eco_netlist.txt
set paths_file $report_dir/base_paths.txt
set table_file $report_dir/eco_base_paths.rpt

set timing_corners {slow}
read_libraries
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# The constraints follow the SPEF, as in the final hold check, so that the port budgets' mean clock arrival sees the
# extracted wires.
proc read_timing {spef} {
  global rcx_rules sdc_func
  set_wire_values
  extract_open $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints $sdc_func
}

# worst late path through exactly these pins and edges, or nothing
proc time_path {pins edges} {
  set through {}
  foreach pin [lrange $pins 0 end-1] edge [lrange $edges 0 end-1] { lappend through -${edge}_through $pin }
  set found [find_timing_paths -path_delay max {*}$through -[lindex $edges end]_to [lindex $pins end]]
  if {[llength $found] == 0} { return "" }
  set path [lindex $found 0]
  set names [lmap point [get_property $path points] { get_full_name [$point pin] }]
  if {$names ne [lmap pin $pins { get_full_name $pin }]} { return "" }
  return [get_property $path slack]
}

switch $step {
  netlist {
    set handle [open $netlist_file w]
    foreach inst [$block getInsts] { puts $handle [list cell [$inst getName] [[$inst getMaster] getName]] }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { continue }
      puts $handle [list net [$net getName] {*}[net_pins $net]]
    }
    close $handle
  }

  select {
    # the ECO's cells and nets
    set eco_cells [dict create]
    set eco_nets [dict create]
    set handle [open $netlist_file]
    while {[gets $handle line] >= 0} {
      set pins [lassign $line kind name]
      if {$kind eq "cell"} { dict set eco_cells $name [lindex $pins 0] } else { dict set eco_nets $name $pins }
    }
    close $handle
    if {[dict size $eco_cells] == 0 || [dict size $eco_nets] == 0} { error "$netlist_file holds no cells or nets" }

    read_timing $report_dir/base_SS.spef

    # A path is kept when every cell on it keeps its master and every net on it keeps its pins in the ECO.
    set candidates [find_timing_paths -path_delay max -group_path_count $search_count -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    set changed 0
    foreach path $candidates {
      if {[llength $kept] == $path_count} { break }
      set touched 0
      set pins {}
      set edges {}
      foreach point [get_property $path points] {
        set pin [$point pin]
        lappend pins $pin
        lappend edges [dict get {^ rise v fall} [$point edge]]
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
          set term [$block findBTerm [get_full_name $pin]]
          if {$term eq "NULL"} { error "no terminal for [get_full_name $pin]" }
        } else {
          set inst [$term getInst]
          set name [$inst getName]
          if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne [[$inst getMaster] getName]} { set touched 1 }
        }
        set net [$term getNet]
        if {$net eq "NULL"} { continue }
        set name [$net getName]
        if {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [net_pins $net]} { set touched 1 }
      }
      if {$touched} {
        incr changed
        continue
      }

      # the search by pins must give back the path that was found
      set slack [get_property $path slack]
      set again [time_path $pins $edges]
      if {$again eq "" || abs($again - $slack) > 0.001} {
        error "the path to [get_full_name [lindex $pins end]] times at '$again' ps by its pins, not $slack ps"
      }
      lappend kept [list $slack $pins $edges]
    }
    if {[llength $kept] < $path_count} {
      error "[llength $kept] of the [llength $candidates] worst paths miss the ECO's changes, $path_count are needed"
    }

    set handle [open $paths_file w]
    set index 0
    foreach entry $kept {
      lassign $entry slack pins edges
      puts $handle "path [incr index] slack [format %.3f $slack]"
      puts $handle "startpoint [get_full_name [lindex $pins 0]]"
      puts $handle "endpoint [get_full_name [lindex $pins end]]"
      foreach pin $pins edge $edges { puts $handle "pin [get_full_name $pin] $edge" }
    }
    close $handle
    puts "paths kept $path_count, passed over $changed that the ECO changes"
  }

  compare {
    set count 0
    set handle [open $paths_file]
    while {[gets $handle line] >= 0} {
      set words [split $line " "]
      switch -- [lindex $words 0]/[llength $words] {
        path/4 {
          set count [lindex $words 1]
          set base_slack($count) [lindex $words 3]
          set pin_names($count) {}
          set edges($count) {}
        }
        startpoint/2 - endpoint/2 { set [lindex $words 0]($count) [lindex $words 1] }
        pin/3 {
          lappend pin_names($count) [lindex $words 1]
          lappend edges($count) [lindex $words 2]
        }
        default { error "$paths_file: cannot read '$line'" }
      }
    }
    close $handle
    if {$count != $path_count} { error "$paths_file holds $count paths, not $path_count" }

    read_timing $report_dir/eco_SS.spef

    set missing 0
    set differences {}
    set handle [open $table_file w]
    puts $handle [format "%-4s %-58s %-58s %9s %9s %9s" path startpoint endpoint base eco difference]
    for {set index 1} {$index <= $count} {incr index} {
      if {$startpoint($index) ne [lindex $pin_names($index) 0] || $endpoint($index) ne [lindex $pin_names($index) end]} {
        error "path $index: its pins do not run from its startpoint to its endpoint"
      }
      set pins [lmap name $pin_names($index) { sta::find_pin $name }]
      set slack ""
      if {"NULL" ni $pins && "" ni $pins} { set slack [time_path $pins $edges($index)] }
      if {$slack eq ""} {
        incr missing
        set columns [list "not found" ""]
      } else {
        set difference [expr {$slack - $base_slack($index)}]
        lappend differences $difference
        set columns [list [format %.2f $slack] [format %+.2f $difference]]
      }
      puts $handle [format "%-4d %-58s %-58s %9.2f %9s %9s" $index $startpoint($index) $endpoint($index) \
        $base_slack($index) {*}$columns]
    }
    puts $handle ""
    puts $handle "setup slack in ps at SS in mode func"
    puts $handle "paths found in the ECO: [llength $differences] of $count"
    if {[llength $differences] > 0} {
      set sorted [lsort -real $differences]
      puts $handle [format "difference from %+.2f to %+.2f ps, mean %+.2f ps" [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
    }
    close $handle
    if {$missing > 0} { error "$missing of $count base paths are not found in the ECO, see $table_file" }
  }

  default { error "unknown step $step" }
}
