#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

# floorplan and scan targets of each level
TARGETS = {
    "pec_cluster": {
        "utilization": 0.52,
        "placed_utilization": (0.45, 0.80),
        "max_signal_layer": "M6",
        "supply_pin_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 8,
        "chain_length": 1000,
        "spare_fraction": 0.02,
        "spare_reach": 25.0,
        "pin_sides": [(r".*", "right")],
    },
    "pec_router": {
        "utilization": 0.52,
        "placed_utilization": (0.45, 0.80),
        "max_signal_layer": "M6",
        "supply_pin_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 8,
        "chain_length": 1000,
        "spare_fraction": 0.02,
        "spare_reach": 25.0,
        "pin_sides": [
            (r"mesh_n_", "top"),
            (r"mesh_s_", "bottom"),
            (r"mesh_e_", "right"),
            (r"mesh_w_", "left"),
            (r"fab_", "bottom"),
            (r"clu_\w+\[[02]\]$", "left"),
            ("clu_fill_flit[0:74]", "left"),
            ("clu_fill_flit[150:224]", "left"),
            (r"clu_", "right"),
            (r".*", "bottom"),
        ],
    },
    "pec_tile": {
        "max_signal_layer": "M7",
        "top_supply_layer": "M9",
        "chains": 4,
        "chain_length": 1000,
        "spare_fraction": 0.02,
        "spare_reach": 25.0,
        "channel": 12.0,
        "reserved_m7": 1.0 / 3.0,
        "pin_sides": [
            (r"mesh_n_", "top"),
            (r"mesh_e_", "right"),
            (r"mesh_w_", "left"),
            (r".*", "bottom"),
        ],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        properties = False
        for raw in open(path, errors="replace"):
            words = raw.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            if properties:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None and pin is None:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif words[0] == "USE" and pin is not None:
                macros[name]["use"][pin] = words[1].rstrip(";")
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name].setdefault("direction", {})[pin] = words[1].rstrip(";")
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(word) for word in words[1:5]]
                macros[name]["pins"][pin].append((layer, values))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(text):
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk


def read_def(path):
    text = open(path, errors="replace").read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [value / units for value in die]
    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    design["rows"] = [(site, int(count) * int(step) / units) for site, count, step in rows]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for item in statements(section("NETS")):
        head = item.split("+")[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    design["nets"] = nets

    blockages = []
    for item in statements(section("BLOCKAGES")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not rect:
            continue
        box = [int(value) / units for value in rect.groups()]
        layer = re.search(r"- LAYER (\S+)", item)
        partial = re.search(r"PARTIAL (\S+)", item)
        blockages.append({
            "layer": layer.group(1) if layer else None,
            "partial": float(partial.group(1)) if partial else None,
            "box": box,
        })
    design["blockages"] = blockages
    design["supply_layers"] = sorted(set(re.findall(r"(?:ROUTED|NEW) (M\d) ", section("SPECIALNETS"))),
                                     key=layer_index)
    return design


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(component, macros, x, y):
    width, height = macros[component["master"]]["size"]
    orient = component["orient"]
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
    }
    if orient not in table:
        return None
    local_x, local_y = table[orient]
    return component["x"] + local_x, component["y"] + local_y


def macro_pin_side(component, macros):
    master = macros[component["master"]]
    width, height = master["size"]
    box = placed_box(component, macros)
    counts = defaultdict(int)
    for pin, shapes in master["pins"].items():
        if master["use"].get(pin) in ("POWER", "GROUND"):
            continue
        for _, rect in shapes[:1]:
            point = transform(component, macros, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            if point is None:
                continue
            x, y = point
            distances = {"left": x - box[0], "right": box[2] - x, "bottom": y - box[1], "top": box[3] - y}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if counts else None


def pin_matches(pattern, name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bus:
        bit = re.fullmatch(rf"{bus.group(1)}\[(\d+)\]", name)
        return bool(bit) and int(bus.group(2)) <= int(bit.group(1)) <= int(bus.group(3))
    return re.match(pattern, name) is not None


def nearest_side(x, y, die):
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        self.failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def check_start(report, design, macros, target):
    # The outline is fixed, so the start is measured, not read from the flow's setting. The target
    # is held to the whole percent in which it is stated.
    fixed_like = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    cell_area = 0.0
    for item in design["components"].values():
        master = macros.get(item["master"])
        if master is None or master["class"] == "BLOCK" or fixed_like.match(item["master"]):
            continue
        width, height = master["size"]
        cell_area += width * height
    row_area = sum(length * macros.get(site, {"size": (0, 0.27)})["size"][1] for site, length in design["rows"])
    held = 0.0
    for blockage in design["blockages"]:
        if blockage["layer"] is not None:
            continue
        x0, y0, x1, y1 = blockage["box"]
        share = 1.0 if blockage["partial"] is None else (100.0 - blockage["partial"]) / 100.0
        held += (x1 - x0) * (y1 - y0) * share
    free = row_area - held
    if cell_area <= 0 or free <= 0:
        report.check("start utilization", False, f"cells {cell_area:.1f} um2, free rows {free:.1f} um2")
        return
    use = cell_area / free
    limit = target["utilization"]
    report.check("start utilization", round(100 * use) <= round(100 * limit),
                 f"{100 * use:.1f}% (cells {cell_area:.1f} um2 over {free:.1f} um2 of rows less keep-outs), "
                 f"target {100 * limit:.0f}%")


def check_settings(report, settings, target):
    value = settings.get("max_signal_layer", "")
    report.check("settings routing layers", value == target["max_signal_layer"],
                 f"flow {value}, target {target['max_signal_layer']}")
    layers = settings.get("pin_layers_horizontal", "").split() + settings.get("pin_layers_vertical", "").split()
    over = [layer for layer in layers if layer_index(layer) > layer_index(target["max_signal_layer"])]
    report.check("settings pin layers", not over, f"{' '.join(layers)}")
    if "supply_pin_layer" in target:
        value = settings.get("grid_pin_layer", "")
        report.check("settings supply pins", value == target["supply_pin_layer"],
                     f"flow {value}, target {target['supply_pin_layer']}")
    chains = len(re.findall(r"\b\d+\b", settings.get("scan_domains", "")))
    report.check("settings chains", chains == target["chains"], f"flow {chains}, target {target['chains']}")
    length = int(settings.get("scan_max_length", "0"))
    report.check("settings chain length", 0 < length <= target["chain_length"],
                 f"flow {length}, target at most {target['chain_length']}")
    fraction = float(settings.get("spare_area_fraction", "0"))
    report.check("settings spare area", fraction >= target["spare_fraction"],
                 f"flow {fraction}, target at least {target['spare_fraction']}")
    reach = float(settings.get("spare_reach", "1e9"))
    report.check("settings spare reach", reach <= target["spare_reach"],
                 f"flow {reach} um, target at most {target['spare_reach']} um")


def check_design(report, design, settings, macros, target, level):
    components = design["components"]
    die = design["die"]
    blocks = {name: item for name, item in components.items()
              if macros.get(item["master"], {}).get("class") == "BLOCK"}
    cells = {name: item for name, item in components.items() if name not in blocks}
    fixed_like = re.compile(r"^(TAPCELL|FILLER|DECAP)")

    unplaced = [name for name, item in components.items() if item["x"] is None]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced of {len(components)}")
    if unplaced:
        return

    # utilization of the rows, which leave out the macros and their halos
    halo = float(settings.get("macro_halo", "0"))
    row_area = sum(length * macros.get(site, {"size": (0, 0.27)})["size"][1] for site, length in design["rows"])
    cell_area = 0.0
    for item in cells.values():
        if fixed_like.match(item["master"]) or item["master"] not in macros:
            continue
        width, height = macros[item["master"]]["size"]
        cell_area += width * height
    if "placed_utilization" in target:
        low, high = target["placed_utilization"]
        use = cell_area / max(row_area, 1e-9)
        report.check("utilization", low <= use <= high, f"{use:.3f} of the rows, allowed {low} to {high}")

    # keep-outs around every macro
    intruders = []
    for name, item in cells.items():
        if fixed_like.match(item["master"]) or item["master"] not in macros:
            continue
        width, height = macros[item["master"]]["size"]
        for block_name, block in blocks.items():
            box = placed_box(block, macros)
            if (item["x"] < box[2] + halo - 1e-6 and item["x"] + width > box[0] - halo + 1e-6
                    and item["y"] < box[3] + halo - 1e-6 and item["y"] + height > box[1] - halo + 1e-6):
                intruders.append(f"{name} at {block_name}")
    report.check("keep-out", not intruders and halo > 0,
                 f"halo {halo} um, {len(intruders)} cells inside: {', '.join(intruders[:3])}")

    # macros turned so that their pins face the logic
    wrong = []
    for name, item in blocks.items():
        box = placed_box(item, macros)
        side = macro_pin_side(item, macros)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if side in ("left", "right"):
            outer = "left" if centre_x - die[0] < die[2] - centre_x else "right"
        else:
            outer = "bottom" if centre_y - die[1] < die[3] - centre_y else "top"
        if side is None or side == outer:
            wrong.append(f"{name} {item['orient']} pins {side}")
    report.check("macro orientation", not wrong, f"{len(blocks)} macros, {len(wrong)} facing out: {', '.join(wrong[:4])}")

    # pins by interface
    misplaced = []
    high_pins = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        side = nearest_side(pin["x"], pin["y"], die)
        for pattern, expected in target["pin_sides"]:
            if pin_matches(pattern, name):
                if side != expected:
                    misplaced.append(f"{name} {side}")
                break
        if layer_index(pin["layer"]) > layer_index(target["max_signal_layer"]):
            high_pins.append(f"{name} {pin['layer']}")
    report.check("pin side", not misplaced, f"{len(design['pins'])} pins, {len(misplaced)} misplaced: {', '.join(misplaced[:4])}")
    report.check("pin layers", not high_pins, f"{len(high_pins)} above {target['max_signal_layer']}: {', '.join(high_pins[:4])}")

    # supply wiring stays within its layers
    top = design["supply_layers"][-1] if design["supply_layers"] else None
    report.check("supply layers", top is not None and layer_index(top) <= layer_index(target["top_supply_layer"]),
                 f"{' '.join(design['supply_layers'])}, target up to {target['top_supply_layer']}")

    if "reserved_m7" in target:
        width = die[2] - die[0]
        height = die[3] - die[1]
        bands = [item["box"] for item in design["blockages"]
                 if item["layer"] == "M7" and item["box"][3] - item["box"][1] >= 0.99 * height]
        share = sum(box[2] - box[0] for box in bands) / width
        report.check("M7 reservation", share >= target["reserved_m7"] - 1e-3,
                     f"{len(bands)} bands, {share:.3f} of the width, target {target['reserved_m7']:.3f}")

    if "channel" in target:
        check_channels(report, blocks, macros, target["channel"])

    check_chains(report, design, macros, target, level)
    check_spares(report, design, macros, target, cell_area)


def check_channels(report, blocks, macros, limit):
    # a channel lies between two partitions whose facing edges overlap, with no partition between
    boxes = {name: placed_box(item, macros) for name, item in blocks.items()}
    channels = []
    for axis in (0, 1):
        other = 1 - axis
        for a, box_a in boxes.items():
            for b, box_b in boxes.items():
                if a == b or box_b[axis] < box_a[axis + 2] - 1e-6:
                    continue
                low = max(box_a[other], box_b[other])
                high = min(box_a[other + 2], box_b[other + 2])
                if high <= low + 1e-6:
                    continue
                between = [c for c, box_c in boxes.items() if c not in (a, b)
                           and box_c[axis + 2] > box_a[axis + 2] + 1e-6 and box_c[axis] < box_b[axis] - 1e-6
                           and box_c[other + 2] > low + 1e-6 and box_c[other] < high - 1e-6]
                if not between:
                    channels.append((box_b[axis] - box_a[axis + 2], a, b))
    wide = [f"{a}-{b} {gap:.3f} um" for gap, a, b in sorted(channels, reverse=True) if gap > limit + 1e-6]
    widths = ", ".join(f"{a}-{b} {gap:.3f}" for gap, a, b in sorted(channels, reverse=True))
    report.check("channels", bool(channels) and not wide,
                 f"{len(channels)} channels, at most {limit} um: {widths or 'none found'}")


def driver_map(design, macros):
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                continue
            master = macros.get(design["components"].get(owner, {}).get("master"), {})
            if master.get("direction", {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
    return drivers, pin_net


def clock_root(design, macros, drivers, pin_net, flop):
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
        inputs = [port for port in ports if port in design["pins"] and port.startswith(("core_clk", "cfg_clk"))]
        if inputs:
            return inputs[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        owner = driver[0]
        net = pin_net.get((owner, "CLK"), pin_net.get((owner, "A")))
    return None


def check_chains(report, design, macros, target, level):
    drivers, pin_net = driver_map(design, macros)
    loads = defaultdict(list)
    repeaters = defaultdict(list)
    repeater = re.compile(r"^(BUF|INV|HB|CKINV)")
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if pin == "SI":
                loads[net].append(owner)
            elif repeater.match(design["components"].get(owner, {}).get("master", "")) and pin == "A":
                repeaters[net].append(owner)

    # the next SI along a net, through any buffers that repair put on the hop
    def next_flop(net):
        frontier = [net]
        for _ in range(8):
            following = []
            for candidate in frontier:
                if candidate is None:
                    continue
                if loads.get(candidate):
                    return loads[candidate][0], candidate
                if any(owner == "PIN" and pin.startswith("scan_out") for owner, pin in design["nets"].get(candidate, [])):
                    return None, candidate
                following.extend(pin_net.get((owner, "Y")) for owner in repeaters.get(candidate, []))
            frontier = following
        return None, net

    scan_flops = {name for name, item in design["components"].items()
                  if item["master"].startswith("SDF") and not name.startswith("spare_")}
    chained = set()
    chains = []
    problems = []
    for port in sorted(design["pins"]):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = match.group(1)
        net = pin_net.get(("PIN", port))
        members = []
        seen = set()
        while True:
            flop, last_net = next_flop(net)
            if flop is None:
                net = last_net
                break
            if flop in seen:
                problems.append(f"chain {index} loops")
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not members:
            continue
        ends = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
        if f"scan_out[{index}]" not in ends:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        roots = {clock_root(design, macros, drivers, pin_net, flop) for flop in members}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {index} clocks {sorted(str(root) for root in roots)}")
        if len(members) > target["chain_length"]:
            problems.append(f"chain {index} has {len(members)} flops")
        chained.update(members)
        chains.append(len(members))
    outside = scan_flops - chained
    if outside:
        problems.append(f"{len(outside)} scan flops outside the chains")
    ok = len(chains) == target["chains"] and not problems
    lengths = f"{min(chains)} to {max(chains)}" if chains else "none"
    report.check("chains", ok, f"{len(chains)} chains of {lengths} flops, target {target['chains']} of at most "
                 f"{target['chain_length']}; {'; '.join(problems[:4])}")


def check_spares(report, design, macros, target, cell_area):
    groups = []
    spare_area = 0.0
    flops = []
    for name, item in design["components"].items():
        master = macros.get(item["master"])
        if master is None:
            continue
        width, height = master["size"]
        if name.startswith("spare_"):
            spare_area += width * height
            if item["master"].startswith("SDF"):
                groups.append((item["x"] + width / 2, item["y"] + height / 2))
        elif re.match(r"^(SDF|DFF)", item["master"]):
            flops.append((item["x"] + width / 2, item["y"] + height / 2))
    share = spare_area / max(cell_area - spare_area, 1e-9)
    report.check("spare area", share >= target["spare_fraction"],
                 f"{len(groups)} groups, {100 * share:.2f}% of the cell area, target {100 * target['spare_fraction']:.0f}%")
    worst = 0.0
    for fx, fy in flops:
        nearest = min((math.hypot(fx - gx, fy - gy) for gx, gy in groups), default=float("inf"))
        worst = max(worst, nearest)
    report.check("spare reach", worst <= target["spare_reach"],
                 f"furthest flop {worst:.1f} um from a group, target {target['spare_reach']} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--start-def", help="the floorplan before placement, for the start utilization")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    design = read_def(args.def_path)
    missing = sorted({item["master"] for item in design["components"].values()} - set(macros))
    report = Report()
    report.check("views", not missing, f"{len(missing)} masters without a LEF: {', '.join(missing[:4])}")
    check_settings(report, settings, target)
    if "utilization" in target:
        if args.start_def is None:
            report.check("start utilization", False, "no floorplan DEF given")
        else:
            start = read_def(args.start_def)
            missing = sorted({item["master"] for item in start["components"].values()} - set(macros))
            report.check("start views", not missing, f"{len(missing)} masters without a LEF: {', '.join(missing[:4])}")
            check_start(report, start, macros, target)
    check_design(report, design, settings, macros, target, args.level)
    print(f"{args.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
