#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "power_groups.py")

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_L
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.242 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO fakeregfile_64x64
  SIZE 8.36 BY 28.0 ;
  PIN wclk
    DIRECTION INPUT ;
  END wclk
END fakeregfile_64x64
END LIBRARY
"""

# instance: (master, group, total power in uW)
INSTANCES = {
    "u_ram": ("fakeregfile_64x64", "macros", 5000.0),
    "clkbuf_0_clk": ("BUFx2_ASAP7_75t_L", "clock tree", 300.0),
    "flop\\[0\\]": ("SDFHx1_ASAP7_75t_L", "registers", 40.0),
    "hold1": ("BUFx2_ASAP7_75t_L", "hold repair cells", 2.0),
    "hold_pin1_0": ("BUFx2_ASAP7_75t_L", "top-margin delay cells", 1.0),
    "buf7": ("BUFx2_ASAP7_75t_L", "other combinational logic", 3.0),
    "FILLER_0_1": ("FILLER_ASAP7_75t_L", "fill, decap and taps", 0.0),
}

NETS = [
    "- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;",
    "- clknet_0_clk ( clkbuf_0_clk Y ) ( flop\\[0\\] CLK ) ( u_ram wclk ) + USE CLOCK ;",
    "- q ( flop\\[0\\] QN ) ( hold1 A ) + USE SIGNAL ;",
    "- n1 ( hold1 Y ) ( hold_pin1_0 A ) + USE SIGNAL ;",
    "- n2 ( hold_pin1_0 Y ) ( buf7 A ) + USE SIGNAL ;",
    "- n3 ( buf7 Y ) ( flop\\[0\\] D ) + USE SIGNAL ;",
]


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def write_case(folder, name, rows=None, listed=True):
    case = os.path.join(folder, name)
    os.makedirs(os.path.join(case, "power"))
    components = [f"    - {instance} {master} + PLACED ( 10000 10000 ) N ;"
                  for instance, (master, _, _) in INSTANCES.items()]
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN sbe ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 182304 123120 ) ;",
        "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3296 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL", "      + PLACED ( 0 0 ) N ;", "END PINS",
        f"NETS {len(NETS)} ;", *NETS, "END NETS", "END DESIGN", ""])
    def_file = write(os.path.join(case, "6_final.def"), text)
    if rows is None:
        rows = []
        for instance, (master, _, power) in INSTANCES.items():
            watts = power * 1e-6
            rows.append(f"{instance.replace(chr(92), '')}\t{master}\t{0.5 * watts}\t{0.4 * watts}\t{0.1 * watts}\t{watts}")
    write(os.path.join(case, "power", "instances.tsv"),
          "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "\n".join(rows) + "\n")
    digest = hashlib.sha256(text.encode()).hexdigest() if listed else "0" * 64
    figures = {key: 1.0 for key in ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                    "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]}
    write(os.path.join(case, "report.json"), json.dumps({"figures": figures, "inputs": {"6_final.def": digest}}))
    return case, def_file


def run(case, def_file, lef, output=None):
    command = [sys.executable, CHECK, "--signoff", case, "--def", def_file, "--lef", lef]
    if output:
        command += ["--json", output]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    print(f"exit {result.returncode}: {lines[0] if lines else result.stderr.strip()[-200:]}")
    return result.returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        lef = write(os.path.join(folder, "cells.lef"), LEF)

        # each instance in its group, and the groups add up to the table
        case, def_file = write_case(folder, "good")
        output = os.path.join(folder, "good.json")
        failures += run(case, def_file, lef, output) != 0
        if os.path.exists(output):
            with open(output) as handle:
                result = json.load(handle)
            for instance, (_, group, power) in INSTANCES.items():
                got = result["groups"][group]["total"]
                if abs(got - power * 1e-3) > 1e-9 or result["groups"][group]["cells"] != 1:
                    print(f"wrong group {group}: {got} mW")
                    failures += 1
        else:
            failures += 1

        # a row that is cut short, an instance that the DEF lacks, and a DEF that sign-off did not read
        case, def_file = write_case(folder, "short", ["hold1\tBUFx2_ASAP7_75t_L\t0.1\t0.1"])
        failures += run(case, def_file, lef) == 0
        case, def_file = write_case(folder, "stranger", ["hold99\tBUFx2_ASAP7_75t_L\t0.1\t0.1\t0.0\t0.2"])
        failures += run(case, def_file, lef) == 0
        case, def_file = write_case(folder, "other", listed=False)
        failures += run(case, def_file, lef) == 0
        failures += run(os.path.join(folder, "missing"), def_file, lef) == 0
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
