source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }

# layout
save_image -width $width \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Layers/M8} false} -display_option {{Layers/M9} false} \
  $::env(IMAGE)

# congestion over the macro channels
if {[info exists ::env(CONGESTION_IMAGE)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend boxes [$inst getBBox] }
  }
  set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - 30}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 10}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + 10}]]
  save_image -area $area -width $width \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(CONGESTION_IMAGE)
}
