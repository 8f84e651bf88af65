import os
import re
import subprocess
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def kit_liberty(corner):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    files.append(os.path.join(folder, "fakeregfile_64x64.lib"))
    return files


def run_tool(command, script, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=os.path.dirname(log), delete=False) as handle:
        handle.write(script)
        path = handle.name
    with open(log, "w") as output:
        result = subprocess.run(command + [path], stdout=output, stderr=subprocess.STDOUT, cwd=REPO)
    os.unlink(path)
    with open(log) as handle:
        return result.returncode, handle.read()


def figures_of(text):
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        found[name] = None if value == "none" else float(value)
    return found


def errors_of(text):
    return [line for line in text.splitlines() if line.startswith("Error")]


def design(views, corner, work, tag):
    libraries = " ".join(kit_liberty(corner))
    return f"""
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {views}/sbe.v
link_design sbe
read_spef {views}/sbe_{corner}.spef
""" + r"""
# a driver of a net without loads, such as an adder's unused CON, has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set loaded {}
foreach line [split $text "\n"] {
  if {![string match " *" $line]} { continue }
  # an input port that drives nothing, such as ahb_htrans[0], has no wire either
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded [string trim $line]
  }
}
set handle [open @WORK@/annotation_@TAG@.rpt w]
puts $handle $text
close $handle
puts "FIGURE unannotated [llength $loaded]"
""".replace("@WORK@", work).replace("@TAG@", tag)


def timing(work, tag):
    return """
proc worst {args} {
  set worst none
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
puts "FIGURE setup [worst -path_delay max]"
puts "FIGURE hold [worst -path_delay min]"
puts "FIGURE input_setup [worst -from [all_inputs -no_clocks] -path_delay max]"
puts "FIGURE input_hold [worst -from [all_inputs -no_clocks] -path_delay min]"
puts "FIGURE output_setup [worst -to [all_outputs] -path_delay max]"
puts "FIGURE output_hold [worst -to [all_outputs] -path_delay min]"

# an input port that drives nothing ends no path and is left out
check_setup -unconstrained_endpoints -verbose > @FILE@
set handle [open @FILE@]
set endpoints {}
foreach line [split [read $handle] "\\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} { continue }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} { continue }
  lappend endpoints $name
}
close $handle
puts "FIGURE unconstrained [llength $endpoints]"
""".replace("@FILE@", f"{work}/unconstrained_{tag}.rpt")


def time_project(views, work, mode, corner):
    """The project's constraints, through sign-off's SDC procedures, and the clock arrival behind their port budgets."""
    tag = f"reference_{mode}_{corner}"
    script = design(views, corner, work, tag)
    script += f"""
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc {REPO}/constraints/sbe_{mode}.sdc
"""
    script += r"""
foreach {clock words} [list clk $::core hclk $::management] {
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} { error "no arrival of $clock: $text" }
  puts "ARRIVAL $clock [get_full_name $pin] [format %.3f [mean_clock_arrival $clock]] $early $late"
}
"""
    script += timing(work, tag)
    status, log = run_tool(["sta", "-no_init", "-exit"], script, os.path.join(work, f"{tag}.log"))
    return status, log, tag


def time_delivered(views, work, mode, corner, sdc=None):
    """The delivered constraints alone, in a session that can read no other file."""
    tag = f"delivered_{mode}_{corner}"
    sdc = sdc or os.path.join(views, f"sbe_{mode}_{corner}.sdc")
    script = design(views, corner, work, tag)
    script += f"""
rename source {{}}
proc source {{args}} {{ error "the constraints source $args" }}
read_sdc {sdc}
"""
    script += timing(work, tag)
    status, log = run_tool(["sta", "-no_init", "-exit"], script, os.path.join(work, f"{tag}.log"))
    return status, log, tag
