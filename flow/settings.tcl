set flow_dir [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs
set_thread_count $::env(NUM_THREADS)

# tool hooks, where the make include names a file of them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source [file normalize $::env(LAYOUT_HOOKS)] }
set sdc_func [file normalize $::env(SDC_FUNC)]

# platform
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_master fakeregfile_64x64
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t

# liberty per corner
# The macro has a typical view only, so every corner reads the same file.
set corner_process {slow SS fast FF typical TT}
set corner_liberty [dict create]
dict for {corner process} $corner_process {
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_64x64.lib
  dict set corner_liberty $corner $files
}
set timing_corners {slow fast}

# cells
# Flops without a scan twin and the 1p/xp drive strengths stay out of repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}
set tap_cell TAPCELL_ASAP7_75t_L
# Fill comes in both flavors, because a gap takes the threshold implant of the cells beside it.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set clock_buffer_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# layers
# M1 carries the cell pins and rails, so signal routing starts on M2.
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
# The 48-entry synthesis has 54,909 cells of 8,565 um2 with their scan flops, and the macros add 2,341 um2. At 52%
# and 3:2 that is a core of 177.4 x 118.2 um, taken to 177.984 x 118.80 um on the 0.432 and 2.16 um macro grid
# (51.6%, ratio 1.498).
set core_width 177.984
set core_height 118.80
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization 0.52

# floorplan
set macro_columns 5
set macro_rows 2
set macro_halo 1.08
set macro_row_gap 10.8
set channel_width 7.56
set east_strip 10.8
set channel_density 50
set eco_band_width 16.2
set eco_density 90
set host_edge_share 0.6
set tap_distance 25

# placement
set place_density 0.62
set scan_chains_clk 15
set scan_chains_hclk 1
# After the tree a chain moves on only to a leaf whose clock arrives at most this much later (ps, at FF), and a
# change of leaf counts as this much more wire (um) when the next flop is chosen.
set scan_order_window 2
set scan_leaf_change 10

# clock tree
set cts_max_skew 60
set macro_clock_lead 20
set macro_clock_lead_max 34
set macro_clock_max_levels 4

# hold
# Hold is repaired in sessions that load the fast corner alone. With both corners loaded, the port budgets would refer
# to a register whose fast clock latency lies 6.9 ps above the fast mean, where sign-off refers to the fast mean itself.
# Estimates follow the extraction rules, and a last repair on the extracted routes catches what they missed. Each
# repair keeps 2 ps for the difference between the flow's timer and sign-off's.
# The repair also pads ends that already meet its margin, for coupling and variation: on global routes it added 845
# buffers where 15 ends missed 2 ps. The last stage gives every end under the top's margin a delay cell of its own, so
# the repairs before it take only the ends that miss (-hold_missed_only).
set hold_corners {fast}
set hold_margin_estimate 2
# The library's delay cells (HBnxp67) share the pattern that bars the weak drive strengths. Hold repair takes them,
# since an input path needs 30 to 40 ps at FF, which one HB4xp67 gives where it took three BUFx4.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set hold_margin_extracted 2
# A switch top that times the block flat reads hold inside it 4 to 6 ps worse than the block's own timing does, so
# after the repairs each endpoint still under 2 + 6 ps gets a delay cell of its own on extracted routes, unless its
# setup slack at the slow corner is under the guard (a BUFx2 adds about 25 ps there, and 12 ps at the fast one).
set hold_margin_top 8
# The port budgets refer to the register nearest the mean clock arrival, which an ECO's change of the tree can move:
# one took 86 input paths of a FIFO slot 2.5 ps lower. The base keeps this much more on paths from input ports.
set hold_margin_ports 3
set hold_pin_cell BUFx2_ASAP7_75t_L
set hold_pin_setup_guard 50
set hold_pin_rounds 3

# routing
set route_adjustment 0.25

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs corner_liberty timing_corners
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [dict get $corner_liberty $corner] { read_liberty -corner $corner $lib }
  }
}

proc set_wire_values {} {
  global rc_script dont_use_cells
  source $rc_script
  # clock wires go on M5 and M6, not the platform's averaged 51 ohm/um
  set_wire_rc -clock -layers {M6 M5}
  set_dont_use $dont_use_cells
  if {[llength [info procs hook_wire_values]]} { hook_wire_values }
}

# Every get_* in the SDC that finds nothing is counted, and the stage stops on any.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename $query _sdc_$query
    proc $query {args} [format {
      set found [_sdc_%1$s {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::sdc_misses "%1$s $args" }
      return $found
    } $query]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename _sdc_$query $query
  }
  if {$status} { error $message }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses { puts "constraint matches nothing: $miss" }
    error "[llength $::sdc_misses] constraints in $file match nothing"
  }
}

# check_setup only warns, so its verbose report is read back and counted. Once clocks are propagated it also lists an
# input port that drives nothing (ahb_htrans[0]), which ends no path, so input ports are left out of the count.
proc check_unconstrained {file} {
  check_setup -unconstrained_endpoints -verbose > $file
  set handle [open $file]
  set endpoints {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} { continue }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} { continue }
    lappend endpoints $name
  }
  close $handle
  if {[llength $endpoints] > 0} {
    error "[llength $endpoints] unconstrained endpoints, such as [lindex $endpoints 0], see $file"
  }
}

# The detailed placer reads a partial blockage as a full one and fails the taps beneath it, so the blockages are
# taken out while it runs and put back after, for the global placer and the checks of later stages.
proc without_partial_blockages {body} {
  set block [ord::get_db_block]
  set saved {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      lappend saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  set status [catch {uplevel 1 $body} result]
  foreach entry $saved {
    lassign $entry x0 y0 x1 y1 density
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  }
  if {$status} { error $result }
}

# New cells of the tree and of repair join the supplies here, and a stage stops on any supply pin left open.
proc check_supply_pins {} {
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} { error "$floating supply pins are unconnected" }
}

# mean of the early and late arrival of the rising clock edge at a pin, at the hold corner
proc clock_pin_arrival {iterm} {
  global hold_corners
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene [lindex $hold_corners 0] -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Parasitics of a routed layout as sign-off extracts them: OpenROAD's extraction in a session of its own, from a DEF
# of the database. The layout tool's own extraction read 8% more capacitance on the same layout, and the limiting
# hold path +8.5 ps against sign-off's +4.7 (record hold_recovery_1_3), so the stages that judge margins on routed
# wires read this SPEF at every corner.
proc extract_open {spef} {
  global tech_lef cell_lefs macro_lefs rcx_rules rc_script flow_dir
  set def [file rootname $spef].def
  write_def $def
  set status [catch {exec env LEFS=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] DEF=$def \
    RULES=$rcx_rules RC_SCRIPT=$rc_script SPEF=$spef \
    openroad -exit -no_splash -no_init -threads $::env(NUM_THREADS) [file join $flow_dir extract_open.tcl] \
    > [file rootname $spef].log 2>@1} message]
  file delete $def
  if {$status || ![file exists $spef]} { error "extraction failed, see [file rootname $spef].log: $message" }
}

# extract_open, then the SPEF at every loaded corner and the constraints after it, so that the port budgets refer to
# the mean clock arrival over the extracted wires
proc read_open_parasitics {spef sdc} {
  global timing_corners
  extract_open $spef
  foreach corner $timing_corners { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  read_constraints $sdc
}

proc write_stage {name} {
  global build_dir
  check_supply_pins
  write_db $build_dir/$name.odb
}

proc write_timing_report {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -corner fast -group_path_count 3 >> $file
}
