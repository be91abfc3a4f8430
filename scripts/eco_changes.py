"""Count the instances that timing ECO rounds changed and moved against the
routed A0 layout, and fail past the stepping's limits.

    python3 scripts/eco_changes.py --base A0.def [--previous BEFORE.def] AFTER.def
        [--changed-percent 4] [--moved-percent 2]

An instance is changed if it was added, removed, given another master or
moved; it is moved if it stands in the base and has another place or
orientation. Taps and fill are left out, and the shares are of the base's
remaining instances. With --previous the round's own counts come first.
Exits 1 when the totals against the base exceed either limit.
"""
import argparse
import re
import sys

FILL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_instances(path):
    instances = {}
    with open(path) as layout:
        for line in layout:
            if re.match(r"^COMPONENTS\s+\d+\s*;", line):
                break
        else:
            sys.exit(f"no COMPONENTS section in {path}")
        text = []
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
    for match in COMPONENT.finditer("".join(text)):
        name, master, rest = match.groups()
        if master.startswith(FILL):
            continue
        place = PLACE.search(rest)
        instances[name] = (master, place.groups() if place else None)
    return instances


def compare(before, after):
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    return {
        "added": len(added),
        "removed": len(removed),
        "resized": len(resized),
        "moved": len(moved),
        "changed": len(added) + len(removed) + len(resized | moved),
    }


def describe(label, counts, base_count):
    return (
        f"{label}: {counts['added']} added, {counts['removed']} removed, {counts['resized']} resized, "
        f"{counts['moved']} moved; changed {counts['changed']} ({100.0 * counts['changed'] / base_count:.2f}%), "
        f"moved {counts['moved']} ({100.0 * counts['moved'] / base_count:.2f}%)"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--changed-percent", type=float, default=4.0)
    parser.add_argument("--moved-percent", type=float, default=2.0)
    parser.add_argument("after")
    args = parser.parse_args()

    base = read_instances(args.base)
    after = read_instances(args.after)
    base_count = len(base)
    print(f"base {args.base}: {base_count} instances, taps and fill aside")

    if args.previous:
        previous = read_instances(args.previous)
        print(describe(f"round ({args.previous} to {args.after})", compare(previous, after), base_count))

    total = compare(base, after)
    print(describe(f"total ({args.after})", total, base_count))

    failed = False
    for figure, limit in (("changed", args.changed_percent), ("moved", args.moved_percent)):
        allowed = int(limit / 100.0 * base_count)
        verdict = "PASS" if total[figure] <= allowed else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} eco {figure}: {total[figure]} of {base_count} instances, at most {allowed} ({limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
