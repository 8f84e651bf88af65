#!/usr/bin/env python3
"""Print a field of the one [[extra_bench]] of a sign-off configuration.

    extra_bench.py CONFIG top        the bench's top module
    extra_bench.py CONFIG files      its files, on one line
    extra_bench.py CONFIG plusargs   its runs, one on each line

It exits with 1 when the configuration cannot be read or names no extra bench, or more than one.
"""
import sys
import tomllib


def main(argv):
    if len(argv) != 3 or argv[2] not in ("top", "files", "plusargs"):
        print(__doc__.strip(), file=sys.stderr)
        return 1
    try:
        with open(argv[1], "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"extra_bench: {argv[1]}: {error}", file=sys.stderr)
        return 1
    benches = config.get("extra_bench", [])
    if len(benches) != 1:
        print(f"extra_bench: {argv[1]} has {len(benches)} [[extra_bench]] entries, not one", file=sys.stderr)
        return 1
    bench = benches[0]
    missing = [key for key in ("top", "files", "plusargs") if not bench.get(key)]
    if missing:
        print(f"extra_bench: {argv[1]}: [[extra_bench]] has no {', '.join(missing)}", file=sys.stderr)
        return 1
    if argv[2] == "top":
        print(bench["top"])
    elif argv[2] == "files":
        print(" ".join(bench["files"]))
    else:
        print("\n".join(bench["plusargs"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
