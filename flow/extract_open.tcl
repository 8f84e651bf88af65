# Extraction of a routed layout by OpenROAD, in a session of its own, as sign-off extracts: the layout comes in as DEF,
# the cuts take the platform's via resistances, and the rules' one model serves every corner.
# Environment: LEFS (the LEF files, technology first), DEF, RULES, RC_SCRIPT (the platform's set_layer_rc lines),
# SPEF (the file to write).

foreach lef [split $::env(LEFS) ,] { read_lef $lef }
read_def $::env(DEF)

# The platform gives each cut's resistance in kohm through set_layer_rc -via; the database takes ohms.
set rc_file [open $::env(RC_SCRIPT)]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} { error "no via resistance in $::env(RC_SCRIPT)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
