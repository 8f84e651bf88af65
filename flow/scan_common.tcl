proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

# scan cells by clock, as a dict of instance to clock name in the order of all_registers
proc scan_flops_by_clock {} {
  set block [ord::get_db_block]
  set clock_of [dict create]
  foreach clock {clk hclk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $register]]
      if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
      dict set clock_of $inst $clock
    }
  }
  set scan_count [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
  if {$scan_count != [dict size $clock_of]} {
    error "[expr {$scan_count - [dict size $clock_of]}] scan cells are clocked by neither clk nor hclk"
  }
  return $clock_of
}

# A synchronizer first stage takes its D from a flop of the other clock, through at most the gates of its
# synchronous reset, so the search goes three cells back.
proc source_flops {flop depth clock_of} {
  set found {}
  set frontier [list [$flop findITerm D]]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set driver [driver_inst [$iterm getNet]]
      if {$driver eq ""} { continue }
      if {[dict exists $clock_of $driver]} {
        lappend found $driver
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc synchronizer_first_stages {clock_of} {
  set first_stages {}
  dict for {flop clock} $clock_of {
    foreach source [source_flops $flop 3 $clock_of] {
      if {[dict get $clock_of $source] ne $clock} {
        lappend first_stages $flop
        break
      }
    }
  }
  return $first_stages
}

# no chain may end on a synchronizer first stage
proc move_first_stage_from_tail {chain first_stages} {
  if {[lsearch -exact $first_stages [lindex $chain end]] < 0} { return $chain }
  for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
    if {[lsearch -exact $first_stages [lindex $chain $position]] < 0} { break }
  }
  set tail [lindex $chain $position]
  return [linsert [lreplace $chain $position $position] end $tail]
}
