#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["R", "L", "SL"]
EXTRA_BITS = 64
SEARCH_DEPTH = 32

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


# run-time copy of the kit's cell models, one set for each threshold flavour
def write_cells(out):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    parts = []
    for name in KIT_MODELS:
        path = folder / name
        if not path.is_file():
            raise SystemExit(f"scan-shift: no cell models at {path}")
        text = path.read_text(errors="replace")
        for flavour in THRESHOLDS:
            copy = text if flavour == "R" else re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            parts.append(copy.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(parts))
    print(f"scan-shift: cell models of {len(KIT_MODELS)} files in {len(THRESHOLDS)} flavours written to {out}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.aliases = []


def bits_of(module, name, low=None, high=None):
    if high is not None:
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_expression(module, tokens, position):
    """Bits of one connection, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", token)
        width = int(match.group(1))
        return [f"const:{token}"] * width, position + 1
    name = token
    if tokens[position + 1] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            return bits_of(module, name, low, high), position + 6
        return [f"{name}[{high}]"], position + 4
    return bits_of(module, name), position + 1


def read_netlist(path, modules):
    text = Path(path).read_text(errors="replace")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if re.match(r"[A-Za-z_\\]", tokens[position]):
                        module.ports.append(tokens[position])
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            direction = token
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if span:
                        module.ranges[tokens[position]] = span
                    if direction in ("input", "output", "inout"):
                        module.directions[tokens[position]] = direction
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            position += 1
            right, position = parse_expression(module, tokens, position)
            module.aliases.extend(zip(left, right))
            position += 1
            continue
        # an instance: CELL [#(...)] NAME ( .PIN(expr), ... );
        cell = token
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = tokens[position]
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(module, tokens, position)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        module.instances[name] = (cell, pins)
        position += 2
    return modules


class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}
        self.memo = {}

    def view(self, module_name):
        if module_name in self.views:
            return self.views[module_name]
        module = self.modules[module_name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            first, second = find(left), find(right)
            if first != second:
                parent[first] = second

        loads = defaultdict(list)
        outputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = find(bit)
                    if len(bits) == 1 and pin not in self.block_ports(cell):
                        pin_bit = pin
                    else:
                        pin_bit = f"{pin}[{self.port_index(cell, pin, len(bits), index)}]"
                    loads[net].append((name, pin_bit))
                    outputs[(name, pin_bit)] = net
        ports = defaultdict(list)
        for port in module.ports:
            for bit in bits_of(module, port):
                ports[find(bit)].append(bit)
        self.views[module_name] = (find, loads, outputs, ports)
        return self.views[module_name]

    def block_ports(self, cell):
        module = self.modules.get(cell)
        return module.ranges if module else {}

    def port_index(self, cell, pin, width, index):
        module = self.modules.get(cell)
        if module and pin in module.ranges:
            msb, lsb = module.ranges[pin]
            return msb - index if msb >= lsb else msb + index
        return width - 1 - index

    def follow(self, module_name, start):
        """Walk a chain from an input port bit of module_name to an output port bit.

        Returns (flops, inversions, end port, problem)."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        find, loads, outputs, ports = self.view(module_name)
        net = find(start)
        flops = 0
        inversions = 0
        seen = set()
        while True:
            stops = []
            frontier = [(net, 0)]
            for _ in range(SEARCH_DEPTH):
                following = []
                for candidate, parity in frontier:
                    for bit in ports.get(candidate, []):
                        if module.directions.get(bit.split("[")[0]) == "output" and bit.startswith("scan_out"):
                            stops.append(("port", bit, parity))
                    for owner, pin in loads.get(candidate, []):
                        cell = module.instances[owner][0]
                        if SCAN_FLOP.match(cell) and pin == "SI":
                            stops.append(("flop", owner, parity))
                        elif cell in self.modules and pin.startswith("scan_in["):
                            stops.append(("block", (owner, pin), parity))
                        elif BUFFER.match(cell) and pin == "A":
                            following.append((outputs.get((owner, "Y")), parity))
                        elif INVERTER.match(cell) and pin == "A":
                            following.append((outputs.get((owner, "Y")), parity ^ 1))
                frontier = [item for item in following if item[0] is not None]
                if stops or not frontier:
                    break
            if not stops:
                result = (flops, inversions, None, f"ends after {flops} flops at net {net}")
                break
            if len(stops) > 1:
                result = (flops, inversions, None, f"branches after {flops} flops into {len(stops)} scan inputs")
                break
            kind, where, parity = stops[0]
            inversions += parity
            if kind == "port":
                result = (flops, inversions, where, None)
                break
            if where in seen:
                result = (flops, inversions, None, f"loops at {where}")
                break
            seen.add(where)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = outputs.get((where, "QN"))
                if net is None:
                    result = (flops, inversions, None, f"flop {where} has no QN net")
                    break
                continue
            owner, pin = where
            cell = module.instances[owner][0]
            inner_flops, inner_inversions, end, problem = self.follow(cell, pin)
            flops += inner_flops
            inversions += inner_inversions
            if problem:
                result = (flops, inversions, None, f"in {owner}: {problem}")
                break
            net = outputs.get((owner, end))
            if net is None:
                result = (flops, inversions, None, f"{owner}/{end} is not connected")
                break
        self.memo[key] = result
        return result


def read_reports(paths):
    lengths = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "chain":
                lengths[int(words[1])] = int(words[3])
    return lengths


def bench_text(top, module, chains, cycles):
    width = lambda name: "[{}:{}] ".format(*module.ranges[name]) if name in module.ranges else ""
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    count = module.ranges["scan_in"][0] + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for port in inputs + outputs:
        lines.append(f"  logic {width(port)}{port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in inputs + outputs)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  bit driven [CHAINS][CYCLES];")
    lines.append(f"  int length [CHAINS];")
    lines.append(f"  bit inverted [CHAINS];")
    lines.append(f"  bit judged [CHAINS];")
    lines.append(f"  int compared [CHAINS];")
    lines.append(f"  int wrong [CHAINS];")
    lines.append(f"  int first_wrong [CHAINS];")
    lines.append("  logic scan_clock = 1'b0;")
    lines.append("")
    lines.append("  // scan clock of 10 ns on every clock port")
    lines.append("  always #5 scan_clock = ~scan_clock;")
    for port in inputs:
        if port in ("core_clk", "cfg_clk"):
            lines.append(f"  assign {port} = scan_clock;")
    lines.append("")
    lines.append("  initial begin")
    for chain, (length, inversions) in sorted(chains.items()):
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    inverted[{chain}] = 1'b{inversions % 2};")
        lines.append(f"    judged[{chain}] = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("  // shift mode, resets released, functional inputs quiet")
    lines.append("  initial begin")
    for port in inputs:
        if port in ("core_clk", "cfg_clk"):
            continue
        if port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            lines.append(f"    {port} = '1;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      bit [15:0] state;")
    lines.append("      state = 16'hACE1 ^ (16'(chain * 16'h9E37));")
    lines.append("      if (state == 0) state = 16'h0001;")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        if (cycle < 6) begin")
    lines.append("          driven[chain][cycle] = (6'b101100 >> cycle) & 1;")
    lines.append("        end else begin")
    lines.append("          if (state[0]) state = (state >> 1) ^ 16'hB400;")
    lines.append("          else state = state >> 1;")
    lines.append("          driven[chain][cycle] = state[0];")
    lines.append("        end")
    lines.append("      end")
    lines.append("      first_wrong[chain] = -1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // bit c enters at edge c and leaves the last flop at edge c + length - 1")
    lines.append("  int edge_count = 0;")
    lines.append("  always @(negedge scan_clock) begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (edge_count < CYCLES) scan_in[chain] <= driven[chain][edge_count];")
    lines.append("      if (judged[chain] && edge_count >= length[chain] && edge_count - length[chain] < CYCLES) begin")
    lines.append("        compared[chain]++;")
    lines.append("        if (scan_out[chain] !== (driven[chain][edge_count - length[chain]] ^ inverted[chain])) begin")
    lines.append("          wrong[chain]++;")
    lines.append("          if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("    edge_count++;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int failed;")
    lines.append("    wait (edge_count == CYCLES + 1);")
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (!judged[chain]) continue;")
    lines.append("      $display(\"SCAN-SHIFT chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s\", chain, length[chain],")
    lines.append("               inverted[chain] ? \"inverted\" : \"not inverted\", compared[chain], wrong[chain],")
    lines.append("               first_wrong[chain] >= 0 ? $sformatf(\" from edge %0d\", first_wrong[chain]) : \"\");")
    lines.append("      if (wrong[chain] != 0 || compared[chain] == 0) failed++;")
    lines.append("    end")
    lines.append("    if (failed != 0) $error(\"SCAN-SHIFT FAIL: %0d chains\", failed);")
    lines.append("    else $display(\"SCAN-SHIFT PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and write their shift bench.")
    parser.add_argument("--cells", help="write the run-time cell models to this file and stop")
    parser.add_argument("--netlist", action="append", default=[], help="the level's netlist, then its partitions'")
    parser.add_argument("--top")
    parser.add_argument("--report", action="append", default=[], help="the flow's scan_chains.rpt, for the lengths")
    parser.add_argument("--models", action="append", default=[], help="more simulation sources (cells, SRAMs)")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.cells:
        write_cells(args.cells)
        return 0
    if not (args.netlist and args.top and args.out):
        parser.error("--netlist, --top and --out are needed")

    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"scan-shift: no netlist {path}")
        read_netlist(path, modules)
    if args.top not in modules:
        raise SystemExit(f"scan-shift: no module {args.top} in {' '.join(args.netlist)}")
    module = modules[args.top]
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise SystemExit(f"scan-shift: {args.top} has no scan_in and scan_out buses")
    missing = [path for path in args.report if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"scan-shift: no chain report {' '.join(missing)}")
    reported = read_reports(args.report)

    trace = Trace(modules)
    count = module.ranges["scan_in"][0] + 1
    chains = {}
    problems = 0
    for chain in range(count):
        flops, inversions, end, problem = trace.follow(args.top, f"scan_in[{chain}]")
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        if problem is None and chain in reported and reported[chain] != flops:
            problem = f"has {flops} flops where the flow reported {reported[chain]}"
        if problem is None and flops == 0:
            problem = "holds no flop"
        if problem:
            problems += 1
            print(f"scan-shift: FAIL chain {chain} {problem}")
            if chain in reported:
                chains[chain] = (reported[chain], reported[chain])
            continue
        chains[chain] = (flops, inversions)
        print(f"scan-shift: chain {chain}: {flops} flops, {inversions} inversions")
    if not chains:
        raise SystemExit("scan-shift: no chain could be traced")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = max(length for length, _ in chains.values()) + EXTRA_BITS
    (out / "scan_shift_tb.sv").write_text(bench_text(args.top, module, chains, cycles))
    sources = args.models + args.netlist + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(sources) + "\n")
    (out / "trace.txt").write_text(f"traced {len(chains)} of {count} chains, {problems} failed\n")
    print(f"scan-shift: {count} chains, {problems} failed to trace, {cycles} shift cycles")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
