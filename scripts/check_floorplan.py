#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ZONE_BANKS = 8
GAIN_BANKS = 2
SCAN_CHAINS = 16
FABRIC_CLOCK = "hclk"
CORE_CLOCK = "core_clk"
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
MIN_CHANNEL = 2.0
M4_PITCH = 0.048

SETTING_NAMES = [
    "core_utilization", "core_aspect", "target_aspect", "macro_halo_x", "macro_halo_y", "min_routing_layer",
    "max_routing_layer", "scan_chain_count", "fabric_clock", "synchronizer_first_stage",
    "tech_lef", "cell_lefs", "platform_dir", "macro_masters", "zone_bank_master", "gain_bank_master",
    "spare_tie_cell", "spare_pitch",
    "spare_clusters", "spare_reach_control_um", "spare_reach_datapath_um",
]
# lists whose line breaks are joined, since each setting is read back as one line
LIST_SETTING_NAMES = ["spare_mix", "spare_control_units", "spare_datapath_units"]


class CheckError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read settings {path}")
    names = " ".join(SETTING_NAMES)
    lists = " ".join(LIST_SETTING_NAMES)
    script = (
        f"source {{{os.path.abspath(path)}}}\n"
        f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
        f"foreach name {{{lists}}} {{ puts \"$name\\t[join [set $name]]\" }}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTING_NAMES + LIST_SETTING_NAMES if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)} {result.stderr.strip()}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, _, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, int(count_y)))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        component = {"master": words[2], "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            component.update(placed=True, x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4), status=place.group(1))
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = tuple(int(v) / scale for v in halo.groups())
        design["components"][words[1]] = component

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        pin = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "use": "SIGNAL"}
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pin["net"] = net.group(1) if net else None
        pin["direction"] = direction.group(1) if direction else None
        pin["layer"] = layer.group(1) if layer else None
        pin["use"] = use.group(1) if use else "SIGNAL"
        if place:
            pin["x"], pin["y"] = int(place.group(1)) / scale, int(place.group(2)) / scale
        design["pins"][words[1]] = pin

    for statement in def_statements(text, "NETS"):
        words = statement.split()
        body = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][words[1]] = {"connections": connections, "layers": routed_layers}
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise CheckError(f"{path} has no components, pins or rows")
    return design


def row_height(design):
    heights = sorted({r[1] for r in design["rows"]})
    return min(b - a for a, b in zip(heights, heights[1:]))


def core_box(design):
    lx = min(r[0] for r in design["rows"])
    ly = min(r[1] for r in design["rows"])
    ux = max(r[0] + r[2] for r in design["rows"])
    uy = max(r[1] for r in design["rows"]) + row_height(design)
    return lx, ly, ux, uy


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def pin_side(master, orient):
    """Side of the die that the macro's signal pins face after orientation."""
    width = master["size"][0]
    xs = [(r[0] + r[2]) / 2 for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND")
          for r in p["rects"]]
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    if abs(mean) < 0.1 * width:
        side = "west"
    elif abs(mean - width) < 0.1 * width:
        side = "east"
    else:
        return None
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     ... and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def check_utilization(report, floorplan, masters, settings):
    lx, ly, ux, uy = core_box(floorplan)
    area = 0.0
    for component in floorplan["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = area / ((ux - lx) * (uy - ly))
    target = float(settings["core_utilization"])
    problems = []
    if not 0 < target < 1:
        problems.append(f"core_utilization is {settings['core_utilization']}")
    # The outline was frozen at RTL freeze from this utilization; later RTL may
    # fill it less, never more.
    if utilization > target + 0.01:
        problems.append(f"utilization at the floorplan is {utilization:.4f}, over the frozen outline's")
    report.check("utilization at the floorplan", problems, f"{100 * utilization:.2f}% of the core")


def check_outline(report, design, settings):
    # the target is the die's width over its height, from the settings of the outline built
    target = float(settings["target_aspect"])
    die = design["die"]
    lx, ly, ux, uy = core_box(design)
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_ratio = (ux - lx) / (uy - ly)
    problems = []
    if target <= 1:
        problems.append(f"target_aspect is {settings['target_aspect']}, not a long axis west to east")
    if abs(float(settings["core_aspect"]) - 1 / target) > 1e-9:
        problems.append(f"core_aspect is {settings['core_aspect']}, not {1 / target}")
    if abs(core_ratio - target) > 0.02:
        problems.append(f"core width over height is {core_ratio:.3f}")
    if abs(die_ratio - target) > 0.01:
        problems.append(f"die width over height is {die_ratio:.3f}")
    report.check(f"outline {target:g}:1, long axis west to east", problems,
                 f"core {ux - lx:.2f} x {uy - ly:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_macros(report, design, masters, settings):
    macros = macros_of(design, masters)
    lx, ly, ux, uy = core_box(design)
    zone_master = settings["zone_bank_master"]
    gain_master = settings["gain_bank_master"]
    problems = []
    if sorted(settings["macro_masters"].split()) != sorted([zone_master, gain_master]):
        problems.append(f"macro_masters {settings['macro_masters']} are not the zone and gain bank masters")
    for master, count in ((zone_master, ZONE_BANKS), (gain_master, GAIN_BANKS)):
        found = [n for n, c in macros.items() if c["master"] == master]
        if len(found) != count:
            problems.append(f"{len(found)} instances of {master}, expected {count}")
    for name, component in macros.items():
        box = component_box(component, masters)
        if component.get("status") != "FIXED":
            problems.append(f"{name} is not FIXED")
        # the row stands up to one M4 pitch below the top, on the macros' pin grid
        if not 0 <= uy - box[3] < M4_PITCH:
            problems.append(f"{name} top at {box[3]:.3f}, core top at {uy:.3f}")
    zone = sorted((n for n, c in macros.items() if c["master"] == zone_master), key=natural_key)
    gain = sorted((n for n, c in macros.items() if c["master"] == gain_master), key=natural_key)
    zone_x = [macros[n]["x"] for n in zone]
    gain_x = [macros[n]["x"] for n in gain]
    if zone_x != sorted(zone_x) or gain_x != sorted(gain_x):
        problems.append("banks do not stand west to east in bank order")
    center = (lx + ux) / 2
    for name in zone:
        if component_box(macros[name], masters)[2] > center:
            problems.append(f"zone bank {name} reaches east of the center")
    if zone and gain and min(gain_x) <= max(zone_x):
        problems.append("gain banks are not east of the zone banks")
    for name in gain:
        if macros[name]["x"] < center:
            problems.append(f"gain bank {name} lies west of the center")
    report.check("macro row along the north edge in data-flow order", problems,
                 f"{len(zone)} zone banks {zone_master}, {len(gain)} gain banks {gain_master}")
    return macros


def check_keepouts(report, design, masters, settings, macros):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    problems = []
    grown = {}
    for name, component in macros.items():
        halo = component["halo"]
        if halo is None:
            problems.append(f"{name} has no halo")
            continue
        left, bottom, right, top = halo
        if min(left, right) < halo_x - 1e-6 or bottom < halo_y - 1e-6:
            problems.append(f"{name} halo {halo} is under {halo_x} x {halo_y}")
        box = component_box(component, masters)
        grown[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
    height = row_height(design)
    for row in design["rows"]:
        row_box = (row[0], row[1], row[0] + row[2], row[1] + height * row[3])
        for name, box in grown.items():
            if overlaps(row_box, box):
                problems.append(f"a row at ({row[0]:.3f}, {row[1]:.3f}) enters the keep-out of {name}")
    for cell, component in design["components"].items():
        if cell in macros or not component["placed"]:
            continue
        box = component_box(component, masters)
        for name, keepout in grown.items():
            if overlaps(box, keepout):
                problems.append(f"cell {cell} lies in the keep-out of {name}")
    report.check("keep-outs around macros", problems, f"halo {halo_x} um beside, {halo_y} um below")


def check_orientation(report, design, masters, macros):
    lx, ly, ux, uy = core_box(design)
    problems = []
    channels = []
    for name, component in macros.items():
        side = pin_side(masters[component["master"]], component["orient"])
        box = component_box(component, masters)
        if side is None:
            problems.append(f"{name}: pins of {component['master']} are not on one vertical edge")
            continue
        if side == "west":
            edge, probe = box[0], (box[0] - MIN_CHANNEL, box[1], box[0], box[3])
            if edge - MIN_CHANNEL < lx - 1e-6:
                problems.append(f"{name} faces its pins onto the west core edge")
        else:
            edge, probe = box[2], (box[2], box[1], box[2] + MIN_CHANNEL, box[3])
            if edge + MIN_CHANNEL > ux + 1e-6:
                problems.append(f"{name} faces its pins onto the east core edge")
        for other, other_component in macros.items():
            if other != name and overlaps(probe, component_box(other_component, masters)):
                problems.append(f"{name} faces its pins onto {other}")
        neighbours = []
        for other, other_component in macros.items():
            other_box = component_box(other_component, masters)
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            if other != name and gap >= MIN_CHANNEL - 1e-6:
                neighbours.append((gap, other))
        if neighbours:
            channels.append(min(neighbours)[0])
    widths = sorted({round(w, 2) for w in channels})
    report.check("macro pins face channels", problems, f"channel widths {widths} um")


def check_pins(report, design):
    die = design["die"]
    problems = []
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        sides[name] = side
        expected = "west" if name.startswith("vi_") else "east" if name.startswith("vo_") else "south"
        if side != expected:
            problems.append(f"{name} on the {side} edge, expected {expected}")
        if pin["layer"] not in SIGNAL_LAYERS:
            problems.append(f"{name} on {pin['layer']}")
    for name, pin in design["pins"].items():
        if name.startswith("vi_") and pin["y"] is not None:
            twin = design["pins"].get("vo_" + name[3:])
            if twin is None or twin["y"] is None or abs(twin["y"] - pin["y"]) > 1e-3:
                problems.append(f"vo_{name[3:]} is not at the height of {name}")
    north = sum(1 for s in sides.values() if s == "north")
    report.check("pins by edge", problems,
                 f"{sum(1 for s in sides.values() if s == 'west')} west, "
                 f"{sum(1 for s in sides.values() if s == 'east')} east, "
                 f"{sum(1 for s in sides.values() if s == 'south')} south, {north} north")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.drivers = {}
        for net, data in design["nets"].items():
            for inst, pin in data["connections"]:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        if inst not in self.design["components"]:
            return None
        pin_data = self.master(inst)["pins"].get(pin)
        return pin_data["direction"] if pin_data else None

    def driver_through_buffers(self, net):
        """Driver of a net, passing through buffers and inverters."""
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master_name = self.master(driver[0])["name"]
            if re.match(r"(BUF|INV|HB|CKINV)", master_name):
                net = self.net_of.get((driver[0], "A"))
                continue
            # a scan output's gate with scan_mode, which may come through the port's buffer
            if master_name.startswith("AND2") and self.driver_through_buffers(self.net_of.get((driver[0], "B"))) == ("PIN", "scan_mode"):
                net = self.net_of.get((driver[0], "A"))
                continue
            return driver
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(256):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            gate = driver[0]
            net = self.net_of.get((gate, "CLK")) or self.net_of.get((gate, "A"))
        return None


def check_scan(report, design, masters, settings):
    netlist = Netlist(design, masters)
    first_stage = re.compile(settings["synchronizer_first_stage"])
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    problems = []
    if int(settings["scan_chain_count"]) != SCAN_CHAINS or settings["fabric_clock"] != FABRIC_CLOCK:
        problems.append("settings do not ask for 16 chains with the fabric clock last")
    seen = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        out_net = next((n for (i, p), n in netlist.net_of.items() if i == "PIN" and p == f"scan_out[{chain}]"), None)
        if out_net is None:
            problems.append(f"scan_out[{chain}] has no net")
            lengths.append(0)
            continue
        driver = netlist.driver_through_buffers(out_net)
        flops = []
        while driver is not None and driver[0] != "PIN":
            inst = driver[0]
            if inst not in scan_flops or inst in flops:
                problems.append(f"chain {chain} runs into {inst}")
                break
            flops.append(inst)
            driver = netlist.driver_through_buffers(netlist.net_of.get((inst, "SI")))
        if driver is None or driver != ("PIN", f"scan_in[{chain}]"):
            problems.append(f"chain {chain} does not start at scan_in[{chain}]")
        flops.reverse()
        lengths.append(len(flops))
        expected_clock = FABRIC_CLOCK if chain == SCAN_CHAINS - 1 else CORE_CLOCK
        for inst in flops:
            if inst in seen:
                problems.append(f"{inst} is on chains {seen[inst]} and {chain}")
            seen[inst] = chain
            clock = netlist.clock_port(inst)
            if clock != expected_clock:
                problems.append(f"chain {chain} holds {inst}, clocked by {clock}")
        if flops and first_stage.search(flops[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    plain = sorted(n for n, c in design["components"].items() if re.match(r"DFF(HQN|HQ|LQN|LQ)x", c["master"]))
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = scan_flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    core_lengths = lengths[:SCAN_CHAINS - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(2, 0.02 * max(core_lengths)):
        problems.append(f"core chains are not balanced: {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", problems,
                 f"{len(seen)} flops, core chains {min(core_lengths)} to {max(core_lengths)}, "
                 f"chain {SCAN_CHAINS - 1} {lengths[-1]} {FABRIC_CLOCK} flops")
    return seen


def component_centre(component, masters):
    box = component_box(component, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def percentile_95(values):
    ordered = sorted(values)
    return ordered[max(0, -(-95 * len(ordered) // 100) - 1)]


def check_spares(report, design, masters, settings, chained):
    netlist = Netlist(design, masters)
    words = settings["spare_mix"].split()
    mix = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    control = settings["spare_control_units"].split()
    datapath = settings["spare_datapath_units"].split()
    tie_master = settings["spare_tie_cell"]
    pitch = float(settings["spare_pitch"])
    name_pattern = re.compile(rf"^spare_([a-z_]+)_(\d{{2,}})_(?:({'|'.join(mix)})_(\d+)|tielo)$")

    # clusters by name
    clusters = {}
    problems = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = name_pattern.match(name)
        if not match:
            problems.append(f"{name} is not named as a spare of a known type")
            continue
        unit, number, kind, index = match.groups()
        if f"u_{unit}" not in control + datapath:
            problems.append(f"{name} names no unit")
        cluster = clusters.setdefault(f"spare_{unit}_{number}", {"unit": f"u_{unit}", "cells": {}})
        cluster["cells"][name] = (kind or "tielo", int(index) if index else 0)
    planned = int(settings["spare_clusters"])
    if len(clusters) < planned:
        problems.append(f"{len(clusters)} clusters, {planned} planned")
    by_unit = {}
    for cluster in clusters.values():
        by_unit[cluster["unit"]] = by_unit.get(cluster["unit"], 0) + 1
    report.check("spare clusters", problems,
                 f"{len(clusters)} (planned {planned}): " + ", ".join(f"{u} {by_unit[u]}" for u in control + datapath if u in by_unit))
    none = ["no spare cluster to check"] if not clusters else []

    # full mix in every cluster
    problems = list(none)
    for prefix, cluster in sorted(clusters.items(), key=lambda item: natural_key(item[0])):
        expected = {f"{prefix}_{kind}_{k}": master for kind, (master, count) in mix.items() for k in range(count)}
        expected[f"{prefix}_tielo"] = tie_master
        for name, master in expected.items():
            component = design["components"].get(name)
            if component is None:
                problems.append(f"{prefix} lacks {name}")
            elif component["master"] != master:
                problems.append(f"{name} is {component['master']}, not {master}")
        for name in sorted(set(cluster["cells"]) - set(expected)):
            problems.append(f"{prefix} has an extra cell {name}")
    sizes = [masters[design["components"][name]["master"]]["size"] for cluster in clusters.values()
             for name in cluster["cells"] if name in design["components"]]
    area = sum(width * height for width, height in sizes)
    count = sum(len(cluster["cells"]) for cluster in clusters.values())
    report.check("spare cluster mix", problems, f"{count} cells, {area:.1f} um2")

    # every gate input and flop D on the cluster's tie net, outputs open
    problems = list(none)
    for prefix, cluster in clusters.items():
        tie_net = netlist.net_of.get((f"{prefix}_tielo", "L"))
        if tie_net is None:
            problems.append(f"{prefix}_tielo drives no net")
            continue
        for name, (kind, _) in cluster["cells"].items():
            if kind == "tielo" or name not in design["components"]:
                continue
            pins = netlist.master(name)["pins"]
            inputs = ["D"] if kind == "sdf" else [p for p, d in pins.items()
                                                  if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
            for pin in inputs:
                net = netlist.net_of.get((name, pin))
                if net != tie_net:
                    problems.append(f"{name}/{pin} is {'on ' + net if net else 'open'}, not on {tie_net}")
            if kind != "sdf":
                for pin, data in pins.items():
                    net = netlist.net_of.get((name, pin))
                    if data["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]["connections"]) > 1:
                        problems.append(f"{name}/{pin} drives {net}")
        for inst, pin in design["nets"][tie_net]["connections"]:
            if inst not in cluster["cells"]:
                problems.append(f"{tie_net} reaches {inst}/{pin} outside the cluster")
    report.check("spare inputs tied low", problems)

    # fixed, and each cluster within half a pitch of its middle
    problems = list(none)
    for prefix, cluster in clusters.items():
        places = {}
        for name in cluster["cells"]:
            component = design["components"].get(name)
            if component is None:
                continue
            if component.get("status") != "FIXED":
                problems.append(f"{name} is {component.get('status', 'not placed')}, not FIXED")
            places[name] = component_centre(component, masters)
        if not places:
            continue
        xs = sorted(x for x, _ in places.values())
        ys = sorted(y for _, y in places.values())
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        for name, (x, y) in places.items():
            distance = abs(x - middle[0]) + abs(y - middle[1])
            if distance > pitch / 2:
                problems.append(f"{name} lies {distance:.1f} um from the middle of {prefix}")
    report.check("spare placement", problems, f"FIXED, each cluster within {pitch / 2:.1f} um of its middle")

    # flops: ungated core clock, on a chain
    problems = list(none)
    flops = [name for cluster in clusters.values() for name, (kind, _) in cluster["cells"].items()
             if kind == "sdf" and name in design["components"]]
    for name in flops:
        clock = netlist.clock_port(name)
        if clock != CORE_CLOCK:
            problems.append(f"{name} is clocked from {clock or 'no port'}")
        else:
            path = []
            net = netlist.net_of.get((name, "CLK"))
            for _ in range(256):
                driver = netlist.drivers.get(net)
                if driver is None or driver[0] == "PIN":
                    break
                path.append(netlist.master(driver[0])["name"])
                net = netlist.net_of.get((driver[0], "CLK")) or netlist.net_of.get((driver[0], "A"))
            gates = [master for master in path if not re.match(r"(BUF|INV|HB|CKINV)", master)]
            if gates:
                problems.append(f"{name} is clocked through {gates[0]}")
        if netlist.driver_through_buffers(netlist.net_of.get((name, "SE"))) != ("PIN", "scan_en"):
            problems.append(f"{name}/SE is not driven from scan_en")
        if netlist.drivers.get(netlist.net_of.get((name, "SI"))) is None:
            problems.append(f"{name}/SI is not driven")
        if name not in chained:
            problems.append(f"{name} is on no scan chain")
    report.check("spare flops on core_clk and the chains", problems, f"{len(flops)} flops")

    # reach of each type
    # The DEF gives a unit only to the cells that keep its name (registers, clock gates and
    # ties), so the reach is taken from those; the numbered logic lies among them.
    spares = {}
    for prefix, cluster in clusters.items():
        for name, (kind, _) in cluster["cells"].items():
            if name in design["components"]:
                spares.setdefault(prefix, {}).setdefault(kind, []).append(component_centre(design["components"][name], masters))
    centres = {}
    for prefix, kinds in spares.items():
        places = [place for group in kinds.values() for place in group]
        centres[prefix] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    span = max((abs(x - centres[p][0]) + abs(y - centres[p][1]) for p, kinds in spares.items()
                for group in kinds.values() for x, y in group), default=0.0)
    kinds = list(mix) + ["tielo"]
    limits = {"control": float(settings["spare_reach_control_um"]), "datapath": float(settings["spare_reach_datapath_um"])}
    problems = list(none)
    details = []
    for unit in control + datapath if centres else []:
        cells = [component_centre(c, masters) for n, c in design["components"].items()
                 if n.startswith(unit + ".") and masters[c["master"]]["class"] == "CORE" and c["placed"]]
        if not cells:
            problems.append(f"{unit} has no placed cells")
            continue
        nearest = {kind: [] for kind in kinds}
        for x, y in cells:
            distances = [(abs(x - cx) + abs(y - cy), prefix) for prefix, (cx, cy) in centres.items()]
            closest = min(distances)[0]
            candidates = [prefix for distance, prefix in distances if distance <= closest + 2 * span]
            for kind in kinds:
                nearest[kind].append(min((abs(x - sx) + abs(y - sy) for prefix in candidates
                                          for sx, sy in spares[prefix].get(kind, [])), default=float("inf")))
        unit_class = "control" if unit in control else "datapath"
        largest = max(max(values) for values in nearest.values())
        worst_kind = max(kinds, key=lambda kind: max(nearest[kind]))
        upper = max(percentile_95(values) for values in nearest.values())
        details.append(f"{unit} {largest:.1f}/{upper:.1f}")
        if largest > limits[unit_class]:
            problems.append(f"{unit} ({unit_class}) has a cell {largest:.1f} um from the nearest {worst_kind}, "
                            f"limit {limits[unit_class]:.1f}")
    report.check("spare reach", problems,
                 f"largest/95th percentile um over the types, limits {limits['control']:.1f} control, "
                 f"{limits['datapath']:.1f} datapath: " + ", ".join(details))


def check_layers(report, design, settings):
    problems = []
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        problems.append(f"signal layers are {low} to {high}")
    for net, data in design["nets"].items():
        above = data["layers"] - set(SIGNAL_LAYERS)
        if above:
            problems.append(f"net {net} is routed on {sorted(above)}")
    report.check("signal routing on M1 to M7", problems, f"{low} to {high}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of lpl")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
        lefs += [f"{settings['platform_dir']}/lef/{m}.lef" for m in settings["macro_masters"].split()]
        masters = read_lef(lefs)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def)
        unknown = {c["master"] for d in (placed, floorplan) for c in d["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"masters missing from the LEFs: {sorted(unknown)[:5]}")
    except (CheckError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    report = Report()
    check_utilization(report, floorplan, masters, settings)
    check_outline(report, placed, settings)
    macros = check_macros(report, placed, masters, settings)
    check_keepouts(report, placed, masters, settings, macros)
    check_orientation(report, placed, masters, macros)
    check_pins(report, placed)
    chained = check_scan(report, placed, masters, settings)
    check_spares(report, placed, masters, settings, chained)
    check_layers(report, placed, settings)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
