#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

RATIO_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
SITE = 0.054
ROW = 0.27
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self.specialnets = collections.defaultdict(set)
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.rows.append((x0, y0, x0 + int(count_x) * int(step_x) / self.units, y0 + ROW))
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            location = None
            if place:
                orient = ORIENTATIONS.get(place.group(4), place.group(4))
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, orient, place.group(1))
            self.components[self.clean(name)] = (master, location)
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.pins[self.clean(name)] = {
                "net": self.clean(net),
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
            }
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            members = [(self.clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
            self.nets[self.clean(name)] = members
        section = self.section(text, "SPECIALNETS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                self.specialnets[match.group(1)].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
        self.pin_net = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_net[member] = net

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def clean(name):
        return name.replace("\\", "")

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst == "PIN" or pin not in OUTPUT_PINS]


class Check:
    def __init__(self, pending):
        self.failed = 0
        self.opened = 0
        self.pending = pending

    def result(self, ok, text, key=None):
        # A miss listed under its own key in signoff/pending is printed as open and does not fail the check.
        if not ok and key in self.pending:
            print("OPEN  %s (listed as %s)" % (text, key))
            self.opened += 1
            return
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failed += 1


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def box_of(design, sizes, name):
    master, (x, y, orient, status) = design.components[name]
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def clock_domain(design, inst, roots):
    net = design.pin_net.get((inst, "CLK"))
    for _ in range(16):
        if net is None:
            return None
        driver = design.driver(net)
        if driver is None:
            return None
        source = driver[0]
        for root, domain in roots.items():
            if source.startswith(root + "."):
                return domain
        master = design.components[source][0]
        if master.startswith("ICG"):
            net = design.pin_net.get((source, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = design.pin_net.get((source, "A"))
        else:
            return None
    return None


def follow_scan(design, net):
    """The flop whose SI this net reaches through buffers and inverters, or the scan_out port it ends on."""
    nets = [net]
    for _ in range(10):
        following = []
        for current in nets:
            for inst, pin in design.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                master = design.components[inst][0]
                if pin == "SI" and master.startswith("SDFH"):
                    return ("flop", inst)
                if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    following.append(design.pin_net.get((inst, "Y")))
        nets = [net for net in following if net]
        if not nets:
            break
    return None


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/tavua_ssa/pdn/pdn.def")
    parser.add_argument("--placed", default="build/tavua_ssa/place_repair/placed.def")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    check = Check(read_pending(arguments.pending))

    # FLOORPLAN UTILIZATION
    # Cells, taps and macros over the core, each plain flop counted at the size of its scan twin.
    floorplan = Def(arguments.floorplan)
    x0, y0, x1, y1 = floorplan.core()
    used = 0.0
    for name, (master, location) in floorplan.components.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if match:
            master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
        width, height = sizes[master]
        used += width * height
    target = float(settings["target_utilization"])
    utilization = used / ((x1 - x0) * (y1 - y0))
    least_height = 2 * 84.0 + float(settings["middle_channel"]) + float(settings["macro_grid"]) + ROW
    check.result(abs(utilization - target) <= UTILIZATION_TOLERANCE or (y1 - y0) <= least_height,
                 "floorplan utilization %.3f, target %.2f within %.2f (or the least height for two bank rows)"
                 % (utilization, target, UTILIZATION_TOLERANCE))

    # OUTLINE
    design = Def(arguments.placed)
    x0, y0, x1, y1 = design.core()
    ratio = (x1 - x0) / (y1 - y0)
    aspect = float(settings["aspect_ratio"])
    check.result(abs(ratio - aspect) <= RATIO_TOLERANCE * aspect,
                 "core %.2f x %.2f um, ratio %.3f, target %.1f within %.0f%%" % (x1 - x0, y1 - y0, ratio, aspect, 100 * RATIO_TOLERANCE))

    # MACROS
    halo = float(settings["halo"])
    channel = float(settings["register_channel"])
    grid = float(settings["macro_grid"])
    macros = [name for name, (master, location) in design.components.items() if master.startswith("fake")]
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        master, (x, y, orient, status) = design.components[name]
        box = boxes[name]
        inside = box[0] >= x0 - 1e-6 and box[1] >= y0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= y1 + 1e-6
        on_grid = abs(round((x - x0) / SITE) * SITE - (x - x0)) < 1e-3 and abs(round(y / grid) * grid - y) < 1e-3
        check.result(inside and on_grid and status in ("FIXED", "FIRM"),
                     "macro %s %s at (%.3f, %.3f) inside the core, on the site and %.2f um grid, fixed" % (name, orient, x, y, grid))
        for other in macros:
            if other < name and overlaps(box, boxes[other]):
                check.result(False, "macros %s and %s overlap" % (name, other))

    halo_boxes = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes.items()]
    intruders = collections.Counter()
    for name, (master, location) in design.components.items():
        if master.startswith("fake") or location is None:
            continue
        width, height = sizes[master]
        box = (location[0], location[1], location[0] + width, location[1] + height)
        for macro, keep_out in halo_boxes:
            if overlaps(box, keep_out):
                intruders[macro] += 1
    check.result(not intruders, "no standard cell inside a %.1f um macro halo%s" % (
        halo, "" if not intruders else ": " + ", ".join("%s %d" % item for item in intruders.most_common(4))))

    # Every bank faces another across the register channel, MY on the west and R0 on the east.
    banks = sorted((name for name in macros if "g_bank[" in name), key=lambda name: boxes[name][:2])
    for name in banks:
        orient = design.components[name][1][2]
        box = boxes[name]
        if orient == "MY":
            partner = [other for other in banks if design.components[other][1][2] == "R0"
                       and abs(boxes[other][0] - box[2] - channel) < SITE and abs(boxes[other][1] - box[1]) < 1e-3]
        else:
            partner = [other for other in banks if design.components[other][1][2] == "MY"
                       and abs(box[0] - boxes[other][2] - channel) < SITE and abs(boxes[other][1] - box[1]) < 1e-3]
        check.result(orient in ("MY", "R0") and len(partner) == 1,
                     "bank %s %s faces a bank across a %.0f um register channel, within a site" % (name, orient, channel),
                     key="bank_pairs")
    # Pair FIFOs and tag macros: the pin edge faces the side that holds most of the cells on their nets, counted
    # over nets of up to eight pins so that clocks and enables do not count.
    for name in macros:
        if not any(part in name for part in ("u_rx_fifo", "u_tx_fifo", "u_tag_")):
            continue
        orient = design.components[name][1][2]
        middle = (boxes[name][0] + boxes[name][2]) / 2
        sides = collections.Counter()
        nets = {net for (inst, pin), net in design.pin_net.items() if inst == name}
        for net in nets:
            members = design.nets[net]
            if len(members) > 8:
                continue
            for inst, pin in members:
                if inst in (name, "PIN") or design.components[inst][1] is None:
                    continue
                sides["west" if design.components[inst][1][0] < middle else "east"] += 1
        facing = {"R0": "west", "MY": "east"}.get(orient)
        other = {"west": "east", "east": "west"}.get(facing)
        check.result(facing is not None and sides[facing] >= sides[other],
                     "macro %s %s faces %s, where %d of %d cells on its nets lie" % (
                         name, orient, facing, sides[facing], sides[facing] + sides[other]))
    for name in macros:
        if "u_in_fifo" in name or "u_out_fifo" in name:
            check.result(design.components[name][1][2] == "R0", "macro %s faces west, away from its pins" % name)

    # PINS
    field = [boxes[name] for name in banks]
    field_x0, field_x1 = min(box[0] for box in field), max(box[2] for box in field)
    die = design.die

    def side(pin):
        x, y = design.pins[pin]["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    unplaced = [pin for pin, entry in design.pins.items() if entry["location"] is None and entry["net"] not in ("VDD", "VSS")]
    check.result(not unplaced, "every pin placed%s" % ("" if not unplaced else ": " + ", ".join(unplaced[:4])))
    rules = [
        (r"phy_", "west", None),
        (r"pass_in\[", "north", "field"),
        (r"pass_out\[", "south", "field"),
        (r"(emu_|apb_)", "east", None),
        (r"(scan_|test_mode|core_clk|core_rst_n)", "south", "east_of_field"),
    ]
    for pattern, edge, span in rules:
        wrong = []
        for pin, entry in design.pins.items():
            if not re.match(pattern, pin) or entry["location"] is None:
                continue
            x = entry["location"][0]
            if side(pin) != edge or (span == "field" and not field_x0 <= x <= field_x1) or \
                    (span == "east_of_field" and x <= field_x1):
                wrong.append(pin)
        check.result(not wrong, "pins %s on the %s edge%s%s" % (pattern, edge, {"field": " over the bank field",
                     "east_of_field": " east of the bank field", None: ""}[span], "" if not wrong else ": " + ", ".join(sorted(wrong)[:4])),
                     key="pass_pins_over_field" if span == "field" else None)
    order = []
    for pin, entry in design.pins.items():
        match = re.match(r"phy_(rx|tx)_(data|isk|oob)\[(\d+)\]", pin)
        if match and entry["location"]:
            width = {"data": 16, "isk": 2, "oob": 3 if match.group(1) == "rx" else 2}[match.group(2)]
            order.append((int(match.group(3)) // width, entry["location"][1], pin))
    misordered = [pin for port, y, pin in order for other, other_y, _ in order if other > port and other_y >= y]
    check.result(order and not misordered, "PHY pins in port order, port 0 northmost%s" % ("" if not misordered else ": " + ", ".join(sorted(set(misordered))[:4])))
    middle = (y0 + y1) / 2
    phy_clock = design.pins.get("phy_clk", {}).get("location")
    check.result(phy_clock is not None and side("phy_clk") == "west" and abs(phy_clock[1] - middle) <= 0.02 * (y1 - y0),
                 "phy_clk at the middle of the west edge")

    # ROUTING LAYERS
    signal_top = settings["signal_layers"].split("-")[-1]
    high_pins = [pin for pin, entry in design.pins.items() if entry["layer"] and entry["net"] not in ("VDD", "VSS")
                 and int(entry["layer"][1:]) > 7]
    check.result(int(signal_top[1:]) <= 7 and not high_pins, "signals on M1 to M7 (flow setting %s)" % settings["signal_layers"])

    # SCAN CHAINS
    roots = dict(re.findall(r"(u_\w+)\s+(\w+)", re.search(r"set clock_roots \[dict create ([^\]]*)\]",
                                                          open(arguments.settings).read()).group(1)))
    limit = int(settings["scan_chain_limit"])
    count = int(settings["scan_chain_count"])
    on_chain = set()
    chains = 0
    for port in sorted(pin for pin in design.pins if pin.startswith("scan_in[")):
        step = follow_scan(design, design.pins[port]["net"])
        flops = []
        while step and step[0] == "flop" and step[1] not in on_chain and len(flops) <= 2 * limit:
            flops.append(step[1])
            on_chain.add(step[1])
            step = follow_scan(design, design.pin_net.get((step[1], "QN")))
        if not flops:
            continue
        chains += 1
        domains = {clock_domain(design, flop, roots) for flop in flops}
        index = port[len("scan_in["):-1]
        ends = step == ("port", "scan_out[%s]" % index)
        check.result(len(domains) == 1 and None not in domains and ends and "sync_stage1" not in flops[-1],
                     "chain %s: domain %s, ends on scan_out[%s]%s" % (
                         port, "/".join(sorted(str(domain) for domain in domains)), index,
                         "" if "sync_stage1" not in flops[-1] else ", but its last flop is a synchronizer's first stage"))
        check.result(len(flops) <= limit, "chain %s: %d flops (at most %d)" % (port, len(flops), limit),
                     key="scan_chain_length")
    scan_flops = [name for name, (master, location) in design.components.items() if master.startswith("SDFH")]
    check.result(chains == count, "%d chains, target %d" % (chains, count))
    missing = [name for name in scan_flops if name not in on_chain]
    check.result(not missing, "every scan flop on a chain%s" % ("" if not missing else ": %d are not, such as %s" % (len(missing), missing[0])))

    print("check_floorplan: %s%s" % ("PASS" if not check.failed else "FAIL, %d findings" % check.failed,
                                      ", %d open" % check.opened if check.opened else ""))
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
