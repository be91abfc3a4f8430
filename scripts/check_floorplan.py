"""Hold a placed DEF and the flow's settings to the floorplan, scan and Vt targets.

    python3 scripts/check_floorplan.py --def PLACED.def [--netlist SYNTH.v] [--routed ROUTED.def]
        [--settings flow/flow.mk flow/*.tcl]

Prints one PASS or FAIL line a check and exits 1 on any FAIL.
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# targets of the specification
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.5
CHAINS = 16
CHAIN_SPREAD = 2
SERVING_CHAIN = 15
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SLVT_SHARE = 32.0
CHANNEL_UM = 14.0
PIN_CHANNEL_UM = 4.0
SIDES = [
    (r"re_", "west"),
    (r"srv_", "north"),
    (r"dec_", "east"),
    (r"(clk|rst_n|scan_)", "south"),
]
CENTRED = [r"srv_", r"clk$", r"rst_n$", r"scan_"]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = 0


def report(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                pins[macro][pin] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y * step_y, 270)) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
            "halo": tuple(int(value) / units for value in halo.groups()) if halo else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[words[1]] = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
    nets = {}
    net_layers = defaultdict(set)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item):
            net_layers[name].add(layer)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    return die, rows, components, pins, nets, net_layers, supply_layers


def read_settings(paths):
    """Make variables, and the routing layers that the scripts set."""
    settings = {}
    layers = []
    for path in paths:
        if not os.path.exists(path):
            continue
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            for top in re.findall(r"set_routing_layers\b.*?-signal\s+\S+-(\S+)", line):
                layers.append((os.path.basename(path), top))
            for top in re.findall(r"-top_routing_layer\s+(\S+)", line):
                layers.append((os.path.basename(path), top))
    if "MAX_ROUTING_LAYER" in settings:
        layers.append(("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"]))
    return settings, layers


def box_of(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--routed")
    parser.add_argument("--settings", nargs="*", default=["flow/flow.mk"] + sorted(glob.glob("flow/*.tcl")))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    if not os.path.exists(options.def_path):
        report("def", False, f"{options.def_path} does not exist")
        return 1

    lef_dir = os.path.join(options.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if name.endswith(".lef") and ("_1x_" in name and "tech" not in name or name.startswith("fakeram"))]
    sizes, lef_pins = read_lef_sizes(lefs)
    die, rows, components, pins, nets, net_layers, supply_layers = read_def(options.def_path)
    settings, layer_settings = read_settings(options.settings)

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height,
           f"die {width:.1f} x {height:.1f} um, {aspect:.3f}:1 east-west (target {ASPECT}:1)")

    # utilization at the start: synthesized cells, taps and macros over the core
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)) if rows else tuple(die)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}
    macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros.values())
    tap_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                   for item in components.values() if item["master"].startswith("TAPCELL"))
    if options.netlist and os.path.exists(options.netlist):
        masters = re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S", open(options.netlist).read(), re.M)
        cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters)
        source = "synthesized netlist"
    else:
        cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values()
                        if item["master"] in sizes and not item["master"].startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")))
        source = "placed cells"
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    report("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core from the {source} "
           f"(target {START_UTILIZATION}%)")

    # macros: count, orientation and pin edges
    orientations = defaultdict(int)
    for item in macros.values():
        orientations[item["place"][2] if item["place"] else "unplaced"] += 1
    report("macro count", len(macros) == 32, f"{len(macros)} SRAMs (target 32)")
    report("macro orientation", set(orientations) <= {"N", "FN"},
           ", ".join(f"{count} {orientation}" for orientation, count in sorted(orientations.items())) + " (R0 or MY only)")
    boxes = {name: box_of(item, sizes) for name, item in macros.items() if item["place"]}
    facing = []
    for name, box in boxes.items():
        pin_west = macros[name]["place"][2] == "N"
        edge = box[0] if pin_west else box[2]
        for other, other_box in boxes.items():
            if other == name or not (box[1] < other_box[3] and other_box[1] < box[3]):
                continue
            gap = box[0] - other_box[2] if pin_west else other_box[0] - box[2]
            if 0 <= gap < CHANNEL_UM:
                other_pin_west = macros[other]["place"][2] == "N"
                if other_pin_west == pin_west:
                    facing.append(f"{name} faces the back of {other}")
                elif gap < PIN_CHANNEL_UM:
                    facing.append(f"{name} faces the pins of {other} across {gap:.1f} um")
        if edge - core[0] < 1.0 or core[2] - edge < 1.0:
            facing.append(f"{name} has its pins on the core edge")
    report("macro pin edges", not facing, "; ".join(facing[:4]) or "every SRAM's pin edge faces a channel or its lane")

    # keep-outs: no cell on a macro or its halo, none in the channels
    halo_setting = settings.get("MACRO_PLACE_HALO", "2 2").split()
    default_halo = (float(halo_setting[0]), float(halo_setting[-1]))
    intruders = []
    blocked = []
    for name, box in boxes.items():
        halo = macros[name]["halo"]
        left, bottom, right, top = halo if halo else (default_halo[0], default_halo[1], default_halo[0], default_halo[1])
        blocked.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            gap = other_box[0] - box[2]
            if 0 < gap < CHANNEL_UM and box[1] < other_box[3] and other_box[1] < box[3]:
                blocked.append((box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3])))
    for name, item in components.items():
        if name in macros or not item["place"] or item["master"] not in sizes:
            continue
        cell = box_of(item, sizes)
        if any(overlaps(cell, area) for area in blocked):
            intruders.append(name)
    report("keep-outs", not intruders,
           f"{len(intruders)} cells inside a macro halo or channel" + (f", such as {intruders[0]}" if intruders else ""))

    # pins by edge
    wrong = []
    for pin, place in pins.items():
        if place is None:
            wrong.append(f"{pin} unplaced")
            continue
        distances = {"west": place[0] - die[0], "east": die[2] - place[0], "south": place[1] - die[1], "north": die[3] - place[1]}
        side = min(distances, key=distances.get)
        for pattern, expected in SIDES:
            if re.match(pattern, pin):
                if side != expected:
                    wrong.append(f"{pin} on the {side} edge, not {expected}")
                elif any(re.match(centred, pin) for centred in CENTRED):
                    along = (place[0] - die[0]) / width
                    if not 0.25 <= along <= 0.75:
                        wrong.append(f"{pin} at {100 * along:.0f}% along the {side} edge, not in its middle half")
                break
    report("pin edges", not wrong and bool(pins), "; ".join(wrong[:4]) or f"{len(pins)} pins on their edges")

    # scan chains
    scan_cells = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain_flops = [name for name, item in components.items() if item["master"].startswith(("DFF", "SDFL"))]
    loads = defaultdict(list)
    drives = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            key = (instance, pin)
            loads[net].append(key)
            drives.setdefault(key, net)
    def next_stage(net):
        """The chain's next scan input or scan output behind NET, through buffers and inverters."""
        # repair can string long inverter and buffer runs onto a hop
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for instance, pin in loads[current]:
                    if instance == "PIN" and pin.startswith("scan_out"):
                        return "end"
                    if instance in scan_cells and pin == "SI" and instance not in chained:
                        return instance
                    if instance in components and pin == "A" and components[instance]["master"].startswith(("BUF", "HB", "INV")):
                        output = drives.get((instance, "Y"))
                        if output:
                            following.append(output)
            frontier = following
        return None

    chain_lengths = []
    chained = set()
    broken = []
    for index in range(CHAINS):
        net = drives.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while net is not None:
            step = next_stage(net)
            if step == "end":
                break
            if step is None:
                broken.append(f"chain {index} stops after {length} flip-flops")
                break
            chained.add(step)
            length += 1
            net = drives.get((step, "QN"))
        if net is None and length == 0:
            broken.append(f"chain {index} has no scan_in[{index}] net")
        chain_lengths.append(length)
    unchained = len(scan_cells - chained)
    # the serving domain's chain is shorter than the main domain's, which are equal
    main_lengths = [length for index, length in enumerate(chain_lengths) if index != SERVING_CHAIN]
    serving_length = chain_lengths[SERVING_CHAIN]
    spread = max(main_lengths) - min(main_lengths)
    synchronizers = [name for name in plain_flops if "sync" not in name]
    report("scan chains", bool(scan_cells) and not broken and unchained == 0 and spread <= CHAIN_SPREAD
           and 0 < serving_length < min(main_lengths),
           f"{len(scan_cells)} scan flip-flops: {CHAINS - 1} chains of {min(main_lengths)} to {max(main_lengths)}, "
           f"chain {SERVING_CHAIN} of {serving_length}, "
           f"{unchained} unchained" + (f"; {broken[0]}" if broken else ""))
    report("plain flip-flops", not synchronizers,
           f"{len(plain_flops)} flip-flops off the chains, {len(synchronizers)} of them outside synchronizers"
           + (f", such as {synchronizers[0]}" if synchronizers else ""))

    # threshold voltages, over the standard cells but taps and fill
    flavours = defaultdict(int)
    for item in components.values():
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", item["master"])
        if flavour and not item["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            flavours[flavour.group(1)] += 1
    cells = max(sum(flavours.values()), 1)
    slvt = 100.0 * flavours["SL"] / cells
    report("slvt share", slvt <= SLVT_SHARE,
           f"{slvt:.1f}% SLVT, {100.0 * flavours['L'] / cells:.1f}% LVT, {100.0 * flavours['R'] / cells:.1f}% RVT "
           f"of {cells} cells (at most {SLVT_SHARE}% SLVT)")

    # scan enable reaches every scan flip-flop, true, through buffers and inverters
    reached = set()
    frontier = [(drives.get(("PIN", "scan_en")), 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = components.get(instance, {}).get("master", "")
            if pin == "SE" and instance in scan_cells and inversions % 2 == 0:
                reached.add(instance)
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                frontier.append((drives.get((instance, "Y")), inversions + master.startswith("INV")))
    report("scan enable", bool(scan_cells) and len(reached) == len(scan_cells),
           f"scan_en reaches {len(reached)} of {len(scan_cells)} scan flip-flops")

    # routing layers: the flow's settings, and the wires of a routed layout
    def above(layer):
        return layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    too_high = [f"{source} {layer}" for source, layer in layer_settings if above(layer)]
    report("layer settings", bool(layer_settings) and not too_high,
           f"{len(layer_settings)} settings of the top signal layer"
           + (f", above {TOP_SIGNAL_LAYER}: {', '.join(too_high)}" if too_high else f", none above {TOP_SIGNAL_LAYER}"))
    wire_layers = net_layers
    source = "the placed layout"
    if options.routed and os.path.exists(options.routed):
        routed_nets, wire_layers = read_def(options.routed)[4:6]
        source = options.routed
        open_nets = [net for net, connections in routed_nets.items()
                     if len(connections) > 1 and not wire_layers.get(net)]
        report("routed nets", not open_nets,
               f"{len(open_nets)} of {len(routed_nets)} signal nets with two pins or more have no wire"
               + (f", such as {open_nets[0]}" if open_nets else ""))
    high = sorted({layer for layers in wire_layers.values() for layer in layers if above(layer)})
    routed = sum(1 for layers in wire_layers.values() if layers)
    report("signal wires", not high,
           f"{routed} routed signal nets in {source}, on layers above {TOP_SIGNAL_LAYER}: {', '.join(high) or 'none'}")
    report("supply layers", set(SUPPLY_LAYERS) <= supply_layers,
           f"supply straps on {', '.join(sorted(supply_layers)) or 'no layer'} (need {' and '.join(SUPPLY_LAYERS)})")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
