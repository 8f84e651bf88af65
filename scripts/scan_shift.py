#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPO, "scripts", "scan_shift.sv")
OWN_MODELS = [os.path.join(REPO, "tb", "models", name) for name in ("ICGx1_ASAP7_75t_L.sv", "fakeregfile_64x64.sv")]
CHAINS = 16
MARKER_BITS = 16
TAIL_BITS = 80

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\w+) length (\d+) scan_in\[(\d+)\] (\S+) scan_out\[(\d+)\] (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")


class SetupError(Exception):
    pass


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match or not (match.group(1) == match.group(4) == match.group(6)):
                raise SetupError(f"{path}:{number}: cannot parse '{line}'")
            index = int(match.group(1))
            if index in chains:
                raise SetupError(f"{path}:{number}: chain {index} listed twice")
            chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                             "first": match.group(5), "last": match.group(7)}
    if sorted(chains) != list(range(CHAINS)):
        raise SetupError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    if any(chain["length"] < 1 for chain in chains.values()):
        raise SetupError(f"{path}: empty chain")
    return chains


def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise SetupError(f"no {group} {vt} liberty in {folder}")
            files.append(found[0])
    return files


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise SetupError(f"{command[0]} failed ({log}):\n" + "".join(tail))


# cell models from the liberty functions
def cell_models(work, libraries):
    models = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    return models


# Liberty gives the clock gates no function, so each size in the netlist is mapped onto the ICGx1 model of
# the testbench.
def clock_gate_models(work, masters):
    path = os.path.join(work, "clock_gates.v")
    with open(path, "w") as handle:
        for master in sorted(masters):
            if not master.startswith("ICG") or master == "ICGx1_ASAP7_75t_L":
                continue
            handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n")
    return path


# Fill, decap and tap cells have no signal pins and no model, so the simulation copy leaves them out.
def simulation_netlist(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    masters = {}
    for master, _ in INSTANCE.findall(text):
        masters[master] = masters.get(master, 0) + 1
    kept = re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(kept)
    return {master: count for master, count in masters.items() if not PHYSICAL.match(master)}


def stream(index):
    marker = 0xF000 | (index << 4) | (~index & 0xF)
    bits = [(marker >> (MARKER_BITS - 1 - position)) & 1 for position in range(MARKER_BITS)]
    return bits + [position & 1 for position in range(TAIL_BITS)]


def find_delay(bits, outputs, index):
    for delay in range(1, len(outputs) - len(bits) + 1):
        for inversion in (0, 1):
            if all(((outputs[delay + offset] >> index) & 1) == bit ^ inversion for offset, bit in enumerate(bits)):
                return delay, inversion
    return None


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/sbe")
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlist, chain by chain.")
    parser.add_argument("--netlist", default=os.path.join(build_dir, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(build_dir, "reports", "scan_chains.rpt"))
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    started = time.time()

    work = os.path.abspath(arguments.work)
    try:
        os.makedirs(work, exist_ok=True)

        # private copies, since a layout run can rewrite the build folder
        netlist = os.path.join(work, "netlist.v")
        report = os.path.join(work, "scan_chains.rpt")
        for source, target in ((arguments.netlist, netlist), (arguments.chains, report)):
            if not os.path.isfile(source):
                raise SetupError(f"missing input {source}")
            shutil.copyfile(source, target)

        chains = read_chains(report)
        masters = simulation_netlist(netlist, os.path.join(work, "netlist_sim.v"))
        scan_cells = sum(count for master, count in masters.items() if master.startswith("SDFH"))
        models = cell_models(work, liberty_files(flow_home))
        gates = clock_gate_models(work, masters)

        # The generated model is large and runs only some hundred cycles, so it is compiled without
        # optimization, which saves most of the build time.
        build_started = time.time()
        shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
        run(["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj"), "-o", "scan_shift_tb",
             models, gates, *OWN_MODELS, os.path.join(work, "netlist_sim.v"), TESTBENCH],
            os.path.join(work, "build.log"))
        build_seconds = time.time() - build_started

        # stimulus
        longest = max(chain["length"] for chain in chains.values())
        bits = {index: stream(index) for index in chains}
        edges = longest + MARKER_BITS + TAIL_BITS + 8
        with open(os.path.join(work, "stimulus.hex"), "w") as handle:
            for edge in range(edges):
                word = sum(bits[index][edge] << index for index in chains if edge < len(bits[index]))
                handle.write(f"{word:04x}\n")

        # shift
        run_started = time.time()
        response_file = os.path.join(work, "response.hex")
        if os.path.exists(response_file):
            os.remove(response_file)
        run([os.path.join(work, "obj", "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7",
             f"+stimulus={os.path.join(work, 'stimulus.hex')}", f"+response={response_file}", f"+edges={edges}"],
            os.path.join(work, "run.log"))
        run_seconds = time.time() - run_started
        with open(response_file) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != edges:
            raise SetupError(f"{response_file}: {len(samples)} samples, expected {edges}")
        unknown = [line for line in samples if not re.fullmatch(r"[0-9a-fA-F]{4}", line)]
        if unknown:
            raise SetupError(f"{response_file}: unreadable sample '{unknown[0]}'")
        # outputs[k] is scan_out after k rising edges
        outputs = [None] + [int(line, 16) for line in samples]
    except SetupError as error:
        print(f"FAIL setup: {error}")
        return 2

    # checks
    failures = 0
    for index in sorted(chains):
        chain = chains[index]
        length = chain["length"]
        inversion = length & 1
        expected = bits[index]
        good = all(((outputs[length + offset] >> index) & 1) == bit ^ inversion for offset, bit in enumerate(expected))
        polarity = "inverted" if inversion else "true"
        if good:
            print(f"PASS chain {index:2d} {chain['clock']:4s} length {length:4d} {polarity}")
            continue
        failures += 1
        found = find_delay(expected, outputs, index)
        if found:
            detail = f"pattern seen after {found[0]} edges, {'inverted' if found[1] else 'true'}"
        else:
            detail = "pattern never seen"
        print(f"FAIL chain {index:2d} {chain['clock']:4s} length {length:4d} {polarity}: {detail}")

    chained = sum(chain["length"] for chain in chains.values())
    if chained != scan_cells:
        failures += 1
        print(f"FAIL scan cells: {scan_cells} in the netlist, {chained} on chains")
    else:
        print(f"PASS scan cells: {scan_cells} in the netlist, all on chains")

    print(f"scan shift: {len(chains)} chains, {edges} edges, build {build_seconds:.0f} s, "
          f"shift {run_seconds:.1f} s, total {time.time() - started:.0f} s")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
