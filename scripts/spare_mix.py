#!/usr/bin/env python3
"""The gates that a level's control logic is built of, the basis of its spare cell mix.

Reads a synthesized netlist and walks back from the data inputs of every register under the
given hierarchy prefixes through the logic that drives them, up to registers and ports. The
gates met on the way are counted by family, and each family's share is printed next to the
share of the cluster's gates that the flow's settings give it (--plan NAME=COUNT ...).
It fails if the netlist holds no such register or no gate in their cones.
"""

import argparse
import collections
import re
import sys

import netlist

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
# Families of the library's gates, in the order the plan names them
FAMILIES = (
    ("NAND", r"^NAND\d"), ("NOR", r"^NOR\d"), ("AND", r"^AND\d"), ("OR", r"^OR\d"),
    ("INV", r"^INV"), ("BUF", r"^(BUF|HB)"), ("AOI", r"^AOI"), ("OAI", r"^OAI"),
    ("AO", r"^AO\d"), ("OA", r"^OA\d"), ("XOR", r"^X(N)?OR"), ("MAJ", r"^MAJ"), ("FA", r"^(FA|HA)"),
)


def family(master):
    for name, pattern in FAMILIES:
        if re.match(pattern, master):
            return name
    return "other"


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", action="append", required=True, help="hierarchy prefix of the control logic")
    parser.add_argument("--plan", nargs="*", default=[], help="the cluster's gates, FAMILY=COUNT")
    args = parser.parse_args()

    module = netlist.read([args.netlist])[args.top]
    driver = {}
    for inst in module.instances:
        for pin, bits in inst.pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    driver[module.find(bit)] = inst
    registers = [inst for inst in module.instances if is_register(inst.master)
                 and any(inst.name.startswith(prefix + ".") for prefix in args.prefix)]
    if not registers:
        sys.exit(f"FAIL spare_mix: no register under {args.prefix} in {args.netlist}")
    seen = set()
    counts = collections.Counter()
    stack = []
    for register in registers:
        for pin, bits in register.pins.items():
            if pin in ("D", "ENA"):
                stack.extend(module.find(bit) for bit in bits)
    while stack:
        net = stack.pop()
        inst = driver.get(net)
        if inst is None or inst.name in seen or is_register(inst.master):
            continue
        seen.add(inst.name)
        counts[family(re.sub(r"_ASAP7.*", "", inst.master))] += 1
        for pin, bits in inst.pins.items():
            if pin not in OUTPUTS:
                stack.extend(module.find(bit) for bit in bits)
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL spare_mix: no gate in the control registers' cones")
    plan = collections.Counter()
    for entry in args.plan:
        name, _, count = entry.partition("=")
        plan[name] += int(count)
    planned = sum(plan.values())
    print(f"{args.top}: {len(registers)} control registers, {total} gates in their cones")
    print(f"{'family':8} {'gates':>6} {'share':>7} {'plan':>5} {'share':>7}")
    for name in [name for name, _ in FAMILIES] + ["other"]:
        if counts[name] or plan[name]:
            share = 100.0 * counts[name] / total
            plan_share = 100.0 * plan[name] / planned if planned else 0.0
            print(f"{name:8} {counts[name]:6d} {share:6.1f}% {plan[name]:5d} {plan_share:6.1f}%")


if __name__ == "__main__":
    main()
