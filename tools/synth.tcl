lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists env(NUM_THREADS)] ? min($env(NUM_THREADS), 8) : 8}]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $threads

# slow corner, LVT ahead of SLVT
# the first library sets the units (ps, fF), and the macro's own view, in ns, comes last
foreach vt {L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# the placer's pin access rules out the fractional sizes, as in the platform; scan flops are
# swapped in after the floorplan, so every flop chosen here must have an SDFH twin. Only the
# reset synchronizer keeps an asynchronous clear (DFFASRHQNx1), and it stays off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}

# registers and clock gates as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# SLVT counts as a larger cell, so it is taken only on late paths
set_layout_estimate -figures {leak_price 0.3}

# SYNTH_UNITS=1 keeps each unit as a module, for the cell count by unit only
set by_unit [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS) eq "1"}]
if {$by_unit} {
    set_keep_hierarchy -in_place {sbe_ingress sbe_region_table sbe_tracker sbe_linebuf sbe_snoop_unit sbe_mem_writer sbe_ahb_slave sbe_reg_bridge sbe_regs sbe_counters sbe_reset_sync}
}

read_rtl -top sbe -unit_per_file $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

if {$by_unit} {
    synthesize
    report_cell_usage > $out_dir/cells_by_unit.rpt
    report_results > $out_dir/results_by_unit.rpt
    exit 0
}

# The ECO revision builds its operators as the base revision did (SYNTH_LIKE), so that the netlist update
# finds more of the base's nets in the patched netlist.
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    if {![file exists $env(SYNTH_LIKE)]} { error "no choices file $env(SYNTH_LIKE)" }
    synthesize -stages $out_dir/stages -like $env(SYNTH_LIKE)
} else {
    synthesize -stages $out_dir/stages
}
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sbe.v
