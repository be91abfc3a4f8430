"""Count a flat netlist's cells by unit and by threshold voltage, and give
each unit's worst setup slack from a list of endpoints.

    python3 scripts/netlist_units.py NETLIST.v [ENDPOINTS.txt]

Cell names carry their module path (u_name. or g_name[k].u_name.); cells
without one belong to the top. An endpoint line reads
'Endpoint NAME, slack VALUE, from START'.
"""
import re
import sys
from collections import Counter

units = Counter()
flavours = Counter()
macros = Counter()
pattern = re.compile(r"^\s+(\w+)\s+\\?(\S+)\s+\(", re.M)
for master, name in pattern.findall(open(sys.argv[1]).read()):
    if master in ("module", "input", "output", "wire"):
        continue
    match = re.match(r"((?:g_\w+\[\d+\]\.)?u_\w+)\.", name)
    units[match.group(1) if match else "top"] += 1
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if flavour:
        flavours[flavour.group(1)] += 1
    else:
        macros[master] += 1

worst = {}
failing = Counter()
if len(sys.argv) > 2:
    for name, slack in re.findall(r"^Endpoint (\S+), slack (-?[\d.]+)", open(sys.argv[2]).read(), re.M):
        match = re.match(r"((?:g_\w+\[\d+\][./])?u_\w+)[./]", name)
        unit = match.group(1).replace("/", ".") if match else "top"
        worst[unit] = min(worst.get(unit, float("inf")), float(slack))
        if float(slack) < 0:
            failing[unit] += 1

total = sum(units.values())
print(f"{'unit':<32}{'cells':>8}{'worst slack ps':>16}{'failing ends':>14}")
for unit, count in sorted(units.items()):
    slack = f"{worst[unit]:.1f}" if unit in worst else "-"
    print(f"{unit:<32}{count:>8}{slack:>16}{failing[unit]:>14}")
print(f"{'total':<32}{total:>8}")
print()
cells = sum(flavours.values())
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name:<32}{flavours[flavour]:>8}{100.0 * flavours[flavour] / max(cells, 1):>7.1f}%")
for master, count in sorted(macros.items()):
    print(f"{master:<32}{count:>8}")
