source [file join [file dirname [info script]] scan_common.tcl]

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
set clock_of [scan_flops_by_clock]
set clk_flops {}
set hclk_flops {}
dict for {flop clock} $clock_of { lappend ${clock}_flops $flop }

set first_stages [synchronizer_first_stages $clock_of]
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
  set chain [move_first_stage_from_tail $chain $first_stages]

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
