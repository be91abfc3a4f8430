"""Hold the SLVT share of each DEF's standard cells, taps and fill aside, to
the specification's limit, which the floorplan check also holds.

    python3 scripts/check_slvt.py DEF...

Prints one PASS or FAIL line a DEF and exits 1 on any FAIL.
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SLVT_SHARE  # noqa: E402

FILL = ("TAPCELL", "FILLER", "DECAP")


def share(path):
    """SLVT share in percent and the Vt counts, or an error text."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return "no COMPONENTS section"
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        return f"{len(masters)} components read against the {section.group(1)} declared"
    flavours = Counter()
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour and not master.startswith(FILL):
            flavours[flavour.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        return "no standard cell"
    return 100.0 * flavours["SL"] / cells, flavours, cells


def main():
    if len(sys.argv) < 2:
        print("FAIL slvt share: no DEF given")
        return 1
    failures = 0
    for path in sys.argv[1:]:
        name = os.path.basename(path)
        result = share(path) if os.path.exists(path) else "no such file"
        if isinstance(result, str):
            print(f"FAIL slvt share: {name}: {result}")
            failures += 1
            continue
        slvt, flavours, cells = result
        passed = slvt <= SLVT_SHARE
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} slvt share: {name}: {slvt:.2f}% SLVT ({flavours['SL']} of {cells} cells), "
              f"{100.0 * flavours['L'] / cells:.1f}% LVT, {100.0 * flavours['R'] / cells:.1f}% RVT "
              f"(at most {SLVT_SHARE:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
