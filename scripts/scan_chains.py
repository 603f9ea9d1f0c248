#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write a shift testbench for them."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ?]+|\d+|\S")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KEYWORDS = {"wire", "input", "output", "inout", "reg", "tri", "supply0", "supply1"}


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{index}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def parse_expression(module, items):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
        elif re.match(r"\d+'", item):
            width = int(item.split("'")[0])
            bits += ["const"] * width
            position += 1
        elif position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            bits += module.bits(item, int(items[position + 2]))
            position += 4
        elif position + 5 < len(items) and items[position + 1] == "[" and items[position + 3] == ":":
            high, low = int(items[position + 2]), int(items[position + 4])
            step = -1 if high >= low else 1
            bits += [f"{item}[{i}]" for i in range(high, low + step, step)]
            position += 6
        else:
            bits += module.bits(item)
            position += 1
    return bits


def parse_netlist(path, modules):
    with open(path) as stream:
        words = list(tokens(stream.read()))
    statements = []
    current = []
    for word in words:
        current.append(word)
        if word == ";" or word == "endmodule":
            statements.append(current)
            current = []

    module = None
    for statement in statements:
        if statement[0] == "module":
            module = Module(statement[1])
            modules[module.name] = module
            module.ports = [w for w in statement[3:] if w not in "(),;"]
            continue
        if module is None or not statement:
            continue
        if statement[-1] == "endmodule":
            module = None
            continue
        head = statement[0]
        if head in KEYWORDS:
            rest = statement[1:-1]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (w for w in rest if w != ","):
                if bounds:
                    module.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
            continue
        if head == "assign":
            equal = statement.index("=")
            left = parse_expression(module, statement[1:equal])
            right = parse_expression(module, statement[equal + 1:-1])
            for target, source in zip(left, right):
                module.drivers[target] = ("assign", source)
            continue
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = statement[position + 3:end]
            position = end + 1
            if position < len(statement) and statement[position] == ",":
                position += 1
        module.instances[name] = (master, pins)
    return modules


def resolve(modules):
    """Bit connections of every instance, and the driver of every net."""
    for module in modules.values():
        connections = {}
        for name, (master, pins) in module.instances.items():
            bits = {pin: parse_expression(module, items) for pin, items in pins.items()}
            connections[name] = (master, bits)
            block = modules.get(master)
            for pin, nets in bits.items():
                if block is not None:
                    if block.directions.get(pin) != "output":
                        continue
                    names = block.bits(pin)
                elif pin in CELL_OUTPUTS:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                else:
                    continue
                for net, port in zip(nets, names):
                    module.drivers[net] = ("cell", name, port)
        module.connections = connections


def pin_net(module, instance, pin):
    master, bits = module.connections[instance]
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
    nets = bits.get(base)
    if not nets:
        raise Failure(f"{instance} ({master}) has no connection on {base}")
    if index is None:
        return nets[0]
    block_bits = modules_cache[master].bits(base) if master in modules_cache else None
    if block_bits:
        return nets[block_bits.index(pin)]
    return nets[len(nets) - 1 - index]


modules_cache = {}


def trace_back(module, net, stop_ports, prefix, flops, state):
    """Follow net backward to one of stop_ports; flops are collected from the output end."""
    seen = set()
    while True:
        if net in stop_ports:
            return net
        if net in seen:
            raise Failure(f"the scan path in {module.name} loops at {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise Failure(f"{prefix}{net} has no driver on the scan path")
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, port = driver
        master = module.connections[instance][0]
        if master in modules_cache:
            block = modules_cache[master]
            inputs = {bit for name, direction in block.directions.items() if direction == "input"
                      for bit in block.bits(name)}
            start = trace_back(block, port, inputs, f"{prefix}{instance}.", flops, state)
            net = pin_net(module, instance, start)
        elif re.match(r"^SDFH", master):
            flops.append((f"{prefix}{instance}", master))
            net = pin_net(module, instance, "SI")
        elif re.match(r"^(BUF|HB|CKBUF)", master):
            net = pin_net(module, instance, "A")
        elif re.match(r"^(INV|CKINV)", master):
            state["inverters"] += 1
            net = pin_net(module, instance, "A")
        else:
            raise Failure(f"the scan path passes {prefix}{instance} ({master}) at {net}")


def count_flops(modules, top, prefix=""):
    names = set()
    for instance, (master, _) in modules[top].connections.items():
        if master in modules:
            names |= count_flops(modules, master, f"{prefix}{instance}.")
        elif master.startswith("SDFH"):
            names.add(f"{prefix}{instance}")
    return names


def write_testbench(path, top, module, chains, clock, enable, scan_in, scan_out, extra):
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inversions = ", ".join(str(parity) for _, parity in chains)
    longest = max(len(flops) for flops, _ in chains)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == clock:
            connections.append(f".{port}(clk)")
        elif port == enable:
            connections.append(f".{port}(1'b1)")
        elif port == scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == scan_out:
            connections.append(f".{port}(chain_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    text = f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inversions}}};
  localparam int CYCLES = {longest + extra};

  logic clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire [CHAINS-1:0] chain_out;
  logic pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int failures = 0;

  {top} dut (
    {ports}
  );

  always #0.5 clk = ~clk;

  function automatic int measured_length(int chain, output bit inverted);
    for (int length = 1; length < CYCLES - 16; length++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = length - 1; t < CYCLES && match; t++)
          if (seen[chain][t] !== (pattern[chain][t - length + 1] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          inverted = polarity[0];
          return length;
        end
      end
    return -1;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 ^ (c * 32'h85ebca6b);
      for (int t = 0; t < CYCLES; t++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        pattern[c][t] = state[c][0];
      end
    end

    // one bit a cycle, read back before the next one is applied
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++)
        chain_in[c] = pattern[c][t];
      @(posedge clk);
      #0.25;
      for (int c = 0; c < CHAINS; c++)
        seen[c][t] = chain_out[c];
      @(negedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int known_early;
      int length;
      bit inverted;
      errors = 0;
      known_early = 0;
      for (int t = 0; t < CYCLES; t++)
        if (t < LENGTH[c] - 1) begin
          if (!$isunknown(seen[c][t]))
            known_early++;
        end
        else if (seen[c][t] !== (pattern[c][t - LENGTH[c] + 1] ^ INVERTS[c]))
          errors++;
      length = measured_length(c, inverted);
      if (errors == 0 && known_early == 0)
        $display("chain %0d: %0d flip-flops, %0s, pattern seen after %0d shifts", c, LENGTH[c],
                 INVERTS[c] ? "inverted" : "not inverted", LENGTH[c]);
      else begin
        failures++;
        if (length > 0)
          $display("SCAN FAIL chain %0d: expected %0d shifts %0s, the pattern came out after %0d shifts %0s",
                   c, LENGTH[c], INVERTS[c] ? "inverted" : "not inverted", length,
                   inverted ? "inverted" : "not inverted");
        else
          $display("SCAN FAIL chain %0d: expected %0d shifts %0s, %0d of %0d bits wrong, pattern not found",
                   c, LENGTH[c], INVERTS[c] ? "inverted" : "not inverted", errors, CYCLES - LENGTH[c] + 1);
        if (known_early > 0)
          $display("SCAN FAIL chain %0d: %0d known bits before the chain was full", c, known_early);
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="top netlist first, then those of hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra", type=int, default=96, help="shifts beyond the longest chain")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"FAIL: module {args.top} not found")
    modules_cache.update(modules)
    resolve(modules)
    top = modules[args.top]

    outputs = top.bits(args.scan_out)
    inputs = set(top.bits(args.scan_in))
    chains = []
    rows = []
    try:
        for index, output in enumerate(reversed(outputs)):
            flops = []
            state = {"inverters": 0}
            start = trace_back(top, output, inputs, "", flops, state)
            expected = f"{args.scan_in}[{index}]"
            if start != expected:
                raise Failure(f"{output} traces back to {start}, not to {expected}")
            flops.reverse()
            if not flops:
                raise Failure(f"{output} has no flip-flop")
            parity = (len(flops) + state["inverters"]) % 2
            chains.append((flops, parity))
            for position, (name, master) in enumerate(flops):
                rows.append(f"{index}\t{position}\t{name}\t{master}")
            print(f"chain {index}: {len(flops)} flip-flops, {state['inverters']} inverters, "
                  f"{'inverted' if parity else 'not inverted'}")
    except Failure as failure:
        sys.exit(f"FAIL: {failure}")

    on_chains = [name for flops, _ in chains for name, _ in flops]
    every = count_flops(modules, args.top)
    missing = every - set(on_chains)
    if len(on_chains) != len(set(on_chains)):
        sys.exit("FAIL: a flip-flop stands on two chains")
    if missing:
        sys.exit(f"FAIL: {len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.tsv"), "w") as stream:
        stream.write("chain\tposition\tinstance\tcell\n" + "\n".join(rows) + "\n")
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, top, chains, args.clock,
                    args.scan_enable, args.scan_in, args.scan_out, args.extra)
    print(f"{len(on_chains)} scan flip-flops on {len(chains)} chains, testbench in {args.out}")


if __name__ == "__main__":
    main()
