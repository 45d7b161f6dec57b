#!/usr/bin/env python3
"""Routed length by layer and extracted R and C per micron of a routed DEF's clock nets."""
import collections
import re
import sys


def fail(message):
    sys.exit(f"clock_wire_rc: {message}")


def def_nets(path):
    """Nets of the DEF with their routed length in um by layer, and USE."""
    nets = {}
    text = []
    inside = False
    units = None

    def finish():
        if not text:
            return
        body = " ".join(text)
        name = re.match(r"-\s+(\S+)", body).group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", body)
        layers = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            layer = re.match(r"\s*(\S+)", segment).group(1)
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                layers[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
        nets[name] = (use.group(1) if use else "SIGNAL", layers)
        text.clear()

    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                finish()
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    finish()
                    text.append(stripped)
                elif text:
                    text.append(stripped)
    if units is None or not nets:
        fail(f"no units or no nets in {path}")
    return nets


def spef_rc(path, wanted):
    """Total capacitance (fF) and resistance (ohm) of the wanted nets."""
    names = {}
    results = {}
    cap_unit = res_unit = None
    current = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    results[current] = [float(fields[2]) * cap_unit, 0.0]
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith(("*CAP", "*CONN")):
                section = None
            elif current and line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                results[current][1] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        fail(f"no C_UNIT or R_UNIT in {path}")
    return results


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_wire_rc.py ROUTED.def SLOW.spef")
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    nets = def_nets(sys.argv[1])
    for use in ("CLOCK", "SIGNAL"):
        layers = collections.Counter()
        for net_use, net_layers in nets.values():
            if net_use == use:
                layers.update(net_layers)
        total = sum(layers.values())
        if not total:
            fail(f"no routed {use.lower()} nets in {sys.argv[1]}")
        split = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(layers.items()))
        print(f"{use.lower()} nets: {total / 1000:.1f} mm routed, {split}")

    clocks = {name: sum(layers.values()) for name, (use, layers) in nets.items() if use == "CLOCK"}
    rc = spef_rc(sys.argv[2], set(clocks))
    missing = [name for name, length in clocks.items() if length >= 50 and name not in rc]
    if missing:
        fail(f"{len(missing)} clock nets missing from {sys.argv[2]}, for example {missing[0]}")
    for low, label in ((50, "clock nets of 50 um and more"), (300, "clock nets of 300 um and more")):
        chosen = [name for name, length in clocks.items() if length >= low]
        length = sum(clocks[name] for name in chosen)
        print(f"{label}: {len(chosen)}, {length / 1000:.1f} mm, "
              f"{sum(rc[name][1] for name in chosen) / length:.3f} ohm/um, "
              f"{sum(rc[name][0] for name in chosen) / length:.4f} fF/um")


if __name__ == "__main__":
    main()
