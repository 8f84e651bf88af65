set databases $::env(HOLD_STAGE_DATABASES)
set list_file $::env(HOLD_STAGE_LIST)
if {![llength $databases]} { error "HOLD_STAGE_DATABASES names no database" }

set stages {}
foreach database $databases {
  set stage [file rootname [file tail $database]]
  if {[lsearch -exact $stages $stage] >= 0} { error "two databases of stage $stage" }
  if {![file exists $database]} { error "$database is not built" }
  lappend stages $stage
}

# The list is written under a temporary name and renamed at the end, so a session that fails leaves none.
set partial $list_file.partial
set out [open $partial w]
foreach database $databases stage $stages {
  read_db $database
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
  }
  puts $out "stage $stage [llength $names] $database"
  foreach name [lsort -dictionary $names] { puts $out $name }
  puts "$stage: [llength $names] hold cells"

  # one database at a time, since a session holds only one
  ord::clear
}
puts $out "end [llength $stages]"
close $out
file rename -force $partial $list_file
