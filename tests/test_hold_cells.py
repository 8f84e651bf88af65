#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "hold_cells.py")

MASTERS = {
    "BUFx2_ASAP7_75t_L": (0.324, 0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_L": (1.242, 0.27, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "NAND2xp5_ASAP7_75t_L": (0.216, 0.27, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "fakeregfile_64x64": (8.36, 28.0, {"wdata_in[0]": "INPUT", "wclk": "INPUT", "rdata_out[0]": "OUTPUT"}),
}

# instances as name: (master, x um, y um)
INSTANCES = {
    "u_ram": ("fakeregfile_64x64", 100.0, 30.0),
    "input5": ("BUFx2_ASAP7_75t_L", 3.0, 3.0),
    "gate": ("NAND2xp5_ASAP7_75t_L", 20.0, 20.0),
    **{f"flop{index}": ("SDFHx1_ASAP7_75t_L", 10.0 + index, 10.0) for index in range(1, 12)},
    "hold1": ("BUFx2_ASAP7_75t_L", 5.0, 5.0),
    "hold2": ("BUFx2_ASAP7_75t_L", 5.0, 6.0),
    "hold3": ("BUFx2_ASAP7_75t_L", 5.0, 7.0),
    "hold4": ("BUFx2_ASAP7_75t_L", 102.0, 40.0),
    "hold5": ("BUFx2_ASAP7_75t_L", 120.0, 100.0),
    "hold6": ("BUFx2_ASAP7_75t_L", 30.0, 30.0),
    "hold8": ("BUFx2_ASAP7_75t_L", 30.0, 31.0),
    "hold9": ("BUFx2_ASAP7_75t_L", 30.0, 32.0),
    "hold_pin1_0": ("BUFx2_ASAP7_75t_L", 85.0, 50.0),
}

# each class once, a chain through a port buffer, and a chain whose loads mix two classes
NETS = {
    "fab_in": ["PIN fab_in", "hold1 A"],
    "n1": ["hold1 Y", "flop1 D"],
    "scan_in[0]": ["PIN scan_in[0]", "input5 A"],
    "n2": ["input5 Y", "hold2 A"],
    "n3": ["hold2 Y", "hold3 A"],
    "n4": ["hold3 Y", "flop2 SI"],
    "q3": ["flop3 QN", "hold4 A"],
    "n5": ["hold4 Y", "u_ram wdata_in[0]"],
    "q4": ["flop4 QN", "hold5 A"],
    "n6": ["hold5 Y", "flop5 SI"],
    "q6": ["flop6 QN", "hold6 A"],
    "n7": ["hold6 Y", "flop7 D"],
    "q9": ["flop9 QN", "hold8 A"],
    "n8": ["hold8 Y", "flop10 SI", "hold9 A"],
    "n9": ["hold9 Y", "gate A"],
    "g": ["gate Y", "hold_pin1_0 A"],
    "n10": ["hold_pin1_0 Y", "flop11 D"],
}

EXPECTED_CLASSES = {"input port": 3, "macro write pin": 1, "scan-in hop": 2, "functional path": 2}
EXPECTED_LOCATIONS = {"tracker band": 6, "macro array": 1, "elsewhere": 1}
EXPECTED_STAGES = {"4_cts": 6, "5_2_hold": 2, "5_route": 0}


def write_lef(folder):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', ""]
    for master, (width, height, pins) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "  END " + pin]
        lines += [f"END {master}", ""]
    lines.append("END LIBRARY")
    path = os.path.join(folder, "cells.lef")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_def(folder, name, nets, extra=""):
    ports = sorted({pin.split()[1] for pins in nets.values() for pin in pins if pin.startswith("PIN ")})
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sbe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 182304 123120 ) ;",
             "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3296 BY 1 STEP 54 0 ;", extra,
             f"COMPONENTS {len(INSTANCES)} ;"]
    for instance, (master, x, y) in INSTANCES.items():
        lines.append(f"    - {instance} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port in ports:
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -12 -12 ) ( 12 12 )")
        lines.append("        + PLACED ( 0 5000 ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        connections = " ".join(f"( {pin} )" for pin in pins)
        lines.append(f"    - {net} {connections} + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 1000 1000 ) ( 2000 * )")
        lines.append("      NEW M2 ( 2000 1000 ) VIA23 ;")
    lines += ["END NETS", "END DESIGN"]
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_stages(folder, name, complete=True):
    names = [instance for instance in INSTANCES if instance.startswith("hold")]
    stages = [("4_cts", names[:6]), ("5_2_hold", names[:8]), ("5_route", names)]
    lines = []
    for stage, present in stages:
        lines.append(f"stage {stage} {len(present)} build/{stage}.odb")
        lines += present
    if complete:
        lines.append(f"end {len(stages)}")
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print(f"exit {result.returncode}: {failed[0] if failed else 'counted'}")
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        lef = write_lef(folder)
        good = write_def(folder, "good.def", NETS)
        stages = write_stages(folder, "stages.txt")
        figures_file = os.path.join(folder, "good.json")

        # every class, location and stage found
        failures += run("--def", good, "--lef", lef, "--stages", stages, "--json", figures_file, "--max-hold", "8") != 0
        if os.path.exists(figures_file):
            with open(figures_file) as handle:
                figures = json.load(handle)
            found = {name: row["repair"]["cells"] for name, row in figures["by_class"].items()}
            places = {name: row["repair"]["cells"] for name, row in figures["by_location"].items()}
            stage_counts = {name: row["repair"]["cells"] for name, row in figures["by_stage"].items()}
            checks = [
                ("classes", found, EXPECTED_CLASSES),
                ("locations", places, EXPECTED_LOCATIONS),
                ("stages", stage_counts, EXPECTED_STAGES),
                ("delay cells", figures["by_class"]["functional path"]["delay"]["cells"], 1),
                ("delay cell stage", figures["by_stage"]["5_route"]["delay"]["cells"], 1),
                ("scan_in cells", figures["input_port_from_scan_in"]["repair"], 2),
                ("mixed chains", figures["chains_mixed"], 1),
                ("longest chain", figures["longest_chain"], 2),
            ]
            for name, got, expected in checks:
                if got != expected:
                    print(f"wrong {name}: {got}, expected {expected}")
                    failures += 1
        else:
            failures += 1

        # more hold repair cells than allowed
        failures += run("--def", good, "--lef", lef, "--max-hold", "7") != 1

        # missing files
        failures += run("--def", os.path.join(folder, "missing.def"), "--lef", lef) == 0
        failures += run("--def", good, "--lef", os.path.join(folder, "missing.lef")) == 0
        failures += run("--def", good, "--lef", lef, "--stages", os.path.join(folder, "missing.txt")) == 0

        # a stage list cut short
        failures += run("--def", good, "--lef", lef, "--stages", write_stages(folder, "short.txt", False)) == 0

        # a chain with no driver, and one with no load
        undriven = dict(NETS, q6=["hold6 A"])
        failures += run("--def", write_def(folder, "undriven.def", undriven), "--lef", lef) == 0
        unloaded = dict(NETS, n7=["hold6 Y"])
        failures += run("--def", write_def(folder, "unloaded.def", unloaded), "--lef", lef) == 0

        # a line that the reader does not know
        failures += run("--def", write_def(folder, "unknown.def", NETS, "FOO BAR ;"), "--lef", lef) == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
