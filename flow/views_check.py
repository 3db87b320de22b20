# usage: python3 flow/views_check.py VIEWS_DIR
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"\s*\)')


def read_liberty(path):
    cell = None
    pins = {}
    supplies = {}
    stack = []
    arc = None
    for line in path.read_text().splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = name
            elif kind == "pin":
                pins[name] = {"direction": None, "arcs": []}
            elif kind == "pg_pin":
                supplies[name] = None
            elif kind == "timing" and len(stack) > 1 and stack[-2][0] == "pin":
                arc = {"related_pin": None, "timing_type": None, "tables": {}}
                pins[stack[-2][1]]["arcs"].append(arc)
            continue
        if line.strip() == "}":
            stack.pop()
            continue
        values = VALUES.match(line)
        if values and len(stack) > 1 and stack[-2][0] == "timing":
            arc["tables"][stack[-1][0]] = [float(value) for value in values.group(1).split(",")]
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        if stack[-1][0] == "pg_pin" and key == "pg_type":
            supplies[stack[-1][1]] = value.strip()
        elif stack[-1][0] == "pin" and key == "direction":
            pins[stack[-1][1]]["direction"] = value.strip()
        elif stack[-1][0] == "timing" and key in ("related_pin", "timing_type"):
            arc[key] = value.strip()
    if stack:
        raise SystemExit(f"{path}: {len(stack)} groups left open")
    return cell, pins, supplies


def read_lef(path):
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
            pins[name] = {}
        elif name and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0]] = words[1]
        elif name and words == ["END", name]:
            name = None
    signals = {pin: fields["DIRECTION"].lower() for pin, fields in pins.items()
               if fields.get("USE") not in ("POWER", "GROUND")}
    supplies = {pin: "primary_" + fields["USE"].lower() for pin, fields in pins.items()
                if fields.get("USE") in ("POWER", "GROUND")}
    return signals, supplies


def main():
    views = Path(sys.argv[1])
    failures = []
    lef_pins, lef_supplies = read_lef(views / "prd.lef")
    models = {}
    for corner in CORNERS:
        cell, pins, supplies = read_liberty(views / f"prd_{corner}.lib")
        models[corner] = pins
        if cell != "prd":
            failures.append(f"{corner}: cell {cell}, not prd")
        if supplies != lef_supplies:
            failures.append(f"{corner}: supply pins {supplies}, in prd.lef {lef_supplies}")
        directions = {pin: fields["direction"] for pin, fields in pins.items()}
        if directions != lef_pins:
            differ = sorted(set(directions.items()) ^ set(lef_pins.items()))
            failures.append(f"{corner}: pins differ from prd.lef: {differ[:6]}")
        checks = sum(1 for fields in pins.values() for arc in fields["arcs"]
                     if arc["timing_type"] in ("setup_rising", "hold_rising"))
        outputs = sum(1 for fields in pins.values()
                      if any(arc["timing_type"] == "rising_edge" for arc in fields["arcs"]))
        print(f"{corner}: {len(pins)} signal pins, supplies {', '.join(sorted(supplies))}, {checks} setup and hold arcs, "
              f"{outputs} outputs with clock-to-output arcs")

    # each corner's clock-to-output is its own: faster at every load than the corner above it
    compared = 0
    worst = {}
    for pin in sorted(models["slow"]):
        for arc in models["slow"][pin]["arcs"]:
            if arc["timing_type"] != "rising_edge":
                continue
            key = (arc["related_pin"], arc["timing_type"])
            tables = {}
            for corner in CORNERS:
                found = [other for other in models[corner].get(pin, {"arcs": []})["arcs"]
                         if (other["related_pin"], other["timing_type"]) == key]
                if len(found) != 1:
                    failures.append(f"{corner}: {pin} has {len(found)} arcs from {key[0]}")
                    break
                tables[corner] = found[0]["tables"]
            else:
                for table in ("cell_rise", "cell_fall"):
                    slow, typ, fast = (tables[corner].get(table) for corner in CORNERS)
                    if not (slow and typ and fast) or not (len(slow) == len(typ) == len(fast)):
                        failures.append(f"{pin} {table}: tables missing or of unequal size")
                        continue
                    compared += 1
                    if not all(f < t < s for s, t, f in zip(slow, typ, fast)):
                        failures.append(f"{pin} {table} from {key[0]}: fast {fast[0]:.3f}, "
                                        f"typ {typ[0]:.3f}, slow {slow[0]:.3f} ns at the least load")
                    for corner, values in zip(CORNERS, (slow, typ, fast)):
                        low, high = worst.get(corner, (values[0], values[0]))
                        worst[corner] = (min(low, values[0]), max(high, values[0]))
    if not compared:
        failures.append("no clock-to-output arcs to compare")
    for corner in CORNERS:
        if corner in worst:
            print(f"{corner}: clock to output {worst[corner][0]:.3f} to {worst[corner][1]:.3f} ns at the least load")
    print(f"clock to output: {compared} tables compared across the corners")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} problems in the views")
        sys.exit(1)
    print("PASS views")


main()
