#!/usr/bin/env python3
"""Find the logic of a resynthesized netlist that a routed database lacks, and write it as database edits."""

import argparse
import glob
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ?]+|\d+|\S")
DECLARATIONS = {"wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.directions = {}
        self.sequential = False
        self.gate = False
        self.compiled = None

    def functions(self):
        """Output functions compiled once, by pin."""
        if self.compiled is None:
            self.compiled = {pin: compile_function(text, self.inputs) for pin, text in self.outputs.items()}
        return self.compiled


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_cells(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(2)
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell.gate = True
                else:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match and pin is not None:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and pin is not None:
                        cell.outputs[pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= cell_depth:
                if cell.inputs == [] and cell.directions:
                    cell.inputs = [p for p, d in cell.directions.items() if d == "input"]
                cell = None
                pin = None
    for cell in cells.values():
        if not cell.inputs:
            cell.inputs = [p for p, d in cell.directions.items() if d == "input"]
    return cells


def compile_function(text, inputs):
    """A Python expression over the pin words, with M the all-ones word."""
    items = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    # inversion first, then XOR, then AND, then OR
    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        elif token in inputs:
            result = f"v['{token}']"
        else:
            raise Failure(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(items):
        raise Failure(f"unread end of function {text}")
    return compile(expression, text, "eval")


# netlists

class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.levels = {}

    def bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{index}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def constant_bits(literal):
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def expression_bits(netlist, items):
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
        elif re.match(r"\d+'", item):
            bits += constant_bits(item)
            position += 1
        elif position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            bits += netlist.bits(item, int(items[position + 2]))
            position += 4
        elif position + 5 < len(items) and items[position + 1] == "[" and items[position + 3] == ":":
            high, low = int(items[position + 2]), int(items[position + 4])
            step = -1 if high >= low else 1
            bits += [f"{item}[{i}]" for i in range(high, low + step, step)]
            position += 6
        else:
            bits += netlist.bits(item)
            position += 1
    return bits


def read_netlist(path, top, cells):
    with open(path) as stream:
        words = list(tokens(stream.read()))
    netlist = Netlist()
    statement = []
    inside = False
    for word in words:
        statement.append(word)
        if word not in (";", "endmodule"):
            continue
        current, statement = statement, []
        if current[0] == "module":
            inside = current[1] == top
            continue
        if not inside or current[-1] == "endmodule":
            inside = inside and current[-1] != "endmodule"
            continue
        head = current[0]
        if head in DECLARATIONS:
            rest = current[1:-1]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (w for w in rest if w != ","):
                if bounds:
                    netlist.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = head
            continue
        if head == "assign":
            raise Failure(f"{path}: assign statements are not handled")
        master, name = current[0], current[1]
        pins = {}
        position = 3
        while position < len(current) and current[position] == ".":
            pin = current[position + 1]
            depth = 0
            end = position + 2
            while True:
                if current[end] == "(":
                    depth += 1
                elif current[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = current[position + 3:end]
            position = end + 1
            if position < len(current) and current[position] == ",":
                position += 1
        netlist.instances[name] = (master, pins)

    # bit connections, drivers and loads
    connected = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None and PHYSICAL.match(master) and not pins:
            continue
        if cell is None:
            raise Failure(f"{path}: no Liberty cell for {master} ({name})")
        bits = {}
        for pin, items in pins.items():
            nets = expression_bits(netlist, items)
            if len(nets) == 1:
                bits[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    bits[f"{pin}[{len(nets) - 1 - index}]"] = net
        connected[name] = (master, bits)
        for pin, net in bits.items():
            direction = cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])
            if direction == "output":
                if net in netlist.driver:
                    raise Failure(f"{path}: {net} has two drivers")
                netlist.driver[net] = (name, pin)
            elif direction == "input":
                netlist.loads.setdefault(net, []).append((name, pin))
    netlist.instances = connected
    return netlist


# simulation

def word_of(name, width, seed):
    digest = hashlib.blake2b(f"{seed}:{name}".encode(), digest_size=16).digest()
    state = int.from_bytes(digest, "little")
    words = []
    for i in range((width + 127) // 128):
        words.append(hashlib.blake2b(f"{state}:{i}".encode(), digest_size=16).digest())
    return int.from_bytes(b"".join(words), "little") & ((1 << width) - 1)


def cut_name(netlist, cells, net):
    """Name of the free value on a net that no combinational cell drives, or None."""
    if net.startswith("const"):
        return None
    if net in netlist.driver:
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        cell = cells[master]
        if cell.sequential or cell.gate or pin not in cell.outputs:
            return f"{instance}/{pin}"
        return None
    if netlist.ports.get(net) == "input":
        return f"port:{net}"
    return f"undriven:{net}"


def simulate(netlist, cells, width, seed, held):
    """Word of every net, with flip-flop outputs, macro outputs and inputs free."""
    full = (1 << width) - 1
    values = {"const0": 0, "const1": full}
    order = []
    pending = {}
    users = {}
    for name, (master, bits) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential or cell.gate or not cell.outputs:
            continue
        inputs = [bits[p] for p in cell.inputs if p in bits]
        pending[name] = len(inputs)
        for net in inputs:
            users.setdefault(net, []).append(name)
    sources = [name for name, count in pending.items() if count == 0]
    ready = []

    def settle(net, value):
        values[net] = value
        for user in users.get(net, ()):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)

    for net in sorted(set(users) | set(netlist.ports)):
        if net in values:
            continue
        name = cut_name(netlist, cells, net)
        if name is None:
            continue
        if name.startswith("port:") and net in held:
            settle(net, full if held[net] else 0)
        else:
            settle(net, word_of(name, width, seed))
    ready += sources
    for net in ("const0", "const1"):
        for user in users.get(net, ()):
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    # cut nets driven by registers and macros that no cell reads still get a word
    for net, (instance, pin) in netlist.driver.items():
        if net not in values:
            name = cut_name(netlist, cells, net)
            if name is not None:
                settle(net, word_of(name, width, seed))
    while ready:
        name = ready.pop()
        master, bits = netlist.instances[name]
        cell = cells[master]
        pins = {p: values[bits[p]] for p in cell.inputs if p in bits}
        level = 1 + max((netlist.levels.get(bits[p], 0) for p in cell.inputs if p in bits), default=0)
        for pin, function in cell.functions().items():
            if pin not in bits:
                continue
            netlist.levels[bits[pin]] = level
            settle(bits[pin], eval(function, {"M": full}, {"v": pins}) & full)
        order.append(name)
    return values, order


# clock roots

def clock_root(netlist, cells, net):
    """Input port or clock gate that a clock net comes from, through buffers and inverters."""
    seen = 0
    while net in netlist.driver and seen < 64:
        instance, pin = netlist.driver[net]
        master, bits = netlist.instances[instance]
        cell = cells[master]
        if cell.gate or cell.sequential or len(cell.inputs) != 1 or pin not in cell.outputs:
            return f"{instance}/{pin}"
        net = bits[cell.inputs[0]]
        seen += 1
    return f"port:{net}"


# endpoints

def endpoints(netlist, cells, ignore):
    """Register data, clock gate enable, macro input and output port nets, by name."""
    found = {}
    for name, (master, bits) in netlist.instances.items():
        cell = cells[master]
        if cell.gate:
            pins = [p for p in ("ENA",) if p in bits]
        elif cell.sequential:
            pins = [p for p in ("D",) if p in bits]
        elif not cell.outputs and not PHYSICAL.match(master):
            pins = [p for p in bits if (cell.directions.get(p) or cell.directions.get(p.split("[")[0])) == "input"]
        else:
            continue
        for pin in pins:
            key = f"{name}/{pin}"
            if not any(re.fullmatch(pattern, key) for pattern in ignore):
                found[key] = bits[pin]
    for net, direction in netlist.ports.items():
        key = f"port:{net}"
        if direction == "output" and not any(re.fullmatch(pattern, key) for pattern in ignore):
            found[key] = net
    return found


# rectification

def fanout_gates(netlist, cells, net):
    """Combinational cells in the fanout of a net, in evaluation order."""
    position = netlist.position
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, _ in netlist.loads.get(current, ()):
            if instance in found or instance not in position:
                continue
            found.add(instance)
            master, bits = netlist.instances[instance]
            stack += [bits[p] for p in cells[master].outputs if p in bits]
    return sorted(found, key=position.get)


def depth_to_registers(netlist, cells):
    """Levels of logic from each net to the registers, ports and macros that it reaches."""
    gate_depth = {}
    for instance in sorted(netlist.position, key=netlist.position.get, reverse=True):
        master, bits = netlist.instances[instance]
        loads = [load for p in cells[master].outputs if p in bits
                 for load, _ in netlist.loads.get(bits[p], ()) if load in netlist.position]
        gate_depth[instance] = 1 + max((gate_depth[load] for load in loads), default=0)
    return lambda net: max((gate_depth[load] for load, _ in netlist.loads.get(net, ())
                            if load in gate_depth), default=0)


def fanout_nets(netlist, cells, net):
    nets = []
    for instance in fanout_gates(netlist, cells, net):
        master, bits = netlist.instances[instance]
        nets += [bits[p] for p in cells[master].outputs if p in bits]
    return nets


def resimulate(netlist, cells, values, gates, net, value, full, forced=()):
    """Words that change when a net takes another word, as an overlay; forced nets keep theirs."""
    overlay = {net: value}
    for instance in gates:
        master, bits = netlist.instances[instance]
        cell = cells[master]
        pins = {}
        for p in cell.inputs:
            if p in bits:
                source = bits[p]
                pins[p] = overlay[source] if source in overlay else values[source]
        for pin, function in cell.functions().items():
            if pin in bits and bits[pin] not in forced:
                overlay[bits[pin]] = eval(function, {"M": full}, {"v": pins}) & full
    return overlay


def cone_nets(netlist, cells, nets):
    """Nets that combinational cells drive in the fan-in of the given nets."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found or net not in netlist.driver:
            continue
        instance, pin = netlist.driver[net]
        master, bits = netlist.instances[instance]
        cell = cells[master]
        if cell.sequential or cell.gate or pin not in cell.outputs:
            continue
        found.add(net)
        stack += [bits[p] for p in cell.inputs if p in bits]
    return found


def find_substitutions(old, new, cells, old_values, new_values, old_ends, new_ends, changed, full,
                       candidates, banned=()):
    """Database nets to feed from new nets, chosen greedily by the mismatching bits that each removes.

    Of pairs that remove as many bits, the one with the fewest levels of logic
    from the registers through the new net and on through the database net wins.
    """
    targets = {}
    for key in new_ends:
        if key in old_ends:
            targets.setdefault(old_ends[key], []).append(new_values[new_ends[key]])
    matched = set(v for n, v in old_values.items() if not n.startswith("const"))
    old_cone = [n for n in sorted(cone_nets(old, cells, targets)) if not old.ports.get(n)]
    new_cone = [n for n in sorted(cone_nets(new, cells, [new_ends[k] for k in changed]))
                if new_values[n] not in matched]
    new_words = [(n, new_values[n]) for n in new_cone if new_values[n] not in (0, full)]
    values = dict(old_values)

    def mismatch(overlay, nets):
        total = 0
        for net in nets:
            value = overlay.get(net, values[net])
            for target in targets.get(net, ()):
                total += (value ^ target).bit_count()
        return total

    pairs = []
    for net in old_cone:
        word = old_values[net]
        if word in (0, full):
            continue
        distances = sorted(((word ^ value).bit_count(), new_net) for new_net, value in new_words)
        for distance, new_net in distances[:candidates]:
            if distance < full.bit_count() // 4 and net not in banned:
                pairs.append((net, new_net))
    gates_of = {}
    ends_of = {}
    for net in set(net for net, _ in pairs):
        gates_of[net] = fanout_gates(old, cells, net)
        reached = [net]
        for instance in gates_of[net]:
            master, bits = old.instances[instance]
            reached += [bits[p] for p in cells[master].outputs if p in bits]
        ends_of[net] = [n for n in reached if n in targets]
    depth_after = depth_to_registers(old, cells)
    substituted = {}
    while True:
        best = None
        for net, new_net in pairs:
            if net in substituted or not ends_of[net]:
                continue
            ends = ends_of[net]
            before = mismatch({}, ends)
            if before == 0:
                continue
            overlay = resimulate(old, cells, values, gates_of[net], net, new_values[new_net], full, substituted)
            gain = before - mismatch(overlay, ends)
            rank = (gain, -(new.levels.get(new_net, 0) + depth_after(net)))
            if gain > 0 and (best is None or rank > best[0]):
                best = (rank, net, new_net, overlay)
        if best is None:
            break
        (gain, _), net, new_net, overlay = best
        values.update(overlay)
        substituted[net] = new_net
        print(f"eco_patch: {net} fed from {new_net} removes {gain} mismatching bits", flush=True)
    return substituted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--hold", action="append", default=[], help="input port held at a value, NAME=0 or NAME=1")
    parser.add_argument("--ignore", action="append", default=[], help="endpoint left out, a regular expression")
    parser.add_argument("--width", type=int, default=16384, help="random patterns of each set")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco_function")
    parser.add_argument("--candidates", type=int, default=4, help="new nets tried for each database net")
    parser.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="copy the cones of every changed register instead of rectifying nets")
    parser.add_argument("--deeper", type=int, default=3,
                        help="levels of logic by which a reused database net may be deeper than the new netlist's")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise Failure(f"no Liberty file matches {pattern}")
        paths += found
    cells = read_cells(paths)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)

    old = read_netlist(args.old, args.top, cells)
    new = read_netlist(args.new, args.top, cells)
    old_values, old_order = simulate(old, cells, args.width, args.seed, held)
    old.position = {name: i for i, name in enumerate(old_order)}
    new_values, _ = simulate(new, cells, args.width, args.seed, held)
    full = (1 << args.width) - 1

    old_ends = endpoints(old, cells, args.ignore)
    new_ends = endpoints(new, cells, args.ignore)
    missing = sorted(set(new_ends) - set(old_ends))
    dropped = sorted(set(old_ends) - set(new_ends))

    # registers that the new netlist adds, each clocked like a register of the
    # database with the same clock root
    added_flops = {}
    for key in missing:
        instance, pin = key.rsplit("/", 1)
        master, bits = new.instances.get(instance, (None, {}))
        if master is None or not cells[master].sequential or cells[master].gate or pin != "D" or instance in old.instances:
            raise Failure(f"endpoint {key} of the new netlist is not in the database and is no new register")
        outputs = [p for p in cells[master].directions if cells[master].directions[p] == "output" and p in bits]
        if len(outputs) != 1 or "CLK" not in bits:
            raise Failure(f"new register {instance} ({master}) needs one output and a CLK pin")
        added_flops[instance] = {"master": master, "output": outputs[0], "root": clock_root(new, cells, bits["CLK"]),
                                 "net": f"{args.prefix}_register_{len(added_flops)}"}
    roots = {}
    for instance, (master, bits) in old.instances.items():
        cell = cells[master]
        if cell.sequential and not cell.gate and "CLK" in bits:
            roots.setdefault(clock_root(old, cells, bits["CLK"]), []).append(instance)
    for instance, flop in added_flops.items():
        if flop["root"] not in roots:
            raise Failure(f"new register {instance}: no register of the database is clocked from {flop['root']}")
    checks = []
    for check_seed in (f"{args.seed}:check:1", f"{args.seed}:check:2"):
        checks.append((simulate(old, cells, args.width, check_seed, held)[0],
                       simulate(new, cells, args.width, check_seed, held)[0]))
    changed = sorted(key for key in new_ends if key in old_ends and any(
        values_new[new_ends[key]] != values_old[old_ends[key]]
        for values_old, values_new in [(old_values, new_values)] + checks))

    # The patch is built on one set of random patterns and checked on two
    # fresh ones. A database net that fails the check, as a rectified net ahead
    # of a failing register or as a reused net, is barred, and the patch is
    # built again; the registers behind it then get their cones copied.
    def build(banned_rectified, banned_nets, copied):
        # Rectification points: a database net that, fed from a net of the new
        # netlist, makes the changed register inputs behind it right. The released
        # gates behind such a net are kept, so only the logic ahead of it is new.
        substituted = {}
        if args.rectify:
            substituted = find_substitutions(old, new, cells, old_values, new_values, old_ends, new_ends,
                                             changed, full, args.candidates, banned_rectified)
        values = dict(old_values)
        downstream = set()
        done = {}
        for net, new_net in substituted.items():
            values.update(resimulate(old, cells, values, fanout_gates(old, cells, net), net,
                                     new_values[new_net], full, done))
            done[net] = new_net
            downstream |= set(fanout_nets(old, cells, net))
        still = sorted(key for key in new_ends if key in old_ends and (
            values[old_ends[key]] != new_values[new_ends[key]] or key in copied))

        # database nets by word, shallowest first; constant words are never matched,
        # and nor is a net whose word the substitutions changed
        by_word = {}
        for net, value in values.items():
            if net.startswith("const") or value in (0, full) or net in downstream or net in substituted \
                    or net in banned_nets:
                continue
            if net not in old.driver and old.ports.get(net) != "input":
                continue
            rank = (old.levels.get(net, 0), net)
            if value not in by_word or rank < (old.levels.get(by_word[value], 0), by_word[value]):
                by_word[value] = net

        # cut points of the new netlist are found in the database by name
        def database_cut(net):
            name = cut_name(new, cells, net)
            if name.startswith("port:"):
                return name[5:]
            if name.startswith("undriven:"):
                raise Failure(f"new netlist: {net} has no driver")
            instance, pin = name.rsplit("/", 1)
            if instance in added_flops:
                return None
            if instance not in old.instances:
                raise Failure(f"new netlist: {instance} drives {net} but is not in the database")
            net_name = old.instances[instance][1].get(pin)
            if net_name is None:
                raise Failure(f"database: {instance} has no net on {pin}")
            return net_name

        made = {}
        gates = []
        reused = set()
        pairs_reused = []

        def need(net):
            """Database net or new net that carries the new netlist's net."""
            if net in made:
                return made[net]
            if net.startswith("const"):
                made[net] = net
                return net
            value = new_values[net]
            if cut_name(new, cells, net) is not None:
                found = database_cut(net)
                if found is None:
                    instance = new.driver[net][0]
                    result = ("new", added_flops[instance]["net"])
                    made[net] = result
                    return result
                result = ("old", found)
            elif value in by_word and old.levels.get(by_word[value], 0) <= new.levels.get(net, 0) + args.deeper:
                result = ("old", by_word[value])
            else:
                instance, pin = new.driver[net]
                master, bits = new.instances[instance]
                cell = cells[master]
                if len([p for p in cell.outputs if p in bits]) != 1:
                    raise Failure(f"new netlist: {instance} ({master}) has several outputs")
                index = len(gates)
                result = ("new", f"{args.prefix}_net_{index}")
                made[net] = result
                connections = {}
                gates.append([f"{args.prefix}_{index}", master, connections, instance])
                for input_pin in cell.inputs:
                    if input_pin in bits:
                        connections[input_pin] = need(bits[input_pin])
                connections[pin] = result
                return result
            if result[0] == "old":
                reused.add(result[1])
                if cut_name(new, cells, net) is None:
                    pairs_reused.append((result[1], net))
            made[net] = result
            return result

        for instance, flop in added_flops.items():
            flop["data"] = need(new_ends[f"{instance}/D"])

        moved = []
        for net, new_net in substituted.items():
            target = need(new_net)
            for instance, pin in old.loads.get(net, []):
                moved.append((instance, pin, net, target))

        rewired = []
        for key in still:
            target = need(new_ends[key])
            if key.startswith("port:"):
                raise Failure(f"output port {key[5:]} changed; ports are driven by the database's own cells")
            instance, pin = key.rsplit("/", 1)
            rewired.append((instance, pin, old_ends[key], target))


        return substituted, still, made, gates, reused, moved, rewired, pairs_reused

    banned_rectified = set()
    banned_nets = set()
    copied = set()
    for attempt in range(8):
        substituted, still, made, gates, reused, moved, rewired, pairs_reused = build(banned_rectified, banned_nets,
                                                                                     copied)
        failures = 0
        for check_old, check_new in checks:
            patched = dict(check_old)
            done = {}
            for net, new_net in substituted.items():
                patched.update(resimulate(old, cells, patched, fanout_gates(old, cells, net), net,
                                          check_new[new_net], full, done))
                done[net] = new_net
            for database_net, new_net in pairs_reused:
                if patched[database_net] != check_new[new_net]:
                    banned_nets.add(database_net)
                    failures += 1
            kept = set(key for key in new_ends if key in old_ends) - set(still)
            for key in kept:
                if patched[old_ends[key]] != check_new[new_ends[key]]:
                    failures += 1
                    copied.add(key)
                    for net, new_net in substituted.items():
                        if old_ends[key] in fanout_nets(old, cells, net) or old_ends[key] == net:
                            banned_rectified.add(net)
        print(f"eco_patch: build {attempt + 1}, {failures} failures on the check patterns "
              f"({len(substituted)} rectified nets, {len(still)} registers with copied cones)", flush=True)
        if failures == 0:
            break
    else:
        raise Failure("the patch still fails on the check patterns after eight builds")

    # cells of the database left without loads, from the rewired nets back
    loads = {net: list(users) for net, users in old.loads.items()}
    for instance, pin, net, _ in rewired + moved:
        loads[net] = [user for user in loads.get(net, []) if user != (instance, pin)]
    removed = []
    removed_set = set()
    stack = [net for _, _, net, _ in rewired + moved]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in reused or old.ports.get(net) or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        master, bits = old.instances[instance]
        cell = cells[master]
        if instance in removed_set or cell.sequential or cell.gate or not cell.outputs:
            continue
        outputs = [bits[p] for p in cell.outputs if p in bits]
        if any(loads.get(out) or out in reused or old.ports.get(out) for out in outputs):
            continue
        removed.append(instance)
        removed_set.add(instance)
        for input_pin in cell.inputs:
            if input_pin in bits:
                source = bits[input_pin]
                loads[source] = [user for user in loads.get(source, []) if user[0] != instance]
                stack.append(source)

    # database edits
    def reference(item):
        kind, name = item
        if kind == "new":
            return f"[$block findNet {{{name}}}]"
        if name.startswith("const"):
            raise Failure("a constant input in the patch needs a tie cell")
        if old.ports.get(name) == "input":
            return f"[[$block findBTerm {{{name}}}] getNet]"
        instance, pin = old.driver[name]
        return f"[[[$block findInst {{{instance}}}] findITerm {{{pin}}}] getNet]"

    with open(args.tcl, "w") as stream:
        stream.write(f"# written by scripts/eco_patch.py from {args.new} against {args.old}\n")
        stream.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        stream.write("# new cells and their output nets\n")
        for name, master, connections, source in gates:
            stream.write(f"odb::dbInst_create $block [$db findMaster {master}] {{{name}}}\n")
        for index in range(len(gates)):
            stream.write(f"odb::dbNet_create $block {{{args.prefix}_net_{index}}}\n")
        stream.write("\n# new registers, clocked once they are placed\n")
        for instance, flop in added_flops.items():
            stream.write(f"odb::dbInst_create $block [$db findMaster {flop['master']}] {{{instance}}}\n")
            stream.write(f"odb::dbNet_create $block {{{flop['net']}}}\n")
            stream.write(f"[[$block findInst {{{instance}}}] findITerm {flop['output']}] connect "
                         f"[$block findNet {{{flop['net']}}}]\n")
            stream.write(f"[[$block findInst {{{instance}}}] findITerm D] connect {reference(flop['data'])}\n")
        stream.write("\n# connections of the new cells\n")
        for name, master, connections, source in gates:
            for pin, item in connections.items():
                stream.write(f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] connect {reference(item)}\n")
        stream.write("\n# changed register inputs\n")
        for instance, pin, net, target in rewired:
            stream.write(f"set iterm [[$block findInst {{{instance}}}] findITerm {{{pin}}}]\n")
            stream.write(f"$iterm disconnect\n$iterm connect {reference(target)}\n")
        stream.write("\n# loads of the rectified nets, moved to the new logic\n")
        for instance, pin, net, target in moved:
            stream.write(f"set iterm [[$block findInst {{{instance}}}] findITerm {{{pin}}}]\n")
            stream.write(f"$iterm disconnect\n$iterm connect {reference(target)}\n")
        stream.write("\n# cells left without loads\n")
        for instance in removed:
            stream.write(f"odb::dbInst_destroy [$block findInst {{{instance}}}]\n")
        names = [g[0] for g in gates] + list(added_flops)
        stream.write(f"\nset eco_function_cells [list {' '.join('{' + n + '}' for n in names)}]\n")
        stream.write("set eco_function_registers {}\n")
        for instance, flop in added_flops.items():
            references = " ".join("{" + r + "}" for r in roots[flop["root"]])
            stream.write(f"dict set eco_function_registers {{{instance}}} [list {references}]\n")
        stream.write(f"set eco_function_removed {len(removed)}\n")

    with open(args.report, "w") as stream:
        stream.write(f"patterns {args.width}\n")
        stream.write(f"endpoints {len(new_ends)} compared, {len(changed)} changed, {len(dropped)} only in the database\n")
        stream.write(f"cells added {len(gates)}\n")
        stream.write(f"cells removed {len(removed)}\n")
        stream.write(f"database nets reused {len(reused)}\n")
        stream.write(f"registers added {len(added_flops)}\n")
        for instance, flop in added_flops.items():
            stream.write(f"added_register {instance} {flop['master']} clocked from {flop['root']}\n")
        stream.write(f"rectified nets {len(substituted)}\n")
        stream.write(f"endpoints rewired {len(still)}\n")
        for net, new_net in substituted.items():
            stream.write(f"rectified {net} from {new_net}, {len(old.loads.get(net, []))} loads moved\n")
        for key in changed:
            stream.write(f"changed {key}{'' if key in still else ' (rectified)'}\n")
        for key in dropped:
            stream.write(f"only_in_database {key}\n")
        for name, master, connections, source in gates:
            stream.write(f"added {name} {master} from {source}\n")
        for instance in removed:
            stream.write(f"removed {instance} {old.instances[instance][0]}\n")
    print(f"eco_patch: {len(substituted)} rectified nets, {len(still)} endpoints rewired; {len(changed)} changed endpoints, {len(gates)} cells and {len(added_flops)} registers added, "
          f"{len(removed)} removed, {len(reused)} database nets reused")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"FAIL: {failure}")
