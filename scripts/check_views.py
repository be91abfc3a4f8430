"""Read the hand-off views back with the open tools.

    python3 scripts/check_views.py check --views DIR --work DIR --die W H --constraints SDC [--parts gds,lef,netlist,ports]
    python3 scripts/check_views.py damage --views DIR --out DIR
"""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["ss", "tt", "ff"]
STREAMS = ["re_", "srv_", "dec_"]
THREADS = "4"

failures = []


def result(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def run(command, log, env):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **env}).returncode
    if status != 0:
        with open(log) as output:
            print("".join(output.readlines()[-15:]), end="")
    return status == 0


def netlist_ports(path):
    """The top module's ports as (direction, msb, lsb, name), in order."""
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((direction, msb, lsb, name))
            elif ports and re.match(r"\s*wire\b", line):
                break
    return ports


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_test_top(ports, top, path):
    lines = [f"module {top}_test_top ({', '.join(name for _, _, _, name in ports)});"]
    for direction, msb, lsb, name in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in ports)
    lines.append(f"  {top} u_{top} (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def check_gds(args):
    path = os.path.join(args.views, f"{args.top}.gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], "gds top cell", f"{', '.join(tops)}")
    if not tops:
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    width, height = args.die
    matches = all(abs(value - expected) < 0.0005 for value, expected in
                  zip([box.left, box.bottom, box.right, box.top], [0.0, 0.0, width, height]))
    result(matches, "gds bounding box",
           f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um against a die of {width:.3f} x {height:.3f} um")
    layers = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
              if not top.bbox_per_layer(index).empty()]
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    result(len(layers) > 0, "gds layers",
           f"{len(layers)} layers with shapes, {len(list(top.called_cells()))} cells, without layout: {', '.join(empty) or 'none'}")


def check_lef(args, ports):
    listing = os.path.join(args.work, "block.txt")
    test_top = os.path.join(args.work, "test_top.v")
    write_test_top(ports, args.top, test_top)
    env = {"VIEWS_DIR": args.views, "TOP": args.top, "VIEWS_TEST_TOP": test_top, "VIEWS_LISTING": listing}
    linked = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", os.path.join(SCRIPTS, "views_block.tcl")],
                 os.path.join(args.work, "block.log"), env)
    result(linked, "lef and liberty read", f"the block's LEF and its {', '.join(CORNERS)} models under a test top")
    if not linked:
        return

    expected = port_bits(ports)
    size = None
    lef_pins = {}
    lef_boxes = collections.defaultdict(list)
    obstructions = set()
    lib_pins = collections.defaultdict(dict)
    top_pins = {}
    with open(listing) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "lef":
                name, direction, use, layer = fields[1:5]
                lef_pins[name] = (direction, use)
                lef_boxes[name].append((layer, *map(float, fields[5:9])))
            elif fields[0] == "obs":
                obstructions.add(fields[1])
            elif fields[0] == "lib":
                lib_pins[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "top":
                top_pins[fields[1]] = fields[2]

    width, height = args.die
    result(size is not None and abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005, "lef size",
           f"{size[0]:.3f} x {size[1]:.3f} um" if size else "no macro")
    signal = {name: direction for name, (direction, use) in lef_pins.items() if use in ("signal", "clock")}
    missing = sorted(set(expected) - set(signal))
    extra = sorted(set(signal) - set(expected))
    turned = sorted(name for name in set(expected) & set(signal) if signal[name] != expected[name])
    result(not missing and not extra and not turned, "lef pins",
           f"{len(signal)} signal pins against {len(expected)} ports of the netlist"
           + (f", missing {' '.join(missing[:8])}" if missing else "")
           + (f", extra {' '.join(extra[:8])}" if extra else "")
           + (f", direction differs at {' '.join(turned[:8])}" if turned else ""))
    supplies = {use for direction, use in lef_pins.values() if use in ("power", "ground")}
    result(supplies == {"power", "ground"}, "lef supply pins",
           ", ".join(f"{name} ({use})" for name, (direction, use) in sorted(lef_pins.items()) if use in ("power", "ground")))
    result(obstructions >= {f"M{level}" for level in range(1, 8)}, "lef obstructions",
           f"on {', '.join(sorted(obstructions, key=lambda name: (len(name), name)))}")

    # pins by edge and layer
    edges = collections.Counter()
    off_edge = []
    for name in signal:
        layer, left, bottom, right, top = lef_boxes[name][0]
        if left < 0.0005:
            edge = "west"
        elif abs(right - width) < 0.0005:
            edge = "east"
        elif bottom < 0.0005:
            edge = "south"
        elif abs(top - height) < 0.0005:
            edge = "north"
        else:
            off_edge.append(name)
            continue
        edges[(edge, layer)] += 1
    result(not off_edge, "lef pins on the edge",
           ", ".join(f"{edge} {count} on {layer}" for (edge, layer), count in sorted(edges.items()))
           + (f"; inside the die: {' '.join(off_edge[:8])}" if off_edge else ""))

    for corner in CORNERS:
        pins = lib_pins.get(corner, {})
        buses = {re.sub(r"\[\d+\]$", "", name) for name in pins if name.endswith("]")}
        bits = {name: direction for name, direction in pins.items() if name not in buses}
        missing = sorted(set(expected) - set(bits))
        extra = sorted(set(bits) - set(expected))
        turned = sorted(name for name in set(expected) & set(bits) if bits[name] != expected[name])
        result(bool(pins) and not missing and not extra and not turned, f"liberty pins {corner}",
               f"cell {args.top} with {len(bits)} pins"
               + (f", missing {' '.join(missing[:8])}" if missing else "")
               + (f", extra {' '.join(extra[:8])}" if extra else "")
               + (f", direction differs at {' '.join(turned[:8])}" if turned else ""))

    open_pins = sorted(name for name, net in top_pins.items() if net == "open")
    result(len(top_pins) == len(expected) and not open_pins, "test top",
           f"{len(top_pins) - len(open_pins)} of {len(expected)} ports of the test top reach a pin of u_{args.top}"
           + (f", open: {' '.join(open_pins[:8])}" if open_pins else ""))


def check_netlist(args):
    log = os.path.join(args.work, "netlist.log")
    env = {"PLATFORM_DIR": args.platform, "RESULTS_DIR": args.work, "REPORTS_DIR": args.work, "NUM_THREADS": THREADS,
           "ROUTER_HOOKS": "", "VIEWS_NETLIST": os.path.join(args.views, f"{args.top}.v")}
    linked = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", os.path.join(SCRIPTS, "views_netlist.tcl")], log, env)
    summary = ""
    with open(log) as lines:
        for line in lines:
            if line.startswith("netlist:"):
                summary = line.split(":", 1)[1].strip()
    result(linked and bool(summary), "netlist link", summary or f"see {log}")


# The port constraints time every stream port from the clock port, with no
# external delay, uncertainty or driving cell, so that flat and model slack
# give the same figures, whatever the period. The model's check arcs carry the
# block's derates, and its clock-to-output arcs take the top's as any cell
# delay does, so the test top gets the block's global derates too.
def port_constraints(args, timing):
    taken = []
    with open(args.constraints) as constraints:
        for line in constraints:
            if re.match(r"\s*(set_case_analysis|set_load|set_timing_derate)\b", line):
                if timing == "model" and "get_lib_cells" in line:
                    continue
                taken.append(line.strip())
    return "\n".join([
        "create_clock -name clk -period 1000 [get_ports clk]",
        "create_clock -name srv_clk -period 1000 [get_ports srv_clk]",
        "set_propagated_clock [all_clocks]",
        *taken,
        "set_input_delay 0 -clock clk [get_ports {re_tdata[*] re_tuser[*] re_tlast re_tvalid dec_tready}]",
        "set_input_delay 0 -clock srv_clk [get_ports {srv_tdata[*] srv_tlast srv_tvalid}]",
        "set_output_delay 0 -clock clk [get_ports {re_tready dec_tdata[*] dec_tlast dec_tvalid}]",
        "set_output_delay 0 -clock srv_clk [get_ports srv_tready]",
    ]) + "\n"


def read_figures(path):
    """Port name to (direction, late figure, early figure) in ps: setup and hold
    for an input, the latest and earliest clock to output for an output."""
    figures = {}
    with open(path) as lines:
        for line in lines:
            name, direction, late, early = line.split()
            late = None if late == "none" else 1000.0 - float(late)
            early = None if early == "none" else (-float(early) if direction == "input" else float(early))
            figures[name] = (direction, late, early)
    return figures


def check_ports(args, ports):
    if not args.router or not args.database:
        result(False, "ports", "the router's command and the database are needed")
        return
    test_top = os.path.join(args.work, "test_top.v")
    write_test_top(ports, args.top, test_top)
    for timing in ("flat", "model"):
        with open(os.path.join(args.work, f"ports_{timing}.sdc"), "w") as output:
            output.write(port_constraints(args, timing))

    table = []
    for corner in CORNERS:
        figures = {}
        for timing in ("router", "flat", "model"):
            path = os.path.join(args.work, f"ports_{timing}_{corner}.txt")
            log = os.path.join(args.work, f"ports_{timing}_{corner}.log")
            env = {"PLATFORM_DIR": args.platform, "VIEWS_DIR": args.views, "TOP": args.top, "VIEWS_CORNER": corner,
                   "VIEWS_TIMING": timing, "VIEWS_TEST_TOP": test_top, "VIEWS_FIGURES": path,
                   "VIEWS_DATABASE": os.path.abspath(args.database),
                   "VIEWS_PORT_SDC": os.path.join(args.work, f"ports_{'model' if timing == 'model' else 'flat'}.sdc")}
            tool = shlex.split(args.router) if timing == "router" else ["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit"]
            if not run(tool + [os.path.join(SCRIPTS, "views_ports.tcl")], log, env):
                result(False, f"ports {corner}", f"{timing} timing stopped, see {log}")
                break
            figures[timing] = read_figures(path)
            if timing == "flat":
                check_annotation(corner, log)
        else:
            compare_ports(args, corner, figures, table)

    with open(os.path.join(args.work, "ports.txt"), "w") as output:
        output.write("corner port direction router_late flat_late model_late router_early flat_early model_early\n")
        for row in table:
            output.write(" ".join(row) + "\n")
    print(f"  figures of every port in {os.path.join(args.work, 'ports.txt')}")


def check_annotation(corner, log):
    with open(log) as lines:
        text = lines.read()
    match = re.search(r"^parasitics: (\d+) loaded drivers without parasitics(.*)$", text, re.M)
    if match is None:
        result(False, f"spef {corner}", "no annotation report")
        return
    count, names = match.group(1), match.group(2).strip()
    result(count == "0", f"spef {corner}",
           f"{count} drivers with a load and without parasitics in OpenSTA" + (f", such as {names}" if names else ""))


LABELS = {("input", "late"): "setup", ("input", "early"): "hold",
          ("output", "late"): "clock to output max", ("output", "early"): "clock to output min"}


def compare_ports(args, corner, figures, table):
    groups = collections.OrderedDict()
    one_sided = []
    for name in sorted(figures["router"]):
        direction = figures["router"][name][0]
        values = [figures[timing].get(name, (direction, None, None)) for timing in ("router", "flat", "model")]
        lates = [value[1] for value in values]
        earlies = [value[2] for value in values]
        if all(value is None for value in lates + earlies):
            continue
        if None in lates + earlies:
            one_sided.append(name)
            continue
        stream = next((prefix for prefix in STREAMS if name.startswith(prefix)), "other")
        group = groups.setdefault((stream, direction), [])
        group.append((name, lates, earlies))
        table.append((corner, name, direction, *(f"{value:.1f}" for value in lates), *(f"{value:.1f}" for value in earlies)))

    # the model against the router's timing, which wrote it, and against
    # OpenSTA's flat timing; a positive gap is pessimism of the model
    model_worst = 0.0
    optimism = 0.0
    pessimism = 0.0
    for (stream, direction), members in groups.items():
        words = []
        for side, index in (("late", 1), ("early", 2)):
            sign = -1.0 if (direction, side) == ("output", "early") else 1.0
            entries = [(name, (lates, earlies)[index - 1]) for name, lates, earlies in members]
            model_error = max(abs(values[2] - values[0]) for _, values in entries)
            gaps = [sign * (values[2] - values[1]) for _, values in entries]
            flat_values = [values[1] for _, values in entries]
            model_worst = max(model_worst, model_error)
            optimism = max(optimism, -min(gaps))
            pessimism = max(pessimism, max(gaps))
            words.append(f"{LABELS[(direction, side)]} {min(flat_values):.1f} to {max(flat_values):.1f} ps, "
                         f"model {model_error:.1f} ps from the router, {min(gaps):+.1f} to {max(gaps):+.1f} ps against OpenSTA")
        print(f"  {corner} {stream}* {direction}s ({len(members)}): " + "; ".join(words))
    count = sum(len(members) for members in groups.values())
    result(not one_sided and count > 0 and model_worst <= args.tolerance, f"ports {corner} model",
           f"{count} stream ports, model at most {model_worst:.1f} ps from the router's flat timing, limit {args.tolerance:.1f} ps"
           + (f", timed on one side only: {' '.join(one_sided[:8])}" if one_sided else ""))
    result(count > 0 and optimism <= args.tolerance, f"ports {corner} OpenSTA",
           f"model against OpenSTA's flat timing: pessimistic by up to {pessimism:.1f} ps, "
           f"optimistic by up to {max(optimism, 0.0):.1f} ps, limit {args.tolerance:.1f} ps")


def damage(args):
    """A copy of the views with one LEF pin removed and a GDS shape beyond the die."""
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.views):
        target = os.path.join(args.out, name)
        if os.path.exists(target):
            os.remove(target)
        if name.endswith((".lef", ".gds")):
            continue
        os.link(os.path.join(args.views, name), target)

    with open(os.path.join(args.views, f"{args.top}.lef")) as source:
        text = source.read()
    cut = re.sub(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", "", text, flags=re.S | re.M)
    if cut == text:
        sys.exit(f"no pin {args.pin} in the LEF")
    with open(os.path.join(args.out, f"{args.top}.lef"), "w") as output:
        output.write(cut)

    layout = db.Layout()
    layout.read(os.path.join(args.views, f"{args.top}.gds"))
    top = layout.cell(args.top)
    box = top.dbbox()
    layer = layout.layer_indexes()[0]
    top.shapes(layer).insert(db.DBox(box.right, box.bottom, box.right + 1.0, box.bottom + 1.0))
    layout.write(os.path.join(args.out, f"{args.top}.gds"))
    print(f"damaged copy in {args.out}: LEF without pin {args.pin}, GDS 1 um wider")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--views", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--top", default="naics")
    check.add_argument("--die", nargs=2, type=float, required=True)
    check.add_argument("--constraints", required=True)
    check.add_argument("--parts", default="gds,lef,netlist,ports")
    check.add_argument("--tolerance", type=float, default=2.0)
    check.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    check.add_argument("--router", help="command line that runs a Tcl script in the router")
    check.add_argument("--database", help="the routed database that the views came from")
    spoil = commands.add_parser("damage")
    spoil.add_argument("--views", required=True)
    spoil.add_argument("--out", required=True)
    spoil.add_argument("--top", default="naics")
    spoil.add_argument("--pin", default="dec_tvalid")
    args = parser.parse_args()

    if args.command == "damage":
        damage(args)
        return

    args.views = os.path.abspath(args.views)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    parts = args.parts.split(",")
    netlist = os.path.join(args.views, f"{args.top}.v")
    ports = netlist_ports(netlist) if os.path.exists(netlist) else []
    result(bool(ports), "netlist ports", f"{len(port_bits(ports))} port bits in {args.top}.v")
    if "gds" in parts:
        check_gds(args)
    if "lef" in parts and ports:
        check_lef(args, ports)
    if "netlist" in parts:
        check_netlist(args)
    if "ports" in parts and ports:
        check_ports(args, ports)
    print(f"views check: {args.views}, {len(failures)} failed: {' '.join(failures) or 'none'}")
    sys.exit(1 if failures else 0)


main()
