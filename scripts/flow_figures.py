"""Judge the flow's own figures: setup and hold slack at the latest stage
that it reached, and the router's DRC markers of every reroute whose wires
reach the final database, of A0 or of the B0 rounds.

    python3 scripts/flow_figures.py FLOW_DIR setup|hold|drc [--pending signoff/pending]
    python3 scripts/flow_figures.py B0_DIR rounds START NAME...

A figure that misses is a MISS line when the row of signoff/pending under
the check's name gives that figure or a worse one, and a FAIL line when the
row is missing, gives no figure or gives a better one. START is the A0
database that the first round starts from, without its extension.
"""
import argparse
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_1_grt", "6_final"]

# the stages that route, with the database each starts from; the final
# database is built from the last of them
REROUTES = [("5_2_route", "5_1_grt"), ("5_3_repair", "5_2_route"), ("5_4_shift", "5_3_repair")]

# the figure that opens a pending row, by check
ROW_FIGURES = {
    "setup": (r"(-?\d+(?:\.\d+)?) ps\b", "ps"),
    "hold": (r"(-?\d+(?:\.\d+)?) ps\b", "ps"),
    "drc": (r"(\d+) (?:router )?markers?\b", "markers"),
}


def listed_figure(pending, check):
    """The figure of the check's pending row, None if there is no row, or an error text."""
    rows = [line.split(None, 1) for line in open(pending) if line.strip() and not line.startswith("#")]
    rows = [row for row in rows if row[0] == check]
    if not rows:
        return None
    if len(rows) > 1:
        return f"signoff/pending has {len(rows)} rows under {check}"
    pattern, unit = ROW_FIGURES[check]
    match = re.match(pattern, rows[0][1] if len(rows[0]) > 1 else "")
    if not match:
        return f"the {check} row of {pending} does not begin with a figure in {unit}"
    return float(match.group(1))


def judge(check, figure, text, pending, worse):
    """PASS when the figure meets the check, MISS or FAIL against the pending row."""
    if not worse(figure, 0):
        print(f"PASS {check}: {text}")
        return 0
    listed = listed_figure(pending, check) if pending else None
    if listed is None:
        print(f"FAIL {check}: {text}, and signoff/pending lists no {check} miss")
    elif isinstance(listed, str):
        print(f"FAIL {check}: {text}, and {listed}")
    elif worse(figure, listed):
        print(f"FAIL {check}: {text}, worse than the {listed:g} that signoff/pending lists")
    else:
        print(f"MISS {check}: {text}, no worse than the {listed:g} that signoff/pending lists")
    return 1


def markers(path):
    return len(re.findall(r"^\s*violation type", open(path).read(), re.M | re.I))


def slack_check(flow_dir, check, pending):
    reports = os.path.join(flow_dir, "reports")
    latest = None
    for stage in STAGES:
        if not os.path.exists(os.path.join(flow_dir, stage + ".def")):
            break
        if os.path.exists(os.path.join(reports, stage + ".rpt")):
            latest = stage
    if latest is None:
        print(f"FAIL {check}: no stage report under {reports}")
        return 1
    text = open(os.path.join(reports, latest + ".rpt")).read()
    kind = "max" if check == "setup" else "min"
    found = re.findall(rf"^worst slack {kind} (-?[\d.]+)\s*$", text, re.M)
    if len(found) != 1:
        print(f"FAIL {check}: {len(found)} 'worst slack {kind}' lines in {latest}.rpt, not one")
        return 1
    slack = float(found[0])
    return judge(check, slack, f"worst {check} slack {slack:.1f} ps at {latest}", pending,
                 lambda figure, bound: figure < bound)


def drc_check(flow_dir, pending):
    reports = os.path.join(flow_dir, "reports")
    if not os.path.exists(os.path.join(flow_dir, "6_final.def")):
        print("FAIL drc: the flow did not reach 6_final")
        return 1

    # a report older than its stage's start database is left from an
    # earlier run, since every routing stage writes its report again
    counts = []
    for stage, start in REROUTES:
        path = os.path.join(reports, stage + "_drc.rpt")
        if not os.path.exists(path):
            print(f"FAIL drc: {stage} routed, but wrote no {os.path.basename(path)}")
            return 1
        if os.path.getmtime(path) < os.path.getmtime(os.path.join(flow_dir, start + ".odb")):
            print(f"FAIL drc: {os.path.basename(path)} is older than {start}.odb, so it is not of this run")
            return 1
        counts.append(f"{stage} {markers(path)}")
    total = sum(int(count.split()[1]) for count in counts)
    return judge("drc", total, f"{total} router DRC markers ({', '.join(counts)})", pending,
                 lambda figure, bound: figure > bound)


def rounds_check(b0_dir, start, names):
    """Markers of every round that routed and kept its wires."""
    reports = os.path.join(b0_dir, "reports")
    status = 0
    counts = []
    previous = start + ".odb"
    for name in names:
        path = os.path.join(reports, name + ".rpt")
        if not os.path.exists(path):
            print(f"FAIL drc {name}: no round report {path}")
            return 1
        text = open(path).read()
        rerouted = re.search(rf"^{name} after, at ", text, re.M)
        if not rerouted and re.search(r"^rounds end: ", text, re.M):
            counts.append(f"{name} passed its start on")
        elif not rerouted:
            print(f"FAIL drc {name}: {name}.rpt neither ends the rounds nor has an 'after' line")
            return 1
        else:
            drc = os.path.join(reports, name + "_drc.rpt")
            if not os.path.exists(drc):
                print(f"FAIL drc {name}: the round routed, but wrote no {name}_drc.rpt")
                return 1
            if os.path.getmtime(drc) < os.path.getmtime(previous):
                print(f"FAIL drc {name}: {name}_drc.rpt is older than {os.path.basename(previous)}, so it is not of this run")
                return 1
            count = markers(drc)
            if re.search(rf"^{name}: no gain, so the start database stands", text, re.M):
                counts.append(f"{name} {count}, its wires dropped with the round")
            else:
                counts.append(f"{name} {count}")
                if count:
                    print(f"FAIL drc {name}: {count} router DRC markers after the round's reroute")
                    status = 1
        previous = os.path.join(b0_dir, name + ".odb")
    if status == 0:
        print(f"PASS drc: no router DRC marker in the rounds ({', '.join(counts)})")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("check", choices=["setup", "hold", "drc", "rounds"])
    parser.add_argument("rounds", nargs="*", help="START NAME... for rounds")
    parser.add_argument("--pending")
    options = parser.parse_args()
    if options.pending and not os.path.exists(options.pending):
        print(f"FAIL {options.check}: no {options.pending}")
        return 1
    if options.check == "rounds":
        if len(options.rounds) < 2:
            parser.error("rounds needs START and at least one NAME")
        return rounds_check(options.folder, options.rounds[0], options.rounds[1:])
    if options.rounds:
        parser.error(f"{options.check} takes no round names")
    if options.check == "drc":
        return drc_check(options.folder, options.pending)
    return slack_check(options.folder, options.check, options.pending)


if __name__ == "__main__":
    sys.exit(main())
