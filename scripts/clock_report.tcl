source [file join [file dirname [info script]] .. flow settings.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set database $build_dir/4_cts.odb
if {[info exists ::env(DATABASE)]} { set database $::env(DATABASE) }

read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL" || [llength [$clock_net getSWires]] > 0} {
  extract_open $report_dir/clock_report.spef
  foreach corner $timing_corners { read_spef -corner $corner $report_dir/clock_report.spef }
  file delete $report_dir/clock_report.spef
} else {
  estimate_parasitics -placement
}

# The tree is measured as built, so the derates for variation are taken off.
unset_timing_derate

set failed 0
set report [open $report_dir/clock_report.rpt w]
foreach corner $timing_corners {
  report_clock_latency -clock clk -corner $corner > $report_dir/clock_latency_$corner.rpt
  set handle [open $report_dir/clock_latency_$corner.rpt]
  set text [read $handle]
  close $handle
  set earliest ""
  set latest ""
  foreach line [split $text "\n"] {
    if {$earliest eq "" && [regexp {^\s+(-?[\d.]+)\s{2,}network latency (\S+)} $line -> value pin]} {
      set earliest [list $value $pin]
    } elseif {$latest eq "" && [regexp {^\s+(-?[\d.]+) network latency (\S+)} $line -> value pin]} {
      set latest [list $value $pin]
    }
  }
  if {$earliest eq "" || $latest eq ""} {
    puts $report "FAIL $corner: no latency found"
    incr failed
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts $report [format "%s %s: insertion %.1f ps (limit %.0f) at %s, skew %.1f ps (limit %.0f), earliest %s" \
    $verdict $corner $insertion $insertion_limit [lindex $latest 1] $skew $skew_limit [lindex $earliest 1]]
}
close $report
puts [read [set handle [open $report_dir/clock_report.rpt]]]
close $handle
if {$failed} { exit 1 }
