#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

# A synchronizer stage is marked by synthesis (_sync2) or named by its
# wrapper (sync_meta, rst_meta).
SYNCHRONIZER = ["*_sync2", "*meta*"]

FAULTS_SHOWN = 20
MARKER = 0xC3A50FF1
MARKER_BITS = 32


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"netlist: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb)
        self.ranges = {}         # wire or port name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...] lsb first})
        self.assigns = []        # (left bits, right bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module_body(Module(self.ident(self.take())))
            found[module.name] = module
        return found

    @staticmethod
    def ident(value):
        return value[1:] if value.startswith("\\") else value

    def module_body(self, module):
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                while True:
                    name = self.ident(self.take())
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if word != "wire":
                        module.ports.append((name, word, msb, lsb))
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = word
                name = self.ident(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bits of an expression, least significant first."""
        value = self.take()
        if value == "{":
            parts = []
            while True:
                parts.append(self.expression(module))
                if self.take() == "}":
                    break
            bits = []
            for part in reversed(parts):
                bits += part
            return bits
        if re.match(r"\d+'", value):
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in range(int(width))]
        if value.startswith("\\"):
            return ["\\" + value[1:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = 1 if high >= low else -1
            return [f"{value}[{bit}]" for bit in range(low, high + step, step)]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = 1 if msb >= lsb else -1
            return [f"{value}[{bit}]" for bit in range(lsb, msb + step, step)]
        return [value]


def read_liberty(paths):
    """Pin directions of every cell: {cell: {pin: direction}}."""
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        cells[cell] = {}
                    else:
                        pin = re.sub(r"\[\d+\]$", "", match.group(2))
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    cells[cell].setdefault(pin, match.group(1))
    return cells


class Netlist:
    """One flat module, with every bit resolved to a net through the assigns."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"netlist: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

        self.drivers = {}
        self.loads = {}
        self.cells = {}
        for name, direction, msb, lsb in module.ports:
            for bit in self.port_bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for cell, name, pins in module.instances:
            if cell not in directions:
                raise ValueError(f"netlist: no pin directions for cell {cell} ({name})")
            self.cells[name] = (cell, {})
            for pin, bits in pins.items():
                if pin not in directions[cell]:
                    raise ValueError(f"netlist: cell {cell} has no pin {pin}")
                output = directions[cell][pin] == "output"
                for position, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{position}]"
                    net = self.net(bit)
                    self.cells[name][1][key] = net
                    table = self.drivers if output else self.loads
                    table.setdefault(net, []).append((name, key))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Keep the port's own name for the joined net.
            if b.startswith("\\") or b.startswith("_"):
                a, b = b, a
            self.parent[a] = b

    def net(self, bit):
        return self.find(bit)

    def port_bits(self, name):
        for port, direction, msb, lsb in self.module.ports:
            if port == name:
                if msb is None:
                    return [name]
                step = 1 if msb >= lsb else -1
                return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]
        return []

    def driver(self, net):
        found = self.drivers.get(net, [])
        if net.startswith("const"):
            return ("const", net)
        if len(found) > 1:
            return ("conflict", f"?{len(found)} drivers")
        return found[0] if found else None

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)


# TRACING

class Tracer:
    def __init__(self, netlist, blocks, root_cells):
        self.netlist = netlist
        self.blocks = blocks            # cell type -> chains of a hardened block
        self.root_cells = root_cells    # instance patterns that end a clock trace
        self.clock_roots = {}
        self.enable_sources = {}
        self.faults = []

    def kind(self, name):
        return self.netlist.cells[name][0]

    def clock_root(self, net):
        """Root of the clock tree that drives a net, and its inversion."""
        seen = []
        inverted = 0
        root = None
        while root is None:
            if net in self.clock_roots:
                root, more = self.clock_roots[net]
                inverted ^= more
                break
            seen.append((net, inverted))
            driver = self.netlist.driver(net)
            if driver is None:
                root = "?undriven"
            elif driver[0] in ("port", "const", "conflict"):
                root = driver[1]
            elif len(seen) > 10000:
                root = "?loop"
            else:
                name = driver[0]
                cell = self.kind(name)
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.root_cells):
                    root = name.rsplit(".", 1)[0]
                elif BUFFER.match(cell):
                    net = self.netlist.pin(name, "A")
                elif INVERTER.match(cell):
                    net = self.netlist.pin(name, "A")
                    inverted ^= 1
                elif CLOCK_GATE.match(cell):
                    net = self.netlist.pin(name, "CLK")
                else:
                    root = f"?{cell}:{name}"
        final = inverted
        for net_seen, inverted_seen in seen:
            self.clock_roots[net_seen] = (root, final ^ inverted_seen)
        return root, final

    def enable_source(self, net):
        """Port that drives a net through buffers, the parity and the depth."""
        seen = []
        inverted = depth = 0
        source = None
        while source is None:
            if net in self.enable_sources:
                source, more, further = self.enable_sources[net]
                inverted ^= more
                depth += further
                break
            seen.append((net, inverted, depth))
            driver = self.netlist.driver(net)
            if driver is None:
                source = "?undriven"
            elif driver[0] in ("port", "const", "conflict"):
                source = driver[1]
            elif len(seen) > 10000:
                source = "?loop"
            else:
                cell = self.kind(driver[0])
                if BUFFER.match(cell):
                    net = self.netlist.pin(driver[0], "A")
                elif INVERTER.match(cell):
                    net = self.netlist.pin(driver[0], "A")
                    inverted ^= 1
                else:
                    source = f"?{cell}:{driver[0]}"
                depth += 1
        for net_seen, inverted_seen, depth_seen in seen:
            self.enable_sources[net_seen] = (source, inverted ^ inverted_seen, depth - depth_seen)
        return source, inverted, depth

    def next_links(self, net):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out"):
                        found.append(("out", pin, inverted))
                    continue
                cell = self.kind(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", f"{name}/{pin[8:-1]}", inverted))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.netlist.pin(name, "Y"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.netlist.pin(name, "Y"), inverted ^ 1))
        return found

    def element_output(self, kind, name):
        if kind == "flop":
            return self.netlist.pin(name, "QN"), 1
        if kind == "latch":
            return self.netlist.pin(name, "Q"), 0
        instance, bit = name.split("/")
        return self.netlist.pin(instance, f"scan_out[{bit}]"), None

    def element_root(self, kind, name):
        if kind == "block":
            instance, bit = name.split("/")
            chain = self.blocks[self.kind(instance)][int(bit)]
            if len(chain["roots"]) != 1:
                return f"?{instance} chain {bit} on {len(chain['roots'])} trees"
            return self.clock_root(self.netlist.pin(instance, chain["roots"][0]))[0]
        return self.clock_root(self.netlist.pin(name, "CLK"))[0]

    def trace(self, index):
        chain = {"index": index, "length": 0, "inverted": 0, "broken": None,
                 "roots": [], "crossings": 0, "latches": 0, "last": None,
                 "end": None, "elements": []}
        net = self.netlist.net(f"scan_in[{index}]")
        visited = set()
        previous_root = None
        latch_root = None
        while True:
            drivers = len(self.netlist.drivers.get(net, []))
            if drivers != 1:
                self.faults.append(f"chain {index} net {net} after {chain['last'] or 'scan_in'} "
                                   f"has {drivers} drivers")
            links = self.next_links(net)
            if len(links) != 1:
                names = ", ".join(link[1] for link in links) or "nothing"
                chain["broken"] = f"after {chain['last'] or 'scan_in'} the chain reaches {names}"
                return chain
            kind, name, inverted = links[0]
            chain["inverted"] ^= inverted
            if kind == "out":
                chain["end"] = name
                return chain
            if name in visited:
                chain["broken"] = f"loop at {name}"
                return chain
            visited.add(name)
            root = self.element_root(kind, name)
            if kind == "latch":
                chain["latches"] += 1
                latch_root = root
            else:
                if previous_root is not None and root != previous_root:
                    chain["crossings"] += 1
                    if latch_root != previous_root:
                        self.faults.append(f"chain {index} crosses from {previous_root} to {root} "
                                           f"at {name} without a lockup latch")
                previous_root = root
                latch_root = None
                if root not in chain["roots"]:
                    chain["roots"].append(root)
            net, flips = self.element_output(kind, name)
            if kind == "block":
                instance, bit = name.split("/")
                block_chain = self.blocks[self.kind(instance)][int(bit)]
                chain["length"] += block_chain["length"]
                chain["inverted"] ^= block_chain["inverted"]
                if block_chain["broken"]:
                    chain["broken"] = f"{instance} chain {bit}: {block_chain['broken']}"
                    return chain
            else:
                chain["inverted"] ^= flips
                if kind == "flop":
                    chain["length"] += 1
            chain["last"] = name
            chain["elements"].append(name)


def trace_command(arguments):
    directions = read_liberty(arguments.liberty)
    blocks = {}
    block_faults = {}
    for entry in arguments.block:
        cell, path = entry.split("=", 1)
        with open(path) as stream:
            block = json.load(stream)
        blocks[cell] = {chain["index"]: chain for chain in block["chains"]}
        block_faults[cell] = (path, block["faults"])
        directions[cell] = {name: direction for name, direction, width in block["ports"]}

    with open(arguments.netlist) as stream:
        modules = Parser(stream.read()).modules()
    if arguments.top not in modules:
        sys.exit(f"scan_shift: no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    netlist = Netlist(module, directions)
    tracer = Tracer(netlist, blocks, arguments.root_cell)
    for cell, (path, faults) in block_faults.items():
        if faults:
            tracer.faults.append(f"{cell} has {len(faults)} faults of its own, listed in {path}")

    # CHAINS
    chains = [tracer.trace(index) for index in range(len(netlist.port_bits("scan_in")))]
    if not chains:
        tracer.faults.append("the netlist has no scan_in port")
    for chain in chains:
        if chain["broken"]:
            tracer.faults.append(f"chain {chain['index']} is broken: {chain['broken']}")
        elif chain["end"] != f"scan_out[{chain['index']}]":
            tracer.faults.append(f"chain {chain['index']} ends at {chain['end']}")
        if chain["last"] and any(fnmatch.fnmatchcase(chain["last"], pattern) for pattern in SYNCHRONIZER):
            tracer.faults.append(f"chain {chain['index']} ends on synchronizer stage {chain['last']}")
        for name in chain["elements"][:-1]:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in SYNCHRONIZER):
                tracer.faults.append(f"chain {chain['index']} passes through synchronizer stage {name}")

    # EVERY SCAN FLOP ON ONE CHAIN
    on_chains = {name for chain in chains for name in chain["elements"]}
    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)]
    orphans = sorted(set(scan_flops) - on_chains)
    if orphans:
        tracer.faults.append(f"{len(orphans)} scan flops are on no chain, for example {orphans[0]}")

    # SCAN ENABLE AND CLOCKS
    enable_depth = 0
    for name, (cell, pins) in netlist.cells.items():
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell in blocks:
            source, inverted, depth = tracer.enable_source(pins.get("SE", pins.get("scan_en")))
            enable_depth = max(enable_depth, depth)
            if source != "scan_en" or inverted:
                tracer.faults.append(f"{name} takes its scan enable from {source}"
                                     f"{' inverted' if inverted else ''}")
        if SCAN_FLOP.match(cell):
            root, inverted = tracer.clock_root(pins["CLK"])
            if root.startswith("?") or inverted:
                tracer.faults.append(f"scan flop {name} is clocked from {root}{' inverted' if inverted else ''}")
    for name, (cell, pins) in netlist.cells.items():
        if (PLAIN_FLOP.match(cell) and not any(fnmatch.fnmatchcase(name, pattern) for pattern in SYNCHRONIZER)
                and "QN" in pins and "RESETN" not in pins):
            tracer.faults.append(f"plain flop {name} is neither a scan flop nor a synchronizer stage")

    result = {
        "top": arguments.top,
        "ports": [[name, direction, 1 if msb is None else abs(msb - lsb) + 1]
                  for name, direction, msb, lsb in module.ports],
        "chains": [{key: value for key, value in chain.items() if key != "elements"} for chain in chains],
        "scan_flops": len(scan_flops),
        "enable_depth": enable_depth,
        "faults": tracer.faults,
    }
    with open(arguments.out, "w") as stream:
        json.dump(result, stream, indent=1)

    print(f"{arguments.top}: {len(scan_flops)} scan flops of its own, {len(chains)} chains, "
          f"scan enable through at most {enable_depth} buffers")
    print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'tree':<36} {'crossings':>9} {'latches':>7}  last element")
    for chain in chains:
        tree = "/".join(chain["roots"]) or "-"
        print(f"{chain['index']:>5} {chain['length']:>7} {chain['inverted']:>8} {tree:<36} "
              f"{chain['crossings']:>9} {chain['latches']:>7}  {chain['last']}")
    for fault in tracer.faults[:FAULTS_SHOWN]:
        print(f"FAULT {arguments.top}: {fault}")
    if len(tracer.faults) > FAULTS_SHOWN:
        print(f"FAULT {arguments.top}: {len(tracer.faults) - FAULTS_SHOWN} more in {arguments.out}")


# TESTBENCH

def bench_command(arguments):
    with open(arguments.chains) as stream:
        design = json.load(stream)
    chains = design["chains"]
    count = len(chains)
    lengths = [max(chain["length"], 1) for chain in chains]
    cycles = 2 * max(lengths) + MARKER_BITS + 16
    clocks = set(arguments.clock)

    connections = []
    functional = []
    for name, direction, width in design["ports"]:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in clocks:
            value = "tclk"
        elif name in ("scan_in", "scan_en"):
            value = name
        elif name == "test_mode" or fnmatch.fnmatchcase(name, "*rst*_n"):
            value = f"{width}'b" + "1" * width
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.held):
            value = f"{width}'b0"
        else:
            value = name
            functional.append((name, width))
        connections.append(f"    .{name}({value})")

    declarations = [f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for name, width in functional]
    drives = []
    for name, width in functional:
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        drives.append(f"    {name} = {width}'({{{words}}});")
    random_bits = sum(width for _, width in functional)

    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};",
        f"  localparam logic [{MARKER_BITS - 1}:0] MARKER = {MARKER_BITS}'h{MARKER:08X};",
        "",
        "  logic tclk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        *declarations,
        "  int enable_drop = -1;",
        "  wire [CHAINS-1:0] scan_out;",
        "  bit sent [CHAINS][CYCLES];",
        "  bit seen [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "  logic [$bits(MARKER)-1:0] window;",
        "  int marker_cycle;",
        "  int marker_inverted;",
        "",
        f"  {design['top']} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // STIMULUS",
        "  // Each chain loads a pseudo-random pattern of its own length, then the",
        "  // marker, then more of the pattern while it unloads.",
        "  function automatic bit next_bit(int chain, int cycle);",
        "    if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + $bits(MARKER))",
        "      return MARKER[$bits(MARKER) - 1 - (cycle - LENGTH[chain])];",
        "    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};",
        "    return state[chain][0];",
        "  endfunction",
        "",
        "  // FUNCTIONAL INPUTS",
        "  // Fresh random values before every shift edge. No flop may load them",
        "  // while scan_en is high, so the chains must still unload what they",
        "  // loaded.",
        "  task automatic drive_functional_inputs();",
        *drives,
        "  endtask",
        "",
        "  initial begin",
        "    // +scan_en_drop takes scan_en low for one edge halfway through, which",
        "    // the compare must catch.",
        "    if ($test$plusargs(\"scan_en_drop\"))",
        "      enable_drop = CYCLES / 2;",
        f"    $display(\"SCAN random inputs {len(functional)} ports {random_bits} bits\");",
        "    if (enable_drop >= 0)",
        "      $display(\"SCAN scan_en low at cycle %0d\", enable_drop);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "    #20;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain];",
        "        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin",
        "          if (errors[chain] == 0)",
        "            first_error[chain] = cycle;",
        "          errors[chain]++;",
        "        end",
        "        sent[chain][cycle] = next_bit(chain, cycle);",
        "        scan_in[chain] = sent[chain][cycle];",
        "      end",
        "      drive_functional_inputs();",
        "      scan_en = (cycle != enable_drop);",
        "      #5 tclk = 1'b1;",
        "      #5 tclk = 1'b0;",
        "    end",
        "",
        "    // REPORT",
        "    // The delay and polarity at which the marker comes out are measured",
        "    // from the stream alone, without the traced length.",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      marker_cycle = -1;",
        "      marker_inverted = -1;",
        "      for (int cycle = 0; cycle + $bits(MARKER) <= CYCLES && marker_cycle < 0; cycle++) begin",
        "        for (int bit_index = 0; bit_index < $bits(MARKER); bit_index++)",
        "          window[$bits(MARKER) - 1 - bit_index] = seen[chain][cycle + bit_index];",
        "        if (window == MARKER || window == ~MARKER) begin",
        "          marker_cycle = cycle;",
        "          marker_inverted = (window == MARKER) ? 0 : 1;",
        "        end",
        "      end",
        "      $display(\"SCAN chain %0d compared %0d errors %0d first_error %0d marker_cycle %0d marker_inverted %0d\",",
        "               chain, CYCLES - LENGTH[chain], errors[chain], first_error[chain], marker_cycle, marker_inverted);",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    # Rewrite the testbench only when it changes, so that the simulator is
    # not built again for nothing.
    text = "\n".join(lines) + "\n"
    try:
        with open(arguments.out) as stream:
            if stream.read() == text:
                return
    except OSError:
        pass
    with open(arguments.out, "w") as stream:
        stream.write(text)


# VERDICT

def check_command(arguments):
    with open(arguments.chains) as stream:
        design = json.load(stream)
    try:
        with open(arguments.log) as stream:
            log = stream.read()
    except OSError as error:
        print(f"FAIL {design['top']}: no simulation log ({error})")
        return 1
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) compared (\d+) errors (\d+) first_error (-?\d+) "
                             r"marker_cycle (-?\d+) marker_inverted (-?\d+)$", log, re.MULTILINE):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    finished = re.search(r"^SCAN DONE$", log, re.MULTILINE) is not None

    failed = 0
    print(f"{design['top']}: {design['scan_flops']} scan flops of its own, "
          f"scan enable through at most {design['enable_depth']} buffers")
    driven = re.search(r"^SCAN random inputs (\d+) ports (\d+) bits$", log, re.MULTILINE)
    if driven:
        print(f"{design['top']}: {driven.group(1)} functional inputs ({driven.group(2)} bits) "
              f"took random values before every shift edge")
    dropped = re.search(r"^SCAN scan_en low at cycle (\d+)$", log, re.MULTILINE)
    if dropped:
        print(f"{design['top']}: scan_en was low at cycle {dropped.group(1)}")
    print(f"{'chain':>5} {'tree':<36} {'length':>7} {'inverted':>8} {'latches':>7} "
          f"{'measured':>8} {'compared':>8} {'errors':>6}  verdict")
    for chain in design["chains"]:
        index = chain["index"]
        length = chain["length"]
        reasons = []
        if chain["broken"]:
            reasons.append("broken in the netlist")
        measured = compared = errors = "-"
        if index not in results:
            reasons.append("no simulation result")
        else:
            compared, errors, first_error, marker_cycle, marker_inverted = results[index]
            # The marker enters the chain right after the loaded pattern.
            if marker_cycle < 0:
                reasons.append("marker never came out")
            else:
                measured = marker_cycle - max(length, 1)
                if measured != length or marker_inverted != chain["inverted"]:
                    reasons.append(f"marker came out after {measured} cycles"
                                   f"{' inverted' if marker_inverted else ''}")
            if errors:
                reasons.append(f"{errors} bits wrong from cycle {first_error}")
            if compared < length + MARKER_BITS:
                reasons.append("too few bits compared")
        verdict = "PASS" if not reasons else "FAIL (" + "; ".join(reasons) + ")"
        failed += bool(reasons)
        tree = "/".join(chain["roots"]) or "-"
        print(f"{index:>5} {tree:<36} {length:>7} {chain['inverted']:>8} {chain['latches']:>7} "
              f"{measured:>8} {compared:>8} {errors:>6}  {verdict}")
    for fault in design["faults"][:FAULTS_SHOWN]:
        print(f"FAIL {design['top']}: {fault}")
    if len(design["faults"]) > FAULTS_SHOWN:
        print(f"FAIL {design['top']}: {len(design['faults']) - FAULTS_SHOWN} more faults in {arguments.chains}")
    if not finished:
        print(f"FAIL {design['top']}: the simulation did not finish")
    if failed or design["faults"] or not finished or not design["chains"]:
        print(f"SCAN SHIFT FAIL {design['top']}")
        return 1
    print(f"SCAN SHIFT PASS {design['top']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--block", action="append", default=[], help="CELL=chains.json of a hardened block")
    trace.add_argument("--root-cell", action="append", default=[], help="instance pattern at a clock tree root")
    trace.add_argument("--out", required=True)

    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--clock", action="append", default=[], help="clock port driven by the scan clock")
    bench.add_argument("--held", action="append", default=[], help="input pattern held at 0, such as a stopped clock")
    bench.add_argument("--out", required=True)

    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--log", required=True)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
        return 0
    if arguments.command == "bench":
        bench_command(arguments)
        return 0
    return check_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
