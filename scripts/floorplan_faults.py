"""Damage copies of the layout one fault at a time and require the floorplan
check to fail each copy on the check that the fault is aimed at.

    python3 scripts/floorplan_faults.py --def PLACED.def [--routed ROUTED.def] --out DIR
        [--netlist SYNTH.v] [--settings flow/flow.mk flow/*.tcl] [--platform DIR] [--keep]

Prints one line a fault and exits 1 when a fault is not caught or a run fails.
"""
import argparse
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
RUNS = 4
RUN_LIMIT = 600
SLVT_TARGET = 40.0
FILL = ("TAPCELL", "FILLER", "DECAP")

STATEMENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*;")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
DIE = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LINE = re.compile(r"^(PASS|FAIL) ([^:]+): (.*)$", re.M)


class FaultError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cache = {}

    def section(self, name):
        start = re.search(rf"^{name}\s+\d+\s*;", self.text, re.M)
        end = re.compile(rf"^END {name}\b", re.M).search(self.text, start.end()) if start else None
        if not end:
            raise FaultError(f"no {name} section in {self.path}")
        return start.end(), end.start()

    def statements(self, name):
        if name not in self.cache:
            self.cache[name] = list(STATEMENT.finditer(self.text, *self.section(name)))
        return self.cache[name]

    def components(self):
        return self.statements("COMPONENTS")

    def macros(self):
        return [item for item in self.components() if item.group(2).startswith("fakeram")]

    def placement(self, item):
        place = PLACE.search(self.text, item.start(), item.end())
        if not place:
            raise FaultError(f"{item.group(1)} is not placed")
        return place

    def scan_pin(self, pin):
        scan_cells = {item.group(1) for item in self.components() if item.group(2).startswith("SDFH")}
        for match in re.compile(rf"\(\s*(\S+)\s+{pin}\s*\)").finditer(self.text, *self.section("NETS")):
            if match.group(1) in scan_cells:
                return match
        raise FaultError(f"no net reaches the {pin} pin of a scan flip-flop")

    def patched(self, edits):
        pieces = []
        position = 0
        for start, end, new in sorted(edits):
            pieces.append(self.text[position:start])
            pieces.append(new)
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


# faults, each a list of edits (start, end, new text) of one layout

def turned_macro(layout):
    place = layout.placement(layout.macros()[0])
    if place.group(3) not in ("N", "FN"):
        raise FaultError(f"the first SRAM is in {place.group(3)} already")
    return [(place.start(3), place.end(3), "S")]


def stretched_die(layout):
    die = DIE.search(layout.text)
    x1, x2 = int(die.group(1)), int(die.group(3))
    return [(die.start(3), die.end(3), str(x1 + round(1.5 * (x2 - x1))))]


def long_row(layout):
    rows = list(ROW.finditer(layout.text))
    if not rows:
        raise FaultError("no rows")
    def right(row):
        return int(row.group(1)) + int(row.group(3)) * int(row.group(5))
    left = min(int(row.group(1)) for row in rows)
    widest = max(rows, key=right)
    shift = round(0.25 * (right(widest) - left))
    return [(widest.start(1), widest.end(1), str(int(widest.group(1)) + shift))]


def missing_macro(layout):
    macro = layout.macros()[-1]
    count = re.search(r"^COMPONENTS\s+(\d+)", layout.text, re.M)
    return [(macro.start(), macro.end(), ""), (count.start(1), count.end(1), str(int(count.group(1)) - 1))]


def mirrored_macro(layout):
    # the SRAM nearest the core's west edge turns its pins onto that edge
    west = min(layout.macros(), key=lambda item: tuple(int(value) for value in layout.placement(item).group(1, 2)))
    place = layout.placement(west)
    flipped = {"N": "FN", "FN": "N"}.get(place.group(3))
    if not flipped:
        raise FaultError(f"the west SRAM is in {place.group(3)}")
    return [(place.start(3), place.end(3), flipped)]


def closed_pin_channel(layout):
    # an SRAM whose pins face a neighbour's pins moves 4 um into their channel
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout.text).group(1))
    rows = {}
    for item in layout.macros():
        place = layout.placement(item)
        rows.setdefault(int(place.group(2)), []).append(place)
    for row in rows.values():
        row.sort(key=lambda place: int(place.group(1)))
        for west, east in zip(row, row[1:]):
            if west.group(3) == "FN" and east.group(3) == "N":
                return [(east.start(1), east.end(1), str(int(east.group(1)) - 4 * units))]
    raise FaultError("no two SRAMs face each other's pins")


def cell_on_macro(layout):
    macro = layout.placement(layout.macros()[0])
    for item in layout.components():
        if not FLAVOUR.search(item.group(2)) or item.group(2).startswith(FILL):
            continue
        place = PLACE.search(layout.text, item.start(), item.end())
        if place:
            return [(place.start(1), place.end(2), f"{macro.group(1)} {macro.group(2)}")]
    raise FaultError("no placed standard cell")


def east_re_pin(layout):
    die = DIE.search(layout.text)
    for item in layout.statements("PINS"):
        if item.group(1).startswith("re_"):
            place = layout.placement(item)
            return [(place.start(1), place.end(1), die.group(3))]
    raise FaultError("no re_ pin")


def cut_scan_hop(layout):
    hop = layout.scan_pin("SI")
    return [(hop.start(), hop.end(), "")]


def plain_flop(layout):
    for item in layout.components():
        if item.group(2).startswith("SDFH") and "sync" not in item.group(1):
            return [(item.start(2), item.end(2), "DFFHQNx1_ASAP7_75t_R")]
    raise FaultError("no scan flip-flop")


def slvt_cells(layout):
    cells = [item for item in layout.components()
             if FLAVOUR.search(item.group(2)) and not item.group(2).startswith(FILL)]
    slvt = sum(1 for item in cells if item.group(2).endswith("_SL"))
    needed = math.ceil(SLVT_TARGET / 100.0 * len(cells)) - slvt
    edits = []
    for item in cells:
        if len(edits) >= needed:
            break
        flavour = FLAVOUR.search(item.group(2))
        if flavour.group(1) != "SL":
            edits.append((item.start(2) + flavour.start(1), item.start(2) + flavour.end(1), "SL"))
    if len(edits) < needed:
        raise FaultError("too few standard cells to rename")
    return edits


def cut_scan_enable(layout):
    enable = layout.scan_pin("SE")
    return [(enable.start(), enable.end(), "")]


def high_signal_wire(layout):
    # unrouted nets get a wire of their own, routed ones one more segment
    for item in layout.statements("NETS"):
        head = layout.text[item.start():item.end()].split("+")[0]
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) > 1:
            routed = re.search(r"\b(?:ROUTED|FIXED|COVER)\s", layout.text[item.start():item.end()])
            wire = "\n      NEW M8 ( 0 0 ) ( 1000 0 )" if routed else "\n      + ROUTED M8 ( 0 0 ) ( 1000 0 )"
            return [(item.end() - 1, item.end() - 1, wire)]
    raise FaultError("no net with two pins")


def open_net(layout):
    for item in layout.statements("NETS"):
        body = layout.text[item.start():item.end()]
        head = body.split("+")[0]
        wiring = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s", body)
        if wiring and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) > 1:
            return [(item.start() + wiring.start(), item.end() - 1, "")]
    raise FaultError("no routed net with two pins")


def low_straps(layout):
    start, end = layout.section("SPECIALNETS")
    return [(match.start(2), match.end(2), "M7") for match in
            re.compile(r"(ROUTED|NEW|FIXED|COVER)\s+(M[89])(?!\d)").finditer(layout.text, start, end)]


# fault, the check that must fail, the copy damaged and how
FAULTS = [
    ("missing_layout", "def", None, None),
    ("stretched_die", "outline", "placed", stretched_die),
    ("long_row", "utilization", "placed", long_row),
    ("missing_macro", "macro count", "placed", missing_macro),
    ("turned_macro", "macro orientation", "placed", turned_macro),
    ("mirrored_macro", "macro pin edges", "placed", mirrored_macro),
    ("closed_pin_channel", "macro pin edges", "placed", closed_pin_channel),
    ("cell_on_macro", "keep-outs", "placed", cell_on_macro),
    ("east_re_pin", "pin edges", "placed", east_re_pin),
    ("cut_scan_hop", "scan chains", "placed", cut_scan_hop),
    ("plain_flop", "plain flip-flops", "placed", plain_flop),
    ("slvt_cells", "slvt share", "placed", slvt_cells),
    ("cut_scan_enable", "scan enable", "placed", cut_scan_enable),
    ("high_layer_setting", "layer settings", "settings", None),
    ("open_net", "routed nets", "routed", open_net),
    ("high_signal_wire", "signal wires", "wires", high_signal_wire),
    ("low_straps", "supply layers", "placed", low_straps),
]


def damaged_settings(paths, folder):
    present = [path for path in paths if os.path.exists(path)]
    if not present:
        raise FaultError("no settings file to copy")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in present:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    with open(copies[0], "a") as stream:
        if copies[0].endswith(".mk"):
            stream.write("\nMAX_ROUTING_LAYER = M9\n")
        else:
            stream.write("\nset_routing_layers -signal M2-M9\n")
    return copies


def run_check(arguments, output):
    try:
        with open(output, "w") as stream:
            result = subprocess.run([sys.executable, CHECK] + arguments, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, open(output).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--settings", nargs="*")
    parser.add_argument("--platform")
    parser.add_argument("--keep", action="store_true", help="keep the damaged copies of caught faults too")
    options = parser.parse_args()
    started = time.time()

    for path in [options.def_path, options.routed, options.netlist, CHECK]:
        if path and not os.path.exists(path):
            print(f"error: {path} does not exist")
            return 1
    os.makedirs(options.out, exist_ok=True)

    # arguments every run shares
    shared = []
    if options.netlist:
        shared += ["--netlist", options.netlist]
    if options.platform:
        shared += ["--platform", options.platform]
    settings = options.settings if options.settings is not None else ["flow/flow.mk"] + sorted(glob.glob("flow/*.tcl"))
    plain_settings = ["--settings"] + options.settings if options.settings is not None else []

    placed = Layout(options.def_path)
    routed = Layout(options.routed) if options.routed else None
    pool = ThreadPoolExecutor(RUNS)
    clean_routed = ["--routed", options.routed] if options.routed else []
    clean = pool.submit(run_check, ["--def", options.def_path] + clean_routed + shared + plain_settings,
                        os.path.join(options.out, "clean.txt"))

    # build each copy and queue its run
    # the placed faults run without the routed layout, which feeds only the
    # wire checks, to keep a run to one read of a large file
    jobs = []
    for name, check, target, damage in FAULTS:
        copies = []
        if target == "wires":
            target = "routed" if routed else "placed"
        try:
            if target is None:
                layout = os.path.join(options.out, name + ".def")
                if os.path.exists(layout):
                    os.remove(layout)
                arguments = ["--def", layout] + plain_settings
            elif target == "settings":
                arguments = ["--def", options.def_path, "--settings"] + damaged_settings(
                    settings, os.path.join(options.out, name))
            elif target == "routed" and not routed:
                jobs.append((name, check, None, "skipped", "no routed layout given", copies))
                continue
            elif target == "routed":
                damaged = routed.patched(damage(routed))
                copies.append(os.path.join(options.out, name + "_routed.def"))
                with open(copies[0], "w") as stream:
                    stream.write(damaged)
                arguments = ["--def", options.def_path, "--routed", copies[0]] + plain_settings
            else:
                damaged = placed.patched(damage(placed))
                copies.append(os.path.join(options.out, name + ".def"))
                with open(copies[0], "w") as stream:
                    stream.write(damaged)
                arguments = ["--def", copies[0]] + plain_settings
        except (FaultError, OSError, AttributeError, IndexError, ValueError) as error:
            jobs.append((name, check, None, "error", f"the copy could not be made: {error}", copies))
            continue
        job = pool.submit(run_check, arguments + shared, os.path.join(options.out, name + ".txt"))
        jobs.append((name, check, job, None, None, copies))

    # the clean layout, for the checks that already fail on it
    code, output = clean.result()
    baseline = {match.group(2): match.group(1) for match in LINE.finditer(output)}
    problems = 0
    if code is None or not re.search(r"^\d+ failed$", output, re.M):
        print(f"error      {os.path.basename(options.def_path)}: the check did not finish on the clean layout, "
              f"see clean.txt")
        problems += 1
    else:
        failing = [check for check, verdict in baseline.items() if verdict == "FAIL"]
        print(f"clean      {os.path.basename(options.def_path)}: {len(failing)} checks fail on the clean layout"
              + (f" ({', '.join(failing)})" if failing else ""))

    # verdicts
    caught = 0
    skipped = 0
    for name, check, job, status, note, copies in jobs:
        if job is None:
            print(f"{status:<10} {name}: {check}, {note}")
            problems += status == "error"
            skipped += status == "skipped"
            continue
        code, output = job.result()
        lines = {match.group(2): (match.group(1), match.group(3)) for match in LINE.finditer(output)}
        if code is None or check not in lines:
            print(f"error      {name}: no '{check}' line from the check (exit {code}), see {name}.txt")
            problems += 1
            continue
        verdict, detail = lines[check]
        if verdict == "FAIL" and code != 0:
            caught += 1
            also = ", though it fails on the clean layout too" if baseline.get(check) == "FAIL" else ""
            print(f"caught     {name}: FAIL {check}: {detail}{also}")
            if not options.keep:
                for copy in copies:
                    os.remove(copy)
        else:
            problems += 1
            print(f"NOT caught {name}: {verdict} {check}: {detail} (exit {code})")
    pool.shutdown()

    print(f"{len(FAULTS)} faults in {time.time() - started:.0f} s")
    print(f"faults: {caught} passed, {problems} failed, {skipped} skipped")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
