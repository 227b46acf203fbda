#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

HERE = Path(__file__).resolve().parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAYER_RATIOS = [
    "m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
    "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio",
]
DESCRIPTION = re.compile(r"= ([0-9.]+), gates listed from ([0-9.]+)\.$")
SHAPE = re.compile(r"^(polygon|box): \(([^)]*)\)$")
NUMBER = re.compile(r"^\[#(\w+)\] (?:float|double|int): (\S+)$")
ERROR = re.compile(r"^(Error|ERROR)\b|\[ERROR", re.M)
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x),
    "MXR90": lambda x, y: (y, x),
}
INVERSE = {"R90": "R270", "R270": "R90"}

# The kit's closing notes let a ratio of up to 1.1 times the limit stand.
TOLERATED = 1.1
OPENROAD_SECONDS = 900
PROBE_SECONDS = 900


def fail(message):
    print(f"FAIL strict_antenna: {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path} not read: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{path} is not a KLayout report database")

    limit = floor = None
    names = set()
    for category in root.find("categories").findall("category"):
        name = category.findtext("name", "")
        names.add(name)
        if not name.startswith("Ant.b_"):
            continue
        match = DESCRIPTION.search(category.findtext("description", ""))
        if match is None:
            fail(f"{path}: category {name} was not written by the strict deck")
        limit, floor = float(match.group(1)), float(match.group(2))
    missing = [layer for layer in LAYERS if f"Ant.b_{layer}" not in names]
    if missing:
        fail(f"{path} has no Ant.b category for {', '.join(missing)}")

    gates = []
    others = {}
    for number, item in enumerate(root.find("items").findall("item"), 1):
        category = item.findtext("category", "").strip("'")
        if not category.startswith("Ant.b_"):
            others[category] = others.get(category, 0) + 1
            continue
        layer = category.removeprefix("Ant.b_")
        points = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            number_value = NUMBER.match(text)
            try:
                if shape:
                    pairs = [pair.split(",") for pair in shape.group(2).split(";")]
                    points = tuple((float(x), float(y)) for x, y in pairs)
                elif number_value:
                    values[number_value.group(1)] = float(number_value.group(2))
            except ValueError:
                fail(f"{path}: item {number} of {category}: value not understood: {text}")
        if points is None or CUMULATIVE[layer] not in values:
            fail(f"{path}: item {number} of {category} has no polygon or no {CUMULATIVE[layer]}")
        if any(tag not in values for tag in LAYER_RATIOS):
            fail(f"{path}: item {number} of {category} lacks a layer ratio")
        gates.append({
            "points": points,
            "layer": layer,
            "ratio": values[CUMULATIVE[layer]],
            "signature": tuple(values[tag] for tag in LAYER_RATIOS),
        })
    return limit, floor, gates, others


# A gate stands once under every layer from the one that takes it past the
# floor, so keep its highest ratio and the lowest layer that reaches it.
def merge(items):
    gates = {}
    for item in items:
        key = tuple(sorted(item["points"]))
        kept = gates.get(key)
        if kept is None or item["ratio"] > kept["ratio"] or (
            item["ratio"] == kept["ratio"] and LAYERS.index(item["layer"]) < LAYERS.index(kept["layer"])
        ):
            gates[key] = item
    merged = list(gates.values())
    for gate in merged:
        xs = [x for x, _ in gate["points"]]
        ys = [y for _, y in gate["points"]]
        gate["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    merged.sort(key=lambda gate: (-gate["ratio"], gate["centre"]))
    return merged


def run(command, seconds, log, environment=None):
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {seconds} s")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or ERROR.search(result.stdout + result.stderr):
        fail(f"{command[0]} failed (exit {result.returncode}), log in {log}")


def read_holders(path, count):
    dbu = None
    holders = {}
    instances = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["dbu"] and len(fields) == 2:
            dbu = int(fields[1])
        elif fields[:1] == ["gate"] and len(fields) == 3 and fields[1].isdigit():
            holders[int(fields[1])] = fields[2]
        elif fields[:1] == ["instance"] and len(fields) == 6:
            _, name, master, orient, x, y = fields
            if orient not in ORIENTATIONS:
                fail(f"{path}: orientation {orient} of {name} not known")
            instances[name] = {"master": master, "orient": orient, "origin": (int(x), int(y)), "pins": []}
        elif fields[:1] == ["pin"] and len(fields) == 9 and fields[1] in instances:
            _, name, pin, net, layer, *box = fields
            instances[name]["pins"].append({"pin": pin, "net": net, "layer": layer, "box": [int(value) for value in box]})
        else:
            fail(f"{path}: line not understood: {line}")
    if dbu is None or sorted(holders) != list(range(count)):
        fail(f"{path} does not hold one line per gate")
    return dbu, holders, instances


def distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


# The nearest input pin is only a guess inside a macro, where the pins of
# neighbouring buffers can lie at the same distance. The gate's net is
# therefore also probed in the master's own layout and matched to a pin shape.
def trace(gates, database, gds, work):
    work.mkdir(parents=True, exist_ok=True)
    points = work / "gate_centres.txt"
    holders_file = work / "gate_holders.txt"
    requests = work / "probe_requests.txt"
    answers_file = work / "probe_answers.txt"
    for path in (holders_file, answers_file):
        path.unlink(missing_ok=True)

    points.write_text("".join(f"{index} {gate['centre'][0]:.4f} {gate['centre'][1]:.4f}\n" for index, gate in enumerate(gates)))
    environment = dict(os.environ, STRICT_ANTENNA_DB=str(database), STRICT_ANTENNA_POINTS=str(points), STRICT_ANTENNA_PINS=str(holders_file))
    run(["openroad", "-no_init", "-exit", str(HERE / "strict_antenna_pins.tcl")], OPENROAD_SECONDS, work / "openroad.log", environment)
    if not holders_file.exists():
        fail(f"openroad wrote no {holders_file}")
    dbu, holders, instances = read_holders(holders_file, len(gates))

    # gate centres in master coordinates
    lines = []
    masters = {}
    for index, gate in enumerate(gates):
        gate.update({"instance": holders[index], "master": "-", "pin": "-", "net": "-", "method": "", "distance": 0.0})
        if gate["instance"] == "-":
            continue
        instance = instances[gate["instance"]]
        x = round(gate["centre"][0] * dbu) - instance["origin"][0]
        y = round(gate["centre"][1] * dbu) - instance["origin"][1]
        gate["master"] = instance["master"]
        gate["local"] = ORIENTATIONS[INVERSE.get(instance["orient"], instance["orient"])](x, y)
        lines.append(f"gate:{index} {instance['master']} GatPoly {gate['local'][0] / dbu:.4f} {gate['local'][1] / dbu:.4f}\n")
        masters.setdefault(instance["master"], instance["pins"])
    for master, pins in masters.items():
        for number, pin in enumerate(pins):
            x = (pin["box"][0] + pin["box"][2]) / 2 / dbu
            y = (pin["box"][1] + pin["box"][3]) / 2 / dbu
            lines.append(f"pin:{master}:{number} {master} {pin['layer']} {x:.4f} {y:.4f}\n")
    if not lines:
        return
    requests.write_text("".join(lines))
    command = ["klayout", "-b", "-r", str(HERE / "strict_antenna_probe.py"), "-rd", f"gds={gds}",
               "-rd", f"requests={requests}", "-rd", f"output={answers_file}"]
    run(command, PROBE_SECONDS, work / "probe.log")
    answers = {}
    if answers_file.exists():
        for line in answers_file.read_text().splitlines():
            key, _, answer = line.partition(" ")
            answers[key] = answer
    if len(answers) != len(lines):
        fail(f"{answers_file} does not answer every request")

    # traced pin, or the nearest one
    for index, gate in enumerate(gates):
        if gate["instance"] == "-":
            continue
        pins = instances[gate["instance"]]["pins"]
        master_pins = masters[gate["master"]]
        probed = answers[f"gate:{index}"]
        ranked = sorted(pins, key=lambda pin: distance(pin["box"], *gate["local"]))
        traced = {
            pin["pin"] for number, pin in enumerate(master_pins)
            if probed != "-" and answers[f"pin:{gate['master']}:{number}"] == probed
        }
        chosen = next((pin for pin in ranked if pin["pin"] in traced), None)
        method = "traced"
        if chosen is None and ranked:
            chosen, method = ranked[0], "nearest"
        if chosen is not None:
            gate.update({"pin": chosen["pin"], "net": chosen["net"], "method": method,
                         "distance": distance(chosen["box"], *gate["local"]) / dbu})


def group(gates, with_database):
    nets = {}
    for gate in gates:
        if with_database and gate["net"] != "-":
            key = ("net", gate["net"])
        else:
            key = ("ratios", gate["signature"])
        nets.setdefault(key, []).append(gate)
    return sorted(nets.values(), key=lambda members: (-members[0]["ratio"], members[0]["centre"]))


# One line per gate from the report's floor, then a closing line with the
# count, so that a reader can tell a whole list from a cut one. The method
# says whether the gate was traced to its pin or only matched to the
# nearest one; "-" stands for a gate that no instance holds.
def write_list(path, gates, floor, with_database):
    if not with_database:
        fail("--list needs --db")
    lines = [f"# strict antenna gates from {floor:g}: ratio layer instance master pin net method\n"]
    for gate in gates:
        method = gate["method"] or "-"
        lines.append(f"{gate['ratio']:.2f} {gate['layer']} {{{gate['instance']}}} {gate['master']} {{{gate['pin']}}} "
                     f"{{{gate['net']}}} {method}\n")
    lines.append(f"# end, {len(gates)} gates\n")
    path.write_text("".join(lines))


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def main():
    parser = argparse.ArgumentParser(description="Summary of a strict antenna report")
    parser.add_argument("report", type=Path)
    parser.add_argument("--db", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--list", type=Path,
                        help="write every traced gate pin (ratio, layer, instance, pin, net), for the flow's diode stage")
    arguments = parser.parse_args()
    if arguments.db is not None and arguments.gds is None:
        fail("--db needs --gds")

    limit, floor, items, others = read_report(arguments.report)
    gates = merge(items)
    with_database = arguments.db is not None
    if with_database and gates:
        trace(gates, arguments.db, arguments.gds, arguments.work or arguments.report.parent)
    nets = group(gates, with_database)
    if arguments.list is not None:
        write_list(arguments.list, gates, floor, with_database)
    tolerated = limit * TOLERATED
    over = [gate for gate in gates if gate["ratio"] >= limit]
    over_tolerated = [gate for gate in gates if gate["ratio"] >= tolerated]
    nets_over = [members for members in nets if members[0]["ratio"] >= limit]
    nets_tolerated = [members for members in nets if members[0]["ratio"] >= tolerated]
    net_word = "net" if with_database else "ratio set"

    print(f"report {arguments.report}")
    print(f"Ant.b limit {limit:g}, gates listed from {floor:g}: {plural(len(gates), 'gate')}, {plural(len(nets), net_word)}")
    print(f"gates over {limit:g}: {len(over)} ({plural(len(nets_over), net_word)})")
    print(f"gates over {tolerated:g}: {len(over_tolerated)} ({plural(len(nets_tolerated), net_word)})")
    print(f"highest ratios, one line per {net_word}:")
    for rank, members in enumerate(nets[:3], 1):
        gate = members[0]
        x, y = gate["centre"]
        line = f"  {rank}  {gate['ratio']:7.2f}  {gate['layer']:<9}  ({x:.3f}, {y:.3f})"
        if with_database and gate["instance"] == "-":
            line += "  no instance holds the gate"
        elif with_database:
            how = "traced" if gate["method"] == "traced" else f"nearest, {gate['distance']:.2f} um"
            line += f"  {gate['instance']} ({gate['master']}) pin {gate['pin']} ({how}) net {gate['net']}"
        instances = {member.get("instance") for member in members}
        line += f", {plural(len(members), 'gate')} listed"
        if len(instances) > 1:
            line += f" in {len(instances)} instances"
        print(line)
    if len(nets) < 3:
        print(f"  no further gate reaches {floor:g}")
    if others:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(others.items()))
        print(f"other rules with items: {listed}")
    else:
        print("other rules with items: none")

    if over:
        worst = over[0]
        where = f" at {worst['instance']}/{worst['pin']}" if with_database and worst["instance"] != "-" else ""
        print(f"FAIL strict_antenna: {len(over)} gates over {limit:g} on {plural(len(nets_over), net_word)}, "
              f"{len(over_tolerated)} over {tolerated:g}, highest {worst['ratio']:.2f} on {worst['layer']}{where}")
        sys.exit(1)
    highest = f", highest {gates[0]['ratio']:.2f}" if gates else ""
    print(f"PASS strict_antenna: no gate over {limit:g}{highest}")


if __name__ == "__main__":
    main()
