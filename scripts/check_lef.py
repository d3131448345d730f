# LEF abstract check

import argparse
import bisect
import re
import sys

# Pin sides of the specification
SIDES = [
    (r"tex_|clk_core$|rst_core_n$", "south"),
    (r"axi_|clk_fab$|rst_fab_n$", "north"),
    (r"scan_", "west"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"clk_core", "clk_fab"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def say(text):
    print(f"check_lef: {text}", flush=True)


def stop(text):
    print(f"check_lef: FAIL {text}", flush=True)
    sys.exit(1)


# Read the macro's size, pins and obstructions, in database units
def read_lef(path, units):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(round(float(value) * units) for value in words[-4:])
            if pin is not None:
                pin["shapes"].add((layer,) + box)
            elif in_obstructions:
                obstructions.append((layer,) + box)
            else:
                stop(f"{path} line {number}: a rectangle outside any pin or obstruction")
    if size is None:
        stop(f"{path} has no SIZE")
    return size, pins, obstructions


# Read the die area and the pins of a DEF, transformed into die coordinates
def read_def(path):
    units = None
    die = None
    text = []
    in_pins = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text.append(line)
    if units is None or die is None or not in_pins:
        stop(f"{path} lacks its units, die area or pins")
    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            stop(f"{path}: unparsed pin statement {statement.strip()[:60]}")
        pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 6]]
                pending.append((words[index + 1], numbers))
                index += 5
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    pin["shapes"].add((layer, min(ax, bx) + x - die[0], min(ay, by) + y - die[1],
                                       max(ax, bx) + x - die[0], max(ay, by) + y - die[1]))
                pending = []
                index += 3
            index += 1
        if pending:
            stop(f"{path}: pin {words[1]} has shapes without a placement")
    return units, (die[2] - die[0], die[3] - die[1]), pins


# Name the die edges that a shape touches
def edges_of(shape, size):
    _, x1, y1, x2, y2 = shape
    touched = []
    if x1 <= 0:
        touched.append("west")
    if x2 >= size[0]:
        touched.append("east")
    if y1 <= 0:
        touched.append("south")
    if y2 >= size[1]:
        touched.append("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to the routed DEF and the reserved M7 tracks")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tracks", required=True, help="reserved M7 track centres in um, one a line")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the M7 width and spacing")
    arguments = parser.parse_args()
    failures = []

    # Read the views
    units, die_size, def_pins = read_def(arguments.def_file)
    say(f"{arguments.def_file}: die {die_size[0] / units} x {die_size[1] / units} um, {len(def_pins)} pins")
    size, lef_pins, obstructions = read_lef(arguments.lef, units)
    say(f"{arguments.lef}: size {size[0] / units} x {size[1] / units} um, {len(lef_pins)} pins, "
        f"{len(obstructions)} obstruction rectangles")

    # Size
    if size != die_size:
        failures.append(f"size: abstract {size[0] / units} x {size[1] / units} um, die {die_size[0] / units} x "
                        f"{die_size[1] / units} um")
    say(f"size {'FAIL' if size != die_size else 'PASS'}")

    # Pins: the same names, directions, layers and positions as the DEF, on the specification's side
    pin_misses = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            pin_misses.append(f"{name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef, routed = lef_pins[name], def_pins[name]
        if lef["direction"] != routed["direction"]:
            pin_misses.append(f"{name} is {lef['direction']} in the LEF and {routed['direction']} in the DEF")
        if lef["shapes"] != routed["shapes"]:
            pin_misses.append(f"{name} has {sorted(lef['shapes'])[:2]} in the LEF and {sorted(routed['shapes'])[:2]} "
                              f"in the DEF")
        if name in SUPPLIES:
            continue
        side = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        touched = {edge for shape in lef["shapes"] for edge in edges_of(shape, size)}
        if side is None or touched != {side}:
            pin_misses.append(f"{name} touches {sorted(touched)}, not the {side} edge")
    for miss in pin_misses[:10]:
        say(f"pin {miss}")
    if pin_misses:
        failures.append(f"pins: {len(pin_misses)} differences")
    say(f"pins {'FAIL' if pin_misses else 'PASS'}, {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF")

    # Clock pins USE CLOCK, every other signal pin USE SIGNAL
    use_misses = []
    for name, pin in sorted(lef_pins.items()):
        if name in SUPPLIES:
            continue
        use = "CLOCK" if name in CLOCKS else "SIGNAL"
        if pin["use"] != use:
            use_misses.append(f"{name} is USE {pin['use']}, not {use}")
    if not CLOCKS <= set(lef_pins):
        use_misses.append(f"clock pins {sorted(CLOCKS - set(lef_pins))} are missing")
    for miss in use_misses[:10]:
        say(f"clocks {miss}")
    if use_misses:
        failures.append(f"clocks: {len(use_misses)} pins with the wrong use")
    say(f"clocks {'FAIL' if use_misses else 'PASS'}, {' and '.join(sorted(CLOCKS))} USE CLOCK, every other signal pin "
        f"USE SIGNAL")

    # Supply pins on M9
    supply_misses = []
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        if pin is None or pin["use"] != use or layers != ["M9"]:
            supply_misses.append(f"{name} use {pin and pin['use']} on {layers}, not {use} on M9 alone")
        else:
            say(f"supply {name}: {len(pin['shapes'])} M9 straps")
    for miss in supply_misses:
        say(f"supply {miss}")
    if supply_misses:
        failures.append(f"supply: {len(supply_misses)} misses")
    say(f"supply {'FAIL' if supply_misses else 'PASS'}")

    # Reserved M7 tracks: no obstruction or pin shape within the track's half width and spacing
    tech = open(arguments.tech_lef).read()
    layer = re.search(r"LAYER M7\b(.*?)END M7", tech, re.S)
    width = re.search(r"^\s*WIDTH ([\d.]+)", layer.group(1), re.M) if layer else None
    spacing = re.search(r"^\s*SPACING ([\d.]+)", layer.group(1), re.M) if layer else None
    if not width or not spacing:
        stop(f"no M7 width and spacing in {arguments.tech_lef}")
    keep = round((float(width.group(1)) / 2 + float(spacing.group(1))) * units)
    tracks = sorted(round(float(line) * units) for line in open(arguments.tracks) if line.strip())
    if not tracks or tracks[0] < 0 or tracks[-1] > size[0]:
        stop(f"{arguments.tracks} holds {len(tracks)} tracks, not all within the die")
    shapes = [(shape, "obstruction") for shape in obstructions if shape[0] == "M7"]
    shapes += [(shape, f"pin {name}") for name, pin in lef_pins.items() for shape in pin["shapes"] if shape[0] == "M7"]
    track_misses = []
    for (layer_name, x1, y1, x2, y2), owner in shapes:
        first = bisect.bisect_right(tracks, x1 - keep)
        for track in tracks[first:]:
            if track - keep >= x2:
                break
            track_misses.append(f"{owner} {x1 / units:.4f} to {x2 / units:.4f} um covers the track at "
                                f"{track / units:.4f} um")
    for miss in track_misses[:10]:
        say(f"reserved {miss}")
    if not any(shape[0] == "M7" for shape in obstructions):
        track_misses.append("no M7 obstruction at all")
        say("reserved: the abstract obstructs nothing on M7")
    if track_misses:
        failures.append(f"reserved tracks: {len(track_misses)} shapes")
    say(f"tracks {'FAIL' if track_misses else 'PASS'}, {len(tracks)} reserved M7 tracks kept {keep / units:.3f} um "
        f"clear each side of the centre, {len(shapes)} M7 shapes")

    if failures:
        stop("; ".join(failures))
    say("PASS, size, pins, clock pins, supply pins and reserved tracks")


if __name__ == "__main__":
    main()
