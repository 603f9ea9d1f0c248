#!/usr/bin/env python3
"""Check a level's LEF, Liberty and SPEF views against its final netlist."""

import argparse
import re
import sys

SHOWN = 5


class ViewError(Exception):
    pass


def plain(name):
    """Drop Verilog and SPEF escapes, so that both spell a name alike."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}") from None


DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s+)?(.+)$", re.S)


def read_netlist(path, top):
    """Ports and nets of module top, bus bits expanded."""
    ports, nets = set(), set()
    found = False
    statement = ""
    with open_text(path) as handle:
        for line in handle:
            if not found:
                match = re.match(r"\s*module\s+(\\\S+|\w+)", line)
                if match and plain(match.group(1)) == top:
                    found = True
                    statement = line[match.end():]
                    if ";" in statement:
                        statement = ""
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            text, statement = statement.strip(), ""
            match = DECLARATION.match(text.rstrip(";").strip())
            if not match:
                continue
            kind, msb, lsb, names = match.groups()
            for name in re.findall(r"\\\S+|[^\s,]+", names):
                name = plain(name)
                bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
                nets.update(bits)
                if kind != "wire":
                    ports.update(bits)
    if not found:
        raise ViewError(f"{path} has no module {top}")
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports, nets


def read_lef(path, top):
    """Signal pins of macro top, and the number of supply pins set aside."""
    pins, supplies = set(), 0
    macro = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = plain(words[1])
            elif macro == top and words[0] == "PIN" and len(words) > 1:
                pin, use = plain(words[1]), "SIGNAL"
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                use = words[1].rstrip(";")
            elif pin is not None and words[0] == "END" and len(words) > 1 and plain(words[1]) == pin:
                if use in ("POWER", "GROUND"):
                    supplies += 1
                else:
                    pins.add(pin)
                pin = None
            elif macro is not None and words[0] == "END" and len(words) > 1 and plain(words[1]) == macro:
                if macro == top:
                    break
                macro = None
    if macro != top:
        raise ViewError(f"{path} has no macro {top}")
    return pins, supplies


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


def read_liberty(path, top):
    """Pins of cell top, with the bits of each bus, and the buses whose pins
    disagree with their type."""
    types = {}
    pins = set()
    broken = []
    stack = []
    cells = []
    bus = None
    with open_text(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells.append(name)
            elif kind == "type":
                types[name] = {}
            in_cell = any(group == ("cell", top) for group in stack)
            if in_cell and kind == "bus":
                bus = {"name": name, "type": None, "bits": set()}
            elif in_cell and kind == "pin":
                (bus["bits"] if bus is not None else pins).add(plain(name))
            continue
        attribute = re.match(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "type" and key in ("bit_from", "bit_to"):
                types[name][key] = int(value)
            elif kind == "bus" and key == "bus_type" and bus is not None:
                bus["type"] = value.strip()
        for _ in range(line.count("}")):
            if not stack:
                break
            kind, name = stack.pop()
            if kind == "bus" and bus is not None:
                span = types.get(bus["type"], {})
                width = set()
                if "bit_from" in span and "bit_to" in span:
                    width = set(expand(bus["name"], span["bit_from"], span["bit_to"]))
                if not bus["bits"]:
                    bus["bits"] = width
                elif bus["bits"] != width:
                    broken.append(bus["name"])
                pins.update(bus["bits"])
                bus = None
    if top not in cells:
        raise ViewError(f"{path} has no cell {top}")
    return pins, broken


def read_spef(path):
    """The design name and the names of all nets."""
    design = None
    names = {}
    nets = []
    section = None
    with open_text(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            words = line.split()
            key = words[0]
            if key == "*DESIGN" and len(words) > 1:
                design = words[1].strip('"')
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET", "*R_NET"):
                section = None
                if key in ("*D_NET", "*R_NET") and len(words) > 1:
                    nets.append(words[1])
            elif section == "map" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    if design is None:
        raise ViewError(f"{path} has no *DESIGN line")
    return design, [plain(names.get(net, net)) for net in nets]


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def compare(kind, path, pins, ports):
    missing, extra = ports - pins, pins - ports
    if not missing and not extra:
        return True, f"pass {kind} {path}: {len(pins)} pins equal the netlist's ports"
    parts = []
    if missing:
        parts.append(f"{len(missing)} of the netlist's ports missing ({listed(missing)})")
    if extra:
        parts.append(f"{len(extra)} pins not in the netlist ({listed(extra)})")
    return False, f"FAIL {kind} {path}: " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", nargs="+", action="extend", default=[])
    parser.add_argument("--spef", nargs="+", action="extend", default=[])
    args = parser.parse_args()

    try:
        ports, nets = read_netlist(args.netlist, args.top)
    except ViewError as error:
        print(f"FAIL netlist {args.netlist}: {error}")
        return 1
    print(f"pass netlist {args.netlist}: module {args.top}, {len(ports)} ports, {len(nets)} nets")

    failures = 0
    for path in args.lef:
        try:
            pins, supplies = read_lef(path, args.top)
            good, line = compare("LEF", path, pins, ports)
            line += f" ({supplies} supply pins set aside)"
        except ViewError as error:
            good, line = False, f"FAIL LEF {path}: {error}"
        failures += not good
        print(line)

    for path in args.lib:
        try:
            pins, broken = read_liberty(path, args.top)
            good, line = compare("Liberty", path, pins, ports)
            if broken:
                line = line.replace("pass", "FAIL", 1) if good else line
                line += f"; buses whose pins differ from their type: {listed(broken)}"
                good = False
        except ViewError as error:
            good, line = False, f"FAIL Liberty {path}: {error}"
        failures += not good
        print(line)

    for path in args.spef:
        try:
            design, spef_nets = read_spef(path)
            unknown = set(spef_nets) - nets
            problems = []
            if design != args.top:
                problems.append(f"design {design}, not {args.top}")
            if unknown:
                problems.append(f"{len(unknown)} nets not in the netlist ({listed(unknown)})")
            if not spef_nets:
                problems.append("no nets")
            good = not problems
            if good:
                line = f"pass SPEF {path}: design {design}, all {len(spef_nets)} nets in the netlist"
            else:
                line = f"FAIL SPEF {path}: " + "; ".join(problems)
        except ViewError as error:
            good, line = False, f"FAIL SPEF {path}: {error}"
        failures += not good
        print(line)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
