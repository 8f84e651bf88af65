#!/usr/bin/env python3
"""scripts/extra_bench.py on the sign-off configurations and on broken ones."""
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "extra_bench.py")

BENCH = """
[[extra_bench]]
top = "a_tb"
files = ["tests/a_tb.sv", "tests/b.sv"]
plusargs = ["+test=one", "+test=two +seed=2"]
"""


def run(config, field):
    result = subprocess.run([sys.executable, SCRIPT, config, field], capture_output=True, text=True)
    print(f"{os.path.basename(config)} {field}: exit {result.returncode}: {(result.stdout + result.stderr).strip()}")
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        def config(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return path

        good = config("good.toml", BENCH)
        failures += run(good, "top") != (0, "a_tb\n")
        failures += run(good, "files") != (0, "tests/a_tb.sv tests/b.sv\n")
        failures += run(good, "plusargs") != (0, "+test=one\n+test=two +seed=2\n")
        # each of these must fail
        failures += run(config("none.toml", "name = \"x\"\n"), "top")[0] == 0
        failures += run(config("two.toml", BENCH + BENCH), "top")[0] == 0
        failures += run(config("empty.toml", "[[extra_bench]]\ntop = \"a_tb\"\nfiles = []\nplusargs = [\"+x\"]\n"), "files")[0] == 0
        failures += run(config("broken.toml", "[[extra_bench]\n"), "top")[0] == 0
        failures += run(os.path.join(folder, "missing.toml"), "top")[0] == 0
        failures += run(good, "other")[0] == 0
    for name in ("sbe.toml", "sbe_eco.toml"):
        failures += run(os.path.join(REPO, "signoff", name), "top") != (0, "sbe_reset_tb\n")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
