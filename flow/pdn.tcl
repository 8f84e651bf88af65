add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# Rails stack straight up to M9. A pair of M9 straps is centered in every macro channel at half the column pitch, so the
# short rails there reach the grid too.
set strap_width 1.2
set strap_spacing 1.0
set strap_pitch [expr {$column_pitch / 2}]
set channel_center [expr {$array_x + $macro_width + ($column_pitch - $macro_width) / 2}]
set strap_offset [expr {fmod($channel_center - $strap_width - $strap_spacing / 2 - $core_llx, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# macro grid
# The macro supply pins are M4 bars along x. M5 straps cross them, and M8 straps join the M5 straps to M9.
# M8 stays over the macros, because an M8 strap over the rows would block the stacks of the rails beneath it.
# The M5 to M8 stacks take the height of the M8 strap on M6, whose vertical width is limited to 0.64 um, so the M8
# straps are 0.6 um wide.
define_pdn_grid -name macros -macro -cells $macro_master -halo [lrepeat 4 $macro_halo] -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.984 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 0.6 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins
