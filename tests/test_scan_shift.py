#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "scan_shift.py")
BROKEN_CHAIN = 3

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def netlist_name(report_name):
    name = report_name.replace("\\", "")
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


# The last cell of the chain takes its scan input from the net that feeds the cell before it, so the chain
# is one cell shorter than the report says.
def shorten_chain(netlist, report, chain, output):
    with open(report) as handle:
        line = next(line for line in handle if line.startswith(f"chain {chain} "))
    last = netlist_name(line.split()[-1])
    with open(netlist) as handle:
        text = handle.read()

    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, match)
        for pin in ("QN", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    net = cells[last][1]["SI"]
    while True:
        master, pins, _ = cells[drivers[net]]
        if master.startswith("SDFH"):
            previous_input = pins["SI"]
            break
        if not master.startswith(("BUF", "INV")):
            raise RuntimeError(f"scan path of chain {chain} passes {master}")
        net = pins["A"]

    _, pins, match = cells[last]
    body = match.group(0)
    rewired = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({previous_input})", body, count=1)
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + rewired + text[match.end():])
    return pins["SI"], previous_input


def run(arguments):
    result = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/sbe")
    work = os.path.join(REPO, "build", "dft", "test_scan_shift")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    netlist = os.path.join(work, "good.v")
    report = os.path.join(work, "scan_chains.rpt")
    shutil.copyfile(os.path.join(build_dir, "6_final.v"), netlist)
    shutil.copyfile(os.path.join(build_dir, "reports", "scan_chains.rpt"), report)
    failures = 0

    # unreadable chain report
    garbled = os.path.join(work, "garbled.rpt")
    with open(garbled, "w") as handle:
        handle.write("chain 0 length unknown\n")
    status, _ = run(["--netlist", netlist, "--chains", garbled, "--work", os.path.join(work, "garbled")])
    failures += status != 2

    # missing netlist
    status, _ = run(["--netlist", os.path.join(work, "missing.v"), "--chains", report,
                     "--work", os.path.join(work, "missing")])
    failures += status != 2

    # one chain shortened by a rewired scan input
    broken = os.path.join(work, "broken.v")
    old_net, new_net = shorten_chain(netlist, report, BROKEN_CHAIN, broken)
    print(f"chain {BROKEN_CHAIN}: last scan input moved from {old_net} to {new_net}")
    status, output = run(["--netlist", broken, "--chains", report, "--work", os.path.join(work, "broken")])
    failed_chains = [int(number) for number in re.findall(r"^FAIL chain\s+(\d+)", output, re.M)]
    passed_chains = re.findall(r"^PASS chain", output, re.M)
    failures += status != 1
    failures += failed_chains != [BROKEN_CHAIN]
    failures += len(passed_chains) != 15

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
