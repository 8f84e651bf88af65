source [file join [file dirname [info script]] scan_common.tcl]

# Once the tree is built, each chain stays on a clock leaf where it can, and moves only to a leaf that the clock
# reaches no later than the one it leaves, within scan_order_window. A hop inside a leaf keeps hold through clock to
# output alone, and so does a hop to an earlier leaf.

proc distance {point inst} {
  lassign [inst_center $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Repair buffers some scan nets with inverter pairs as well as buffers.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match BUF* $master] || [string match INV* $master]) && [$inst findITerm A] ne "NULL"}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the scan flop whose SI a net reaches through buffers and inverters, or "" at the chain's end
proc next_scan_flop {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[is_buffer $inst]} { lappend frontier [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

# the net that feeds the first SI of a chain, behind the port's buffers
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      error "scan_in\[$index\] reaches no scan input through a line of buffers and inverters"
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# The buffer at each scan_out port takes the last flop of its chain straight from QN, as in the first stitch. The
# cells that repair put between them can be shared with the functional logic, so they are left behind, and those
# that served only the old order are removed below.
proc chain_tail {index} {
  set driver [driver_inst [[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a port buffer"
  }
  return [$driver findITerm A]
}

proc chain_figures {chain} {
  global leaf_of arrival_of dbu
  set hops 0
  set later 0
  set worst 0.0
  set length 0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    incr length [distance [inst_center $launch] $capture]
    if {[dict get $leaf_of $launch] eq [dict get $leaf_of $capture]} { continue }
    incr hops
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    if {$skew > 0} {
      incr later
      set worst [expr {max($worst, $skew)}]
    }
  }
  return [list [llength $chain] [llength [lsort -unique [lmap flop $chain { dict get $leaf_of $flop }]]] $hops $later \
    [format %.1f $worst] [format %.0f [expr {$length / double($dbu)}]]]
}

# The next flop is the nearest of those on the current leaf and of those on leaves whose arrival lies within the
# window of the latest leaf left. A change of leaf counts as scan_leaf_change longer, so the chain finishes a leaf
# nearby before it moves on.
proc order_by_arrival {flops start window penalty} {
  global leaf_of arrival_of
  set sums [dict create]
  set counts [dict create]
  set points [dict create]
  foreach flop $flops {
    set leaf [dict get $leaf_of $flop]
    dict incr counts $leaf
    if {![dict exists $sums $leaf]} { dict set sums $leaf 0.0 }
    dict set sums $leaf [expr {[dict get $sums $leaf] + [dict get $arrival_of $flop]}]
    dict set points $flop [inst_center $flop]
  }
  set leaf_arrival [dict map {leaf sum} $sums { expr {$sum / [dict get $counts $leaf]} }]

  lassign $start x y
  set current ""
  set remaining $flops
  set order {}
  while {[llength $remaining]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $counts] { dict get $leaf_arrival $leaf }]]
    set best -1
    set best_cost 0
    set index 0
    foreach flop $remaining {
      set leaf [dict get $leaf_of $flop]
      if {$leaf eq $current || [dict get $leaf_arrival $leaf] >= $latest - $window} {
        lassign [dict get $points $flop] fx fy
        set cost [expr {abs($fx - $x) + abs($fy - $y) + ($leaf eq $current ? 0 : $penalty)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      incr index
    }
    set flop [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    set current [dict get $leaf_of $flop]
    dict incr counts $current -1
    if {[dict get $counts $current] == 0} { dict unset counts $current }
    lappend order $flop
    lassign [dict get $points $flop] x y
  }
  return $order
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_of [scan_flops_by_clock]
set first_stages [synchronizer_first_stages $clock_of]

# leaves and arrivals at the hold corner
set leaf_of [dict create]
set arrival_of [dict create]
dict for {flop clock} $clock_of {
  dict set leaf_of $flop [[[$flop findITerm CLK] getNet] getName]
  dict set arrival_of $flop [clock_pin_arrival [$flop findITerm CLK]]
}

# chains as the first stitch left them
set chain_count [expr {$scan_chains_clk + $scan_chains_hclk}]
set heads {}
set tails {}
set chains_before {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
  set chain {}
  set flop [next_scan_flop [lindex $heads end]]
  while {$flop ne ""} {
    if {[llength $chain] > [dict size $clock_of]} { error "scan chain $index does not end" }
    lappend chain $flop
    set flop [next_scan_flop [output_net $flop]]
  }
  lappend chains_before $chain
}
set stitched [tcl::mathop::+ {*}[lmap chain $chains_before { llength $chain }]]
if {$stitched != [dict size $clock_of]} { error "chains hold $stitched of [dict size $clock_of] scan flops" }

# Each clock's flops are taken from west to east and cut into chains of equal length, as in the first stitch. The
# hclk chain is the last, as the constraints time it.
set chains_after {}
foreach clock {clk hclk} count [list $scan_chains_clk $scan_chains_hclk] {
  set by_x {}
  dict for {flop flop_clock} $clock_of {
    if {$flop_clock eq $clock} { lappend by_x [list $flop [lindex [inst_center $flop] 0]] }
  }
  set sequence [lmap item [lsort -integer -index 1 $by_x] { lindex $item 0 }]
  for {set part 0} {$part < $count} {incr part} {
    set index [llength $chains_after]
    set first [expr {$part * [llength $sequence] / $count}]
    set last [expr {($part + 1) * [llength $sequence] / $count - 1}]
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set chain [order_by_arrival [lrange $sequence $first $last] $start $scan_order_window \
      [expr {round($scan_leaf_change * $dbu)}]]
    lappend chains_after [move_first_stage_from_tail $chain $first_stages]
  }
}

# stitching
set old_nets {}
foreach chain $chains_after head $heads tail $tails {
  set previous $head
  foreach flop $chain {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }
  if {[$tail getNet] ne $previous} {
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }
}

# buffers that fed only the old order
# Nets are looked up by name, since one net can come up again after an earlier pass has removed it.
set removed 0
set names [lsort -unique $old_nets]
while {[llength $names]} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]]
  set driver [driver_inst $net]
  if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} { continue }
  set input [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend names $input
}

# report
set report [open $report_dir/scan_order.rpt w]
puts $report "window $scan_order_window ps, buffers removed $removed"
puts $report "figures of each chain before and after: hops between leaves, hops to a later leaf, the worst such, length"
puts $report [format "%-6s %-5s %7s %7s %7s %7s %9s %8s   %7s %7s %7s %8s" chain clock cells leaves hops later worst_ps length_um \
  hops later worst_ps length_um]
set totals_before {0 0 0 0.0 0}
set totals_after {0 0 0 0.0 0}
for {set index 0} {$index < $chain_count} {incr index} {
  set before [chain_figures [lindex $chains_before $index]]
  set after [chain_figures [lindex $chains_after $index]]
  set clock [dict get $clock_of [lindex $chains_after $index 0]]
  puts $report [format "%-6d %-5s %7d %7d %7d %7d %9s %8s   %7d %7d %7s %8s" $index $clock [lindex $after 0] [lindex $after 1] \
    {*}[lrange $before 2 end] {*}[lrange $after 2 end]]
  foreach name {totals_before totals_after} figures [list $before $after] {
    set $name [list [expr {[lindex [set $name] 0] + [lindex $figures 2]}] [expr {[lindex [set $name] 1] + [lindex $figures 3]}] \
      0 [expr {max([lindex [set $name] 3], [lindex $figures 4])}] [expr {[lindex [set $name] 4] + [lindex $figures 5]}]]
  }
}
puts $report "before: [lindex $totals_before 0] hops between leaves, [lindex $totals_before 1] to a later leaf\
  (worst [lindex $totals_before 3] ps), [lindex $totals_before 4] um"
puts $report "after: [lindex $totals_after 0] hops between leaves, [lindex $totals_after 1] to a later leaf\
  (worst [lindex $totals_after 3] ps), [lindex $totals_after 4] um"
close $report
puts "scan order: [lindex $totals_before 0] hops between leaves before, [lindex $totals_after 0] after,\
  $removed buffers removed"
