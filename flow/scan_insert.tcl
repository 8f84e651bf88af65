# Every plain rising-edge flop becomes its scan twin of the same drive and threshold voltage.
# The reset synchronizer flops have an asynchronous reset and no twin, so they stay as they are.
# The twin has two more pins, which swapMaster refuses, so each flop is made anew under its own name.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} { continue }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan flops swapped: $swapped"
