#!/usr/bin/env python3
"""Scan chains of a placed or routed netlist: trace, shift testbench and verdict."""

import argparse
import json
import pathlib
import re
import sys

CHAINS = 8
SCAN_CLOCK_NS = 10.0
PARTITIONS = ("aiu_chan", "aiu_port")

# Pattern segments, in shifts, after the longest chain is known. The random part is longer than
# the longest chain, and the constant parts are long enough to fill it.
RANDOM_EXTRA = 16
TAIL_RANDOM = 32

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICG")


# netlist reading

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_REF = re.compile(rf"\s*({IDENT})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")
CONSTANT = re.compile(r"\s*(\d*)'[bBhHdD][0-9a-fA-FxXzZ_]+\s*$")
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)$", re.S)
PIN = re.compile(rf"\.({IDENT})\s*\(")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.read(pathlib.Path(path).read_text())

    def read(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        modules = [part for part in re.split(r"\bendmodule\b", text) if part.strip()]
        if len(modules) != 1:
            raise SystemExit(f"{self.path}: expected one flat module, found {len(modules)}")
        for statement in modules[0].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                self.name = statement.split()[1].split("(")[0]
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.assigns[target] = source
            else:
                self.instance(statement)

    def declare(self, statement):
        match = DECLARATION.match(statement)
        if not match:
            raise SystemExit(f"{self.path}: unread declaration: {statement[:80]}")
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is not None:
                self.ranges[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.ports[name] = (kind, (int(msb), int(lsb)) if msb is not None else None)

    def instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"{self.path}: unread statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        starts = [(found.group(1), found.end()) for found in PIN.finditer(body)]
        for index, (pin, start) in enumerate(starts):
            end = body.rfind(")", start, starts[index + 1][1] if index + 1 < len(starts) else len(body))
            pins[pin] = self.bits(body[start:end])
        self.instances[name] = (cell, pins)

    def bits(self, expression):
        """Nets of an expression, most significant first; None for a constant bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            return [None] * int(constant.group(1) or 32)
        match = NET_REF.match(expression)
        if not match:
            raise SystemExit(f"{self.path}: unread net expression: {expression[:80]}")
        name, high, low = match.groups()
        if high is not None:
            high = int(high)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bit(self, name, bit):
        kind, width = self.ports.get(name, (None, None))
        if kind is None:
            return None
        return f"{name}[{bit}]" if width is not None else name


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def cell_outputs(model_files):
    """Output pin names of every module in the given Verilog files."""
    outputs = {}
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S):
            module, body = match.groups()
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|,\s*(?:input|output)\b)", body):
                words = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declaration.group(1))
                names.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[module] = names
    return outputs


def driver_map(netlist, outputs):
    drivers = {}
    unknown = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin in outputs[cell]:
            for net in pins.get(pin, []):
                if net is not None:
                    drivers[net] = (name, pin)
    return drivers, unknown


# chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.lockups = 0
        self.partitions = []
        self.error = None


def trace(netlist, drivers, index, blocks):
    """Follows scan_out[index] back to scan_in[index] and returns the chain in shift order."""
    chain = Chain(index)
    net = netlist.port_bit("scan_out", index)
    if net is None:
        chain.error = "no scan_out port"
        return chain
    seen = set()
    path = []
    inputs = {netlist.port_bit("scan_in", bit): bit for bit in range(CHAINS)}
    while True:
        if net in netlist.assigns:
            net = netlist.assigns[net]
            if net is None:
                chain.error = "reaches a constant"
                break
            continue
        if net in inputs:
            if inputs[net] != index:
                chain.error = f"reaches scan_in[{inputs[net]}]"
            break
        if netlist.ports.get(net.split("[")[0], ("",))[0] == "input":
            chain.error = f"reaches input {net}"
            break
        if net not in drivers:
            chain.error = f"net {net} has no driver"
            break
        name, pin = drivers[net]
        if name in seen:
            chain.error = f"loops at {name}"
            break
        seen.add(name)
        cell, pins = netlist.instances[name]
        if cell in blocks:
            bit = pin_bit(pins, pin, net)
            if pin != "scan_out" or bit != index:
                chain.error = f"enters {name} at {pin}[{bit}]"
                break
            if blocks[cell][bit] is None:
                chain.error = f"runs through {name}, whose chain {bit} is broken"
                break
            path.append(("partition", name, blocks[cell][bit]))
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - index]
        elif SCAN_FLOP.match(cell):
            if pin != "QN":
                chain.error = f"{name} drives it from {pin}"
                break
            path.append(("flop", name, cell))
            net = single(pins, "SI")
        elif LATCH.match(cell):
            path.append(("latch", name, cell))
            net = single(pins, "D")
        elif BUFFER.match(cell):
            path.append(("buffer", name, cell))
            net = single(pins, "A")
        elif INVERTER.match(cell):
            path.append(("inverter", name, cell))
            net = single(pins, "A")
        else:
            chain.error = f"{name} ({cell}) drives it"
            break
        if net is None:
            chain.error = f"{name} has a constant input"
            break
    path.reverse()
    chain.elements = path
    for kind, name, detail in path:
        if kind == "flop":
            chain.length += 1
            chain.inversions += 1
        elif kind == "inverter":
            chain.inversions += 1
        elif kind == "latch":
            chain.lockups += 1
        elif kind == "partition":
            chain.length += detail["length"]
            chain.inversions += detail["inversions"]
            chain.lockups += detail["lockups"]
            chain.partitions.append(name)
    return chain


def pin_bit(pins, pin, net):
    nets = pins[pin]
    return len(nets) - 1 - nets.index(net)


def single(pins, pin):
    nets = pins.get(pin, [None])
    return nets[0] if nets else None


def clock_root(netlist, drivers, name, cache):
    """The cell or port at which a flop's clock stops passing through buffers and gates."""
    net = single(netlist.instances[name][1], "CLK")
    walked = []
    root = None
    while root is None:
        if net in cache:
            root = cache[net]
            break
        walked.append(net)
        if net is None:
            root = "constant"
        elif net in netlist.assigns:
            net = netlist.assigns[net]
        elif net not in drivers:
            root = net
        else:
            driver, _ = drivers[net]
            cell = netlist.instances[driver][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = single(netlist.instances[driver][1], "A")
            elif CLOCK_GATE.match(cell):
                net = single(netlist.instances[driver][1], "CLK")
            else:
                root = driver
    for net in walked:
        cache[net] = root
    return root


def lockup_findings(netlist, drivers, chain, level):
    """Places where the chain changes clock tree with no lockup latch in between."""
    findings = []
    cache = {}
    previous = None
    latched = False
    for kind, name, _ in chain.elements:
        if kind == "latch":
            latched = True
        elif kind == "flop":
            root = clock_root(netlist, drivers, name, cache)
            if previous and previous[1] != root and not latched:
                findings.append(f"{previous[0]} ({previous[1]}) to {name} ({root}) without a lockup latch")
            previous = (name, root)
            latched = False
        elif kind == "partition":
            if previous and not latched:
                findings.append(f"{previous[0]} ({previous[1]}) to {name} without a lockup latch")
            previous = None
            latched = False
    if level in PARTITIONS:
        last = [kind for kind, _, _ in chain.elements if kind not in ("buffer", "inverter")]
        if not last or last[-1] != "latch":
            findings.append("no lockup latch at scan_out")
    return findings


def order_findings(chain):
    """At the top, own registers come first, then channel partitions 0 to 3 and port partitions 0 to 3."""
    findings = []
    kinds = [(kind, name) for kind, name, _ in chain.elements if kind in ("flop", "partition")]
    first_partition = next((position for position, (kind, _) in enumerate(kinds) if kind == "partition"),
                           len(kinds))
    if any(kind == "flop" for kind, _ in kinds[first_partition:]):
        findings.append("top registers after a partition")
    expected = [f"u_chan{number}" for number in range(4)] + [f"u_port{number}" for number in range(4)]
    if chain.partitions != expected:
        findings.append(f"partitions in the order {', '.join(chain.partitions) or 'none'}")
    return findings


def analyse(netlist, outputs, level, blocks, unchained=None):
    drivers, unknown = driver_map(netlist, outputs)
    chains = [trace(netlist, drivers, index, blocks) for index in range(CHAINS)]
    findings = []
    for chain in chains:
        if chain.error:
            findings.append(f"chain {chain.index}: broken, {chain.error}")
            continue
        for finding in lockup_findings(netlist, drivers, chain, level):
            findings.append(f"chain {chain.index}: {finding}")
        if level not in PARTITIONS:
            for finding in order_findings(chain):
                findings.append(f"chain {chain.index}: {finding}")

    # every flop on exactly one chain
    owner = {}
    for chain in chains:
        for kind, name, _ in chain.elements:
            if kind == "flop":
                if name in owner:
                    findings.append(f"{name} is on chains {owner[name]} and {chain.index}")
                owner[name] = chain.index
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in owner]
    allowed = [name for name in missing if unchained and re.search(unchained, name)]
    missing = [name for name in missing if name not in allowed]
    notes = []
    if allowed:
        notes.append(f"{len(allowed)} scan flops allowed off the chains, such as {allowed[0]}")
    if missing:
        findings.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, such as {missing[0]}")
    if plain_flops:
        findings.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    missing_models = sorted(cell for cell in unknown if cell not in blocks)
    if missing_models:
        findings.append(f"no model for {', '.join(missing_models[:5])}")
    return chains, findings, notes, len(scan_flops)


def summary(chain):
    return {"length": chain.length, "inversions": chain.inversions, "lockups": chain.lockups}


def print_table(level, chains, flops, notes):
    print(f"{level}: {flops} scan flops")
    for note in notes:
        print(f"{level}: {note}")
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'polarity':>8}  {'lockups':>7}  partitions / break")
    for chain in chains:
        if chain.error:
            print(f"{chain.index:>5}  {'-':>6}  {'-':>10}  {'-':>8}  {'-':>7}  {chain.error}")
        else:
            polarity = "inverted" if chain.inversions % 2 else "true"
            print(f"{chain.index:>5}  {chain.length:>6}  {chain.inversions:>10}  {polarity:>8}  "
                  f"{chain.lockups:>7}  {' '.join(chain.partitions)}")


# testbench

def testbench(netlist, chains, cycles, segments):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    connections = []
    for name, (kind, width) in sorted(netlist.ports.items()):
        if name in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif kind == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    random_end, zeros_end, ones_end = segments
    half = SCAN_CLOCK_NS / 2
    return f"""// Generated by scripts/scan_shift.py for {netlist.name} ({netlist.path}).
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed = 0;

  {netlist.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // random, then all zeros, all ones and random again
  function automatic bit pattern(int shift, ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    if (shift >= {random_end} && shift < {zeros_end})
      return 1'b0;
    if (shift >= {zeros_end} && shift < {ones_end})
      return 1'b1;
    return state[0];
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);

    for (int shift = 0; shift < CYCLES; shift++) begin
      #{half / 2};
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = pattern(shift, state[chain]);
        scan_in[chain] = sent[chain][shift];
      end
      #{half / 2};

      // The bit shifted in LENGTH edges ago stands at scan_out before the next edge.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at shift %0d, scan_out %b, expected %b",
                       chain, shift, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end

      scan_clk = 1'b1;
      #{half};
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed++;
    end
    $display("scan shift done, %0d shifts", CYCLES);
    if (failed != 0)
      $error("%0d chains failed", failed);
    $finish;
  end
endmodule
"""


# commands

def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = [args.cells] + args.macro_models
    outputs = cell_outputs(models)

    blocks = {}
    findings = []
    sources = [args.cells] + args.macro_models
    for path in args.partition or []:
        partition = Netlist(path)
        outputs[partition.name] = {name for name, (kind, _) in partition.ports.items() if kind == "output"}
        partition_chains, partition_findings, notes, flops = analyse(partition, outputs, partition.name, {},
                                                                     args.unchained)
        print_table(partition.name, partition_chains, flops, notes)
        findings += [f"{partition.name} {finding}" for finding in partition_findings]
        blocks[partition.name] = [None if chain.error else summary(chain) for chain in partition_chains]
        sources.append(path)
        print()

    netlist = Netlist(args.netlist)
    level = netlist.name if netlist.name in PARTITIONS else "top"
    chains, level_findings, notes, flops = analyse(netlist, outputs, level, blocks, args.unchained)
    print_table(netlist.name, chains, flops, notes)
    findings += [f"{netlist.name} {finding}" for finding in level_findings]
    sources.append(args.netlist)

    record = {
        "top": netlist.name,
        "chains": [dict(summary(chain), error=chain.error) for chain in chains],
        "findings": findings,
    }
    broken = any(chain.error for chain in chains)
    for stale in ("scan_shift_tb.sv", "files.f", "sim.log"):
        (out / stale).unlink(missing_ok=True)
    if not broken:
        longest = max(chain.length for chain in chains)
        random_end = longest + RANDOM_EXTRA
        zeros_end = random_end + longest + 1
        ones_end = zeros_end + longest + 1
        cycles = ones_end + TAIL_RANDOM + longest
        (out / "scan_shift_tb.sv").write_text(testbench(netlist, chains, cycles, (random_end, zeros_end, ones_end)))
        sources.append(out / "scan_shift_tb.sv")
        (out / "files.f").write_text("".join(f"{pathlib.Path(source).absolute()}\n" for source in sources))
        record["cycles"] = cycles
    (out / "chains.json").write_text(json.dumps(record, indent=1))

    print()
    for finding in findings:
        print(f"FAIL  {finding}")
    if findings:
        print(f"SCAN TRACE FAIL ({len(findings)} findings)")
        return 1
    print("SCAN TRACE PASS")
    return 0


def check(args):
    out = pathlib.Path(args.out)
    record = json.loads((out / "chains.json").read_text())
    log = pathlib.Path(args.log).read_text() if pathlib.Path(args.log).exists() else ""
    failures = []
    results = {}
    for match in re.finditer(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches$", log, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for line in re.findall(r"^chain \d+: first mismatch.*$", log, re.M):
        print(line)
    print(f"{'chain':>5}  {'length':>6}  {'compared':>8}  {'mismatches':>10}")
    for index, chain in enumerate(record["chains"]):
        if index not in results:
            failures.append(f"chain {index}: no result in the simulation log")
            continue
        length, compared, mismatches = results[index]
        print(f"{index:>5}  {length:>6}  {compared:>8}  {mismatches:>10}")
        if length != chain["length"]:
            failures.append(f"chain {index}: simulated length {length}, traced {chain['length']}")
        if compared != record["cycles"] - chain["length"]:
            failures.append(f"chain {index}: {compared} bits compared")
        if mismatches:
            failures.append(f"chain {index}: {mismatches} mismatches")
    if not re.search(r"^scan shift done", log, re.M):
        failures.append("the simulation did not finish")
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL ({record['top']})")
        return 1
    print(f"SCAN SHIFT PASS ({record['top']}, {record['cycles']} shifts, "
          f"chains of {min(chain['length'] for chain in record['chains'])} to "
          f"{max(chain['length'] for chain in record['chains'])})")
    return 0


def break_chain(args):
    """A copy of the netlist with one flop of a chain cut off (si) or held out of shift (se)."""
    netlist = Netlist(args.netlist)
    outputs = cell_outputs([args.cells] + args.macro_models)
    drivers, _ = driver_map(netlist, outputs)
    chain = trace(netlist, drivers, args.chain, {})
    flops = [name for kind, name, _ in chain.elements if kind == "flop"]
    if chain.error or not flops:
        print(f"FAIL  chain {args.chain} is not whole, so there is nothing to break")
        return 1
    victim = flops[len(flops) // 2]
    cell, pins = netlist.instances[victim]
    pin, net = ("SI", single(pins, "QN")) if args.mode == "si" else ("SE", "1'b0")

    text = pathlib.Path(args.netlist).read_text()
    statement = re.compile(rf"(\s{re.escape(cell)}\s+{re.escape(victim)}\s*\((?:[^;]*?))\.{pin}\([^)]*\)", re.S)
    text, count = statement.subn(lambda match: f"{match.group(1)}.{pin}({net})", text, count=1)
    if count != 1:
        print(f"FAIL  could not find {victim} in {args.netlist}")
        return 1
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)
    print(f"chain {args.chain}: {victim} ({cell}) {pin} now {net}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("--netlist", required=True)
    step.add_argument("--partition", action="append", help="a partition's netlist, for the top; once for each kind")
    step.add_argument("--cells", required=True, help="cell models")
    step.add_argument("--macro-models", nargs="*", default=[])
    step.add_argument("--unchained", help="pattern of flop names allowed off the chains")
    step.add_argument("--out", required=True)
    step = commands.add_parser("break", help="write a copy with one chain broken")
    step.add_argument("--netlist", required=True)
    step.add_argument("--cells", required=True)
    step.add_argument("--macro-models", nargs="*", default=[])
    step.add_argument("--chain", type=int, default=3)
    step.add_argument("--mode", choices=("si", "se"), required=True)
    step.add_argument("--output", required=True)
    step = commands.add_parser("check", help="read the simulation log")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    sys.exit({"prepare": prepare, "break": break_chain, "check": check}[args.command](args))


if __name__ == "__main__":
    main()
