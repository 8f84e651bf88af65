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

# Cells are ordered along x, then the west half runs north and the east half back south, so both chain ends lie at
# the south edge beside the chain's pins.
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[inst_center $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# scan cells by clock
set hclk_flops {}
set clk_flops {}
set clock_of [dict create]
foreach clock {clk hclk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    dict set clock_of $inst $clock
    lappend ${clock}_flops $inst
  }
}
set scan_count [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$scan_count != [dict size $clock_of]} {
  error "[expr {$scan_count - [dict size $clock_of]}] scan cells are clocked by neither clk nor hclk"
}

# A synchronizer first stage takes its D from a flop of the other clock, through at most the gates of its
# synchronous reset, so the search goes three cells back.
proc source_flops {flop depth} {
  set found {}
  set frontier [list [$flop findITerm D]]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set driver [driver_inst [$iterm getNet]]
      if {$driver eq ""} { continue }
      if {[dict exists $::clock_of $driver]} {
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

set first_stages {}
dict for {flop clock} $clock_of {
  foreach source [source_flops $flop 3] {
    if {[dict get $clock_of $source] ne $clock} {
      lappend first_stages $flop
      break
    }
  }
}
puts "synchronizer first stages: [llength $first_stages]"

# chains
set clk_by_x [lsort -integer -index 1 [lmap flop $clk_flops { list $flop {*}[inst_center $flop] }]]
set chains {}
for {set strip 0} {$strip < $scan_chains_clk} {incr strip} {
  set first [expr {$strip * [llength $clk_by_x] / $scan_chains_clk}]
  set last [expr {($strip + 1) * [llength $clk_by_x] / $scan_chains_clk - 1}]
  lappend chains [order_strip [lmap entry [lrange $clk_by_x $first $last] { lindex $entry 0 }]]
}
set hclk_chain [order_strip $hclk_flops]

# The hclk chain is the last one, as the constraints time it, and the clk strips take the others from west to east.
set hclk_index $scan_chains_clk
set chain_of_index [dict create $hclk_index $hclk_chain]
for {set index 0} {$index < $scan_chains_clk} {incr index} {
  dict set chain_of_index $index [lindex $chains $index]
}

# stitching
set report [open $report_dir/scan_chains.rpt w]
foreach index [lsort -integer [dict keys $chain_of_index]] {
  set chain [dict get $chain_of_index $index]

  # no chain may end on a synchronizer first stage
  if {[lsearch -exact $first_stages [lindex $chain end]] >= 0} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {[lsearch -exact $first_stages [lindex $chain $position]] < 0} { break }
    }
    set tail [lindex $chain $position]
    set chain [linsert [lreplace $chain $position $position] end $tail]
  }

  set scan_in_net [[$block findBTerm scan_in\[$index\]] getNet]
  set previous $scan_in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The netlist ties each scan_out through a buffer, whose input now takes the last cell of the chain.
  set scan_out [$block findBTerm scan_out\[$index\]]
  set port_driver [driver_inst [$scan_out getNet]]
  if {$port_driver ne "" && [$port_driver findITerm A] ne "NULL"} {
    [$port_driver findITerm A] connect $previous
  } else {
    if {$port_driver ne ""} { odb::dbInst_destroy $port_driver }
    $scan_out connect $previous
  }

  puts $report "chain $index clock [dict get $clock_of [lindex $chain 0]] length [llength $chain] scan_in\[$index\] [[lindex $chain 0] getName] scan_out\[$index\] [[lindex $chain end] getName]"
}
close $report

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
