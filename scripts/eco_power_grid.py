#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

LOWER_LAYERS = [f"M{index}" for index in range(1, 8)]
ELEMENT = re.compile(r"\b(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\bNEW\b|$)", re.S)


class InputError(Exception):
    pass


def special_nets(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS")
    vias = {}
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if via_section:
        for entry in via_section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", entry, re.S)
            if match:
                vias[match.group(1)] = " ".join(match.group(2).split())

    # Each net's wiring is a list of elements, ROUTED first and NEW for the rest, each on one layer.
    elements = Counter()
    used_vias = set()
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for layer, body in ELEMENT.findall(entry):
            if layer not in LOWER_LAYERS:
                continue
            words = " ".join(body.split())
            elements[(name.group(1), layer, words)] += 1
            for word in words.split():
                if word in vias:
                    used_vias.add(word)
    if not elements:
        raise InputError(f"{path}: no supply wires or vias on {LOWER_LAYERS[0]} to {LOWER_LAYERS[-1]}")
    return elements, {via: vias[via] for via in used_vias}


def main():
    parser = argparse.ArgumentParser(description="Power grid wires and vias on M1 to M7, base against ECO.")
    parser.add_argument("--base", default=os.path.join("build", "sbe", "6_final.def"))
    parser.add_argument("--eco", default=os.path.join("build", "sbe_eco", "6_final.def"))
    arguments = parser.parse_args()
    try:
        base, base_vias = special_nets(arguments.base)
        eco, eco_vias = special_nets(arguments.eco)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    missing = base - eco
    extra = eco - base
    changed_vias = sorted(via for via in set(base_vias) | set(eco_vias) if base_vias.get(via) != eco_vias.get(via))
    by_layer = Counter(layer for _, layer, _ in base.elements())
    print("base elements by layer: " + ", ".join(f"{layer} {by_layer[layer]}" for layer in LOWER_LAYERS))
    for label, elements in (("missing in the ECO", missing), ("added in the ECO", extra)):
        for (net, layer, words), count in sorted(elements.items())[:5]:
            print(f"{label}: {net} {layer} {words} (x{count})")
    for via in changed_vias[:5]:
        print(f"via definition differs: {via}")
    failed = bool(missing or extra or changed_vias)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} power grid on {LOWER_LAYERS[0]} to {LOWER_LAYERS[-1]}: {sum(base.values())} elements in the base, "
          f"{sum(missing.values())} missing and {sum(extra.values())} added in the ECO, {len(changed_vias)} via definitions changed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
