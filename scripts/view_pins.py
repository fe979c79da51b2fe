#!/usr/bin/env python3
"""Pins of two abstracts and of two sets of Liberty views of one block: fails where they differ."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "OTHER"))
parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("REFERENCE", "OTHER"))
args = parser.parse_args()


# Abstract: size, and each pin's direction, use and shapes
def read_lef(path):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(args.block)}\s*$(.*?)^END {re.escape(args.block)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"view_pins: no macro {args.block} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M).group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[name] = " ".join(pin.split())
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return size, pins, " ".join(obstructions.group(1).split()) if obstructions else ""


# Liberty: each pin's direction and arcs (related pin, type and sense), and its capacitance
def read_lib(path):
    pins = {}
    stack = []
    pin = None
    arc = None
    for line in open(path):
        line = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if group:
            stack.append(group.group(1))
            if group.group(1) in ("pin", "bus") and "cell" in stack[:-1]:
                pin = group.group(2)
                pins[pin] = {"direction": None, "capacitance": None, "arcs": []}
            elif group.group(1) == "timing" and pin is not None:
                arc = {}
            continue
        if line.startswith("}"):
            closed = stack.pop() if stack else None
            if closed == "timing" and pin is not None and arc is not None:
                pins[pin]["arcs"].append((arc.get("related_pin", ""), arc.get("timing_type", "combinational"),
                                          arc.get("timing_sense", "")))
                arc = None
            elif closed in ("pin", "bus") and pin is not None and stack.count("pin") + stack.count("bus") == 0:
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and pin is not None:
            key, value = attribute.groups()
            if arc is not None and key in ("related_pin", "timing_type", "timing_sense"):
                arc[key] = value
            elif arc is None and stack[-1] in ("pin", "bus") and key in ("direction", "capacitance"):
                pins[pin][key] = value
    if not pins:
        sys.exit(f"view_pins: no pins in {path}")
    return pins


faults = []
size_a, pins_a, obs_a = read_lef(args.lef[0])
size_b, pins_b, obs_b = read_lef(args.lef[1])
if size_a != size_b:
    faults.append(f"abstract: size {size_b}, against {size_a}")
for name in sorted(set(pins_a) | set(pins_b)):
    if name not in pins_b:
        faults.append(f"abstract: pin {name} missing")
    elif name not in pins_a:
        faults.append(f"abstract: pin {name} added")
    elif pins_a[name] != pins_b[name]:
        faults.append(f"abstract: pin {name} differs in direction, use or shapes")
print(f"view_pins: abstract: {len(pins_b)} pins against {len(pins_a)}, size {size_b}, "
      f"obstructions {'equal' if obs_a == obs_b else 'different'}")

for reference, other in args.lib:
    lib_a = read_lib(reference)
    lib_b = read_lib(other)
    worst = (0.0, "")
    for name in sorted(set(lib_a) | set(lib_b)):
        if name not in lib_b:
            faults.append(f"{other}: pin {name} missing")
            continue
        if name not in lib_a:
            faults.append(f"{other}: pin {name} added")
            continue
        a, b = lib_a[name], lib_b[name]
        if a["direction"] != b["direction"]:
            faults.append(f"{other}: pin {name} is {b['direction']}, against {a['direction']}")
        if sorted(a["arcs"]) != sorted(b["arcs"]):
            faults.append(f"{other}: pin {name} has other arcs")
        if a["capacitance"] and b["capacitance"]:
            change = abs(float(b["capacitance"]) - float(a["capacitance"]))
            if change > worst[0]:
                worst = (change, name)
    arcs = sum(len(pin["arcs"]) for pin in lib_b.values())
    print(f"view_pins: {other}: {len(lib_b)} pins and {arcs} arcs against {len(lib_a)} and "
          f"{sum(len(pin['arcs']) for pin in lib_a.values())}, largest change of pin capacitance "
          f"{worst[0]:.4g} at {worst[1] or '-'}")

for fault in faults[:40]:
    print(f"view_pins: {fault}")
if faults:
    sys.exit(f"view_pins: {len(faults)} differences")
print("view_pins: pins equal")
