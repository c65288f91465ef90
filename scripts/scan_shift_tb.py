#!/usr/bin/env python3
"""Scan shift testbench generator"""

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#~])
    """,
    re.VERBOSE | re.DOTALL,
)

SKIPPED = {"space", "line_comment", "block_comment", "attribute", "directive"}
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor", "reg", "logic")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in SKIPPED:
            value = match.group(kind)
            if kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.index = None

    def bits_of(self, signal):
        bounds = self.ranges.get(signal)
        if bounds is None:
            return [signal]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{bit}]" for bit in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def next(self):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{text}'")

    def identifier(self):
        kind, text = self.next()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}: expected a name, found '{text}'")
        return text

    def skip_to(self, value):
        while self.next()[1] != value:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            text = self.next()[1]
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.expect("[")
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, text = self.next()
            if text in ("module", "macromodule"):
                found.append(self.module())
            elif text == "primitive":
                self.skip_to("endprimitive")
        return found

    def module(self):
        module = Module(self.identifier(), self.source)
        if self.peek()[1] == "#":
            self.next()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.header(module)
        self.expect(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.next()
                return module
            if text in DIRECTIONS:
                self.next()
                self.declaration(module, text)
            elif text in NET_KINDS:
                self.next()
                self.declaration(module, None)
            elif text == "assign":
                self.next()
                self.assignment(module)
            elif text == "specify":
                self.skip_to("endspecify")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: module {module.name}: cannot read '{text}'")

    def header(self, module):
        self.expect("(")
        direction = None
        while True:
            kind, text = self.next()
            if text == ")":
                return
            if text == ",":
                continue
            if text in DIRECTIONS:
                direction = text
                continue
            if text in NET_KINDS or text == "signed":
                continue
            if text == "[":
                self.position -= 1
                bounds = self.range_()
                name = self.identifier()
                module.ranges[name] = bounds
            elif kind in ("name", "escaped"):
                name = text
            else:
                raise NetlistError(f"{self.source}: module {module.name}: cannot read port '{text}'")
            module.ports.append(name)
            if direction:
                module.direction[name] = direction

    def declaration(self, module, direction):
        bounds = None
        while True:
            kind, text = self.peek()
            if text in NET_KINDS or text == "signed":
                self.next()
            elif text == "[":
                bounds = self.range_()
            else:
                break
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction:
                module.direction[name] = direction
            if self.peek()[1] == "=":
                self.skip_to(";")
                return
            text = self.next()[1]
            if text == ";":
                return
            if text != ",":
                raise NetlistError(f"{self.source}: module {module.name}: cannot read declaration at '{text}'")

    def expression(self):
        """Return the tokens of one expression, up to a ',' or ')' outside brackets."""
        depth = 0
        tokens = []
        while True:
            kind, text = self.peek()
            if depth == 0 and text in (",", ")", ";"):
                return tokens
            self.next()
            if text in ("(", "{", "["):
                depth += 1
            elif text in (")", "}", "]"):
                depth -= 1
            tokens.append((kind, text))

    def assignment(self, module):
        while True:
            left = []
            while self.peek()[1] != "=":
                left.append(self.next())
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right))
            text = self.next()[1]
            if text == ";":
                return
            if text != ",":
                raise NetlistError(f"{self.source}: module {module.name}: cannot read assign at '{text}'")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.next()
            self.skip_balanced("(", ")")
        name = self.identifier()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.source}: instance array {name} is not supported")
        self.expect("(")
        named = {}
        positional = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.next()
                pin = self.identifier()
                self.expect("(")
                named[pin] = self.expression()
                self.expect(")")
            else:
                positional.append(self.expression())
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, named, positional))


def number_bits(text):
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit != "z" else "z") * per_digit
            else:
                value += format(int(digit, 16), f"0{per_digit}b")
    width = int(width_text) if width_text else 32
    value = value[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in value]


def expression_bits(module, tokens):
    """Expand a connection or assign expression into bit names, MSB first."""
    position = 0

    def primary():
        nonlocal position
        kind, text = tokens[position]
        position += 1
        if text == "{":
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = int(tokens[position][1])
                position += 2
                inner = concatenation()
                position += 1
                return inner * count
            bits = concatenation()
            position += 1
            return bits
        if kind == "number":
            return number_bits(text)
        if kind in ("name", "escaped"):
            if position < len(tokens) and tokens[position][1] == "[":
                first = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    last = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if first >= last else 1
                    return [f"{text}[{bit}]" for bit in range(first, last + step, step)]
                position += 3
                return [f"{text}[{first}]"]
            return module.bits_of(text)
        raise NetlistError(f"{module.source}: module {module.name}: cannot expand '{text}'")

    def concatenation():
        nonlocal position
        bits = primary()
        while position < len(tokens) and tokens[position][1] == ",":
            position += 1
            bits += primary()
        return bits

    if not tokens:
        return []
    bits = concatenation()
    if position != len(tokens):
        raise NetlistError(f"{module.source}: module {module.name}: cannot expand "
                           + " ".join(text for _, text in tokens))
    return bits


class Cell:
    def __init__(self, name, ports, direction, body, source):
        self.name = name
        self.ports = ports
        self.direction = direction
        self.source = source
        inputs = [port for port in ports if direction.get(port) == "input"]
        outputs = [port for port in ports if direction.get(port) == "output"]
        self.scan_output = None
        self.kind = None
        self.sequential = "CLK" in inputs and ("Q" in outputs or "QN" in outputs)
        # ASAP7's scan flops have only QN, so a chain inverts at every flop.
        if "SI" in inputs and "SE" in inputs:
            for output, inverting in (("QN", True), ("Q", False)):
                if output in outputs:
                    self.kind = "scan"
                    self.scan_output = output
                    self.inverting = inverting
        elif len(inputs) == 1 and len(outputs) == 1:
            gate = re.search(r"\b(buf|not)\s*\(", body)
            if gate:
                self.kind = "buffer"
                self.buffer_input = inputs[0]
                self.buffer_output = outputs[0]
                self.inverting = gate.group(1) == "not"


def read_cells(paths):
    cells = {}
    header = re.compile(r"\bmodule\s+(\\?\S+?)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", re.DOTALL)
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*);")
    ansi_port = re.compile(r"\b(input|output|inout)\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.DOTALL)
        for match in header.finditer(text):
            name, port_text, body = match.group(1), match.group(2) or "", match.group(3)
            direction = {}
            ports = []
            if re.search(r"\b(input|output|inout)\b", port_text):
                for found in ansi_port.finditer(port_text):
                    ports.append(found.group(2))
                    direction[found.group(2)] = found.group(1)
            else:
                ports = [port.strip() for port in port_text.split(",") if port.strip()]
                for found in declaration.finditer(body):
                    for port in found.group(2).split(","):
                        port = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", "", port).strip()
                        if port:
                            direction[port] = found.group(1)
            if name not in cells:
                cells[name] = Cell(name, ports, direction, body, path)
    return cells


def vt_twin(cell_name, cells):
    """The modelled threshold-voltage twin of a cell that has no model of its own."""
    if not VT_SUFFIX.search(cell_name):
        return None
    twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell_name)
    return twin if twin in cells else None


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.missing = set()
        self.twins = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        twin = vt_twin(name, self.cells)
        if twin:
            self.twins[name] = twin
            return self.cells[twin]
        self.missing.add(name)
        return None

    def pin_order(self, cell_name):
        if cell_name in self.modules:
            return self.modules[cell_name].ports
        cell = self.cell(cell_name)
        return cell.ports if cell else []

    def connections(self, module, instance):
        """Pin name to parent bit list for one instance."""
        cell_name, name, named, positional = instance
        pins = {pin: expression_bits(module, tokens) for pin, tokens in named.items()}
        if positional:
            order = self.pin_order(cell_name)
            if len(positional) > len(order):
                raise NetlistError(f"{module.name}: instance {name} has more connections than {cell_name} has pins")
            for pin, tokens in zip(order, positional):
                pins[pin] = expression_bits(module, tokens)
        return pins

    def build_index(self, module):
        """For every bit of a module, the instance pins and assigns on it."""
        index = {}
        resolved = []
        for position, instance in enumerate(module.instances):
            cell_name, name = instance[0], instance[1]
            pins = self.connections(module, instance)
            resolved.append(pins)
            child = self.modules.get(cell_name)
            for pin, bits in pins.items():
                if child is not None:
                    if pin not in child.direction:
                        raise NetlistError(f"{module.name}: {name} connects {pin}, which is no port of {cell_name}")
                    child_bits = child.bits_of(pin)
                    if len(child_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for a "
                                           f"{len(child_bits)}-bit port")
                else:
                    child_bits = [None] * len(bits)
                for bit, child_bit in zip(bits, child_bits):
                    index.setdefault(bit, []).append(("pin", position, pin, child_bit))
        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: an assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                index.setdefault(source, []).append(("assign", target))
        module.index = index
        module.resolved = resolved

    def sinks(self, module, bit):
        if module.index is None:
            self.build_index(module)
        return module.index.get(bit, [])

    def follow(self, stack, bit, inverted, seen):
        """Scan inputs and top-level outputs that a bit reaches through buffers and hierarchy."""
        module = self.modules[stack[-1][0]]
        key = (tuple(frame[1] for frame in stack), bit)
        if key in seen:
            return []
        seen.add(key)
        reached = []
        for entry in self.sinks(module, bit):
            if entry[0] == "assign":
                reached += self.follow(stack, entry[1], inverted, seen)
                continue
            _, position, pin, child_bit = entry
            cell_name, name = module.instances[position][0], module.instances[position][1]
            child = self.modules.get(cell_name)
            if child is not None:
                if child.direction.get(pin) == "input":
                    reached += self.follow(stack + [(cell_name, name)], child_bit, inverted, seen)
                continue
            cell = self.cell(cell_name)
            if cell is None or cell.direction.get(pin) != "input":
                continue
            if cell.kind == "scan" and pin == "SI":
                reached.append(("flop", stack, position, inverted))
            elif cell.kind == "buffer" and pin == cell.buffer_input:
                output = module.resolved[position].get(cell.buffer_output)
                if output:
                    reached += self.follow(stack, output[0], inverted ^ cell.inverting, seen)
        base = re.sub(r"\[\d+\]$", "", bit)
        if module.direction.get(base) == "output":
            if len(stack) == 1:
                reached.append(("port", bit, inverted))
            else:
                parent_name, instance_name = stack[-2][0], stack[-1][1]
                parent = self.modules[parent_name]
                if parent.index is None:
                    self.build_index(parent)
                position = next(number for number, instance in enumerate(parent.instances)
                                if instance[1] == instance_name)
                port_bits = module.bits_of(base)
                parent_bits = parent.resolved[position].get(base, [])
                if len(parent_bits) == len(port_bits):
                    parent_bit = parent_bits[port_bits.index(bit)]
                    reached += self.follow(stack[:-1], parent_bit, inverted, seen)
        return reached

    def flops(self, module_name, path=""):
        """Hierarchical names of the scan flops and of the other flops below a module."""
        module = self.modules[module_name]
        scan = []
        other = []
        for instance in module.instances:
            cell_name, name = instance[0], instance[1]
            if cell_name in self.modules:
                child_scan, child_other = self.flops(cell_name, f"{path}{name}/")
                scan += child_scan
                other += child_other
                continue
            cell = self.cell(cell_name)
            if cell is not None and cell.kind == "scan":
                scan.append(f"{path}{name}")
            elif cell is not None and cell.sequential:
                other.append(f"{path}{name}")
        return scan, other


def trace_chain(design, top, scan_in, scan_out, chain_outputs):
    """Follow one chain. Returns (flop names, inversion) or raises NetlistError.

    Output ports other than the scan outputs are functional loads and end
    nothing.
    """
    stack = [(top, None)]
    bit = scan_in
    inverted = False
    flops = []
    visited = set()
    while True:
        reached = [item for item in design.follow(stack, bit, inverted, set())
                   if item[0] == "flop" or item[1] in chain_outputs]
        where = "/".join(frame[1] for frame in stack[1:])
        where = f"{where}/{bit}" if where else bit
        if not reached:
            raise NetlistError(f"chain {scan_in}: net {where} after {len(flops)} flops reaches no scan input "
                               f"and no output")
        if len(reached) > 1:
            names = []
            for item in reached:
                if item[0] == "port":
                    names.append(item[1])
                else:
                    names.append(design.modules[item[1][-1][0]].instances[item[2]][1])
            raise NetlistError(f"chain {scan_in}: net {where} after {len(flops)} flops reaches "
                               f"{len(reached)} ends: {', '.join(names[:6])}")
        item = reached[0]
        if item[0] == "port":
            if item[1] != scan_out:
                raise NetlistError(f"chain {scan_in}: ends at {item[1]}, not at {scan_out}, after {len(flops)} flops")
            return flops, item[2]
        _, stack, position, inverted = item
        module = design.modules[stack[-1][0]]
        cell_name, name = module.instances[position][0], module.instances[position][1]
        path = "/".join([frame[1] for frame in stack[1:]] + [name])
        if path in visited:
            raise NetlistError(f"chain {scan_in}: loops back to {path}")
        visited.add(path)
        flops.append(path)
        cell = design.cell(cell_name)
        inverted ^= cell.inverting
        output = module.resolved[position].get(cell.scan_output)
        if not output:
            raise NetlistError(f"chain {scan_in}: {path} has no {cell.scan_output} connection")
        bit = output[0]


def chain_pairs(top_module, chain_arguments):
    if chain_arguments:
        pairs = []
        for argument in chain_arguments:
            if "=" not in argument:
                raise NetlistError(f"--chain {argument}: give IN=OUT, such as scan_in[0]=scan_out[0]")
            pairs.append(tuple(argument.split("=", 1)))
        return pairs
    inputs = top_module.bits_of("scan_in") if "scan_in" in top_module.direction else []
    outputs = top_module.bits_of("scan_out") if "scan_out" in top_module.direction else []
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError(f"{top_module.name} has no matching scan_in and scan_out buses; give --chain")
    return sorted(zip(inputs, outputs), key=lambda pair: int(re.search(r"\[(\d+)\]", pair[0]).group(1)))


def pattern_for(chain, length, extra):
    """Flush bits, then pseudo-random bits that differ from chain to chain."""
    generator = random.Random(1000 + chain)
    bits = [0, 0, 1, 1, 0, 0, 1, 1]
    bits += [generator.randint(0, 1) for _ in range(length + extra - len(bits))]
    return bits[:length + extra]


def port_declaration(module, port):
    bounds = module.ranges.get(port)
    return f" [{bounds[0]}:{bounds[1]}]" if bounds else ""


def write_testbench(path, top_module, chains, clock, scan_enable, holds, period, extra, protocol, command):
    lines = [
        f"// Generated by scripts/scan_shift_tb.py, do not edit: {command}",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
    ]
    for port in top_module.ports:
        kind = "logic" if top_module.direction.get(port) == "input" else "wire"
        lines.append(f"  {kind}{port_declaration(top_module, port)} {port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in top_module.ports)
    lines += [f"  {top_module.name} dut (", connections, "  );", ""]

    cycles = max(2 * length + extra for _, _, length, _, _ in chains)
    lines += [
        f"  localparam int CYCLES = {cycles};",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
    ]
    for number, (scan_in, scan_out, length, inverted, pattern) in enumerate(chains):
        text = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  // chain {number}: {scan_in} to {scan_out}, {length} flops, "
                     f"{'inverting' if inverted else 'not inverting'}")
        lines.append(f"  localparam bit [{len(pattern) - 1}:0] PATTERN_{number} = {len(pattern)}'b{text};")
    lines.append("")

    # A scan_en change is launched by the clk edge before it. It must follow
    # that edge within the input delay, and the next edge may come only once
    # the window from the launching edge has passed.
    window, delay, wait, offset = protocol
    lines += [
        "  // scan_en protocol",
        f"  localparam realtime ENABLE_WINDOW = {window};",
        f"  localparam realtime ENABLE_DELAY = {delay};",
        "  realtime last_edge = -1.0;",
        "  realtime launch_edge = -1.0;",
        "  int protocol_errors = 0;",
        "",
        "  // Times are whole picoseconds, so half a picosecond absorbs the rounding",
        "  // of the subtraction.",
        f"  always @(posedge {clock}) begin",
        "    if (launch_edge >= 0.0) begin",
        "      assert ($realtime - launch_edge > ENABLE_WINDOW - 0.0005)",
        "      else begin",
        "        protocol_errors++;",
        f"        $display(\"scan shift: {clock} edge at %0.3f ns is %0.3f ns after the {scan_enable} change "
        "launched at %0.3f ns, inside its %0.1f ns window\", $realtime, $realtime - launch_edge, launch_edge, "
        "ENABLE_WINDOW);",
        "      end",
        "      launch_edge = -1.0;",
        "    end",
        "    last_edge = $realtime;",
        "  end",
        "",
        f"  always @({scan_enable}) begin",
        "    if (last_edge < 0.0)",
        "      launch_edge = $realtime;",
        "    else begin",
        "      assert ($realtime - last_edge < ENABLE_DELAY + 0.0005)",
        "      else begin",
        "        protocol_errors++;",
        f"        $display(\"scan shift: {scan_enable} changed at %0.3f ns, %0.3f ns after the {clock} edge, "
        "later than its %0.1f ns input delay\", $realtime, $realtime - last_edge, ENABLE_DELAY);",
        "      end",
        "      launch_edge = last_edge;",
        "    end",
        "  end",
        "",
    ]

    lines += [
        "  task automatic compare(int chain, int cycle, logic value, logic expected);",
        "    checked++;",
        "    if (value !== expected) begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"scan shift: chain %0d after shift %0d: scan_out is %b, expected %b\", chain, cycle, "
        "value, expected);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    // hold the functional inputs",
    ]
    for port in top_module.ports:
        if top_module.direction.get(port) != "input" or port in (clock, scan_enable):
            continue
        if any(port == scan_in.split("[")[0] for scan_in, *_ in chains):
            lines.append(f"    {port} = '0;")
            continue
        lines.append(f"    {port} = {holds.get(port, chr(39) + '0')};")
    half = period / 2
    lines += [
        f"    {clock} = 1'b0;",
        f"    {scan_enable} = 1'b0;",
        f"    $display(\"scan shift: {len(chains)} chains, {sum(chain[2] for chain in chains)} flops, %0d shifts\", "
        "CYCLES);",
        "",
        f"    // capture once, then raise {scan_enable} after that edge",
        f"    #{wait} {clock} = 1'b1;",
        f"    #{offset} {scan_enable} = 1'b1;",
        f"    #{half - offset} {clock} = 1'b0;",
    ]
    if wait > period:
        lines.append(f"    #{wait - period};")
    lines += [
        f"    $display(\"scan shift: {scan_enable} raised after the edge at {wait} ns, first shift edge "
        f"{wait} ns after it, window %0.1f ns\", ENABLE_WINDOW);",
        "",
        "    // shift, then compare after each rising edge",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
    ]
    for number, (scan_in, _, _, _, pattern) in enumerate(chains):
        lines.append(f"      {scan_in} = cycle <= {len(pattern)} ? PATTERN_{number}[cycle - 1] : 1'b0;")
    lines += [
        f"      #{half} {clock} = 1'b1;",
        "      if (cycle == CYCLES) begin",
        f"        #{offset} {scan_enable} = 1'b0;",
        f"        #{half / 2 - offset};",
        "      end",
        "      else",
        f"        #{half / 2};",
    ]
    for number, (_, scan_out, length, inverted, pattern) in enumerate(chains):
        lines.append(f"      if (cycle >= {length} && cycle - {length} < {len(pattern)})")
        lines.append(f"        compare({number}, cycle, {scan_out}, PATTERN_{number}[cycle - {length}] ^ "
                     f"1'b{int(inverted)});")
    lines += [
        f"      #{half / 2} {clock} = 1'b0;",
        "      if (cycle % 256 == 0)",
        "        $display(\"scan shift: %0d of %0d shifts, %0d mismatches\", cycle, CYCLES, errors);",
        "    end",
        "",
        f"    // capture once more with {scan_enable} low",
        f"    #{wait - half} {clock} = 1'b1;",
        f"    #{half} {clock} = 1'b0;",
        "",
        "    if (protocol_errors > 0)",
        f"      $display(\"scan shift: FAIL (%0d {scan_enable} changes against the protocol)\", protocol_errors);",
        "    if (errors == 0 && checked > 0 && protocol_errors == 0) begin",
        "      $display(\"scan shift: PASS (%0d bits compared)\", checked);",
        "      $finish;",
        "    end",
        "    if (errors > 0 || checked == 0)",
        "      $display(\"scan shift: FAIL (%0d of %0d bits wrong)\", errors, checked);",
        "    $fatal(1, \"scan shift failed\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_twins(path, design, command):
    lines = [f"// Generated by scripts/scan_shift_tb.py, do not edit: {command}", "`timescale 1ns/1ps", ""]
    for name, twin in sorted(design.twins.items()):
        cell = design.cells[twin]
        ports = ", ".join(cell.ports)
        lines.append(f"module {name} ({ports});" if cell.ports else f"module {name};")
        for port in cell.ports:
            lines.append(f"  {cell.direction[port]} {port};")
        if cell.ports:
            pins = ", ".join(f".{port}({port})" for port in cell.ports)
            lines.append(f"  {twin} base ({pins});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="stitched gate-level netlists")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--models", nargs="+", required=True,
                        help="cell model files, in order of precedence")
    parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
    parser.add_argument("--chain", action="append", default=[],
                        help="IN=OUT port bits of one chain; scan_in[k]=scan_out[k] for every k by default")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of a held input, 0 by default")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=32, help="pattern bits beyond the chain length")
    parser.add_argument("--enable-window", type=float, default=10.0,
                        help="least time in ns from the clock edge that launches a scan enable change to the next edge")
    parser.add_argument("--enable-delay", type=float, default=0.2,
                        help="latest time in ns after a clock edge at which the scan enable may change")
    parser.add_argument("--enable-wait", type=float,
                        help="time in ns that the testbench leaves after a launching edge, the window by default")
    parser.add_argument("--enable-offset", type=float, default=0.1,
                        help="time in ns after the launching edge at which the testbench changes the scan enable")
    arguments = parser.parse_args()
    wait = arguments.enable_window if arguments.enable_wait is None else arguments.enable_wait
    if wait < arguments.period:
        parser.error(f"--enable-wait {wait} is shorter than the {arguments.period} ns period")
    if not 0 < arguments.enable_offset < arguments.period / 4:
        parser.error(f"--enable-offset {arguments.enable_offset} must lie between 0 and a quarter period")
    protocol = (arguments.enable_window, arguments.enable_delay, wait, arguments.enable_offset)
    command = "scan_shift_tb.py --top " + arguments.top + " " + " ".join(Path(n).name for n in arguments.netlists)

    try:
        # read the netlists and the cell models
        modules = {}
        for netlist in arguments.netlists:
            print(f"scan trace: reading {netlist}")
            for module in Parser(tokenize(Path(netlist).read_text(), netlist), netlist).modules():
                modules[module.name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        cells = read_cells(arguments.models)
        design = Design(modules, cells)
        top = modules[arguments.top]
        for port in (arguments.clock, arguments.scan_enable):
            if top.direction.get(port) != "input":
                raise NetlistError(f"{arguments.top} has no input {port}")
        holds = {}
        for hold in arguments.hold:
            name, _, value = hold.partition("=")
            if not value or top.direction.get(name) != "input":
                raise NetlistError(f"--hold {hold}: {arguments.top} has no input {name}")
            holds[name] = value

        # trace every chain, then look for scan flops left off them
        chains = []
        chained = set()
        pairs = chain_pairs(top, arguments.chain)
        chain_outputs = {scan_out for _, scan_out in pairs}
        for number, (scan_in, scan_out) in enumerate(pairs):
            flops, inverted = trace_chain(design, arguments.top, scan_in, scan_out, chain_outputs)
            if not flops:
                raise NetlistError(f"chain {scan_in}: reaches {scan_out} through no scan flop")
            chained.update(flops)
            pattern = pattern_for(number, len(flops), arguments.extra)
            chains.append((scan_in, scan_out, len(flops), inverted, pattern))
            print(f"scan trace: chain {number}: {scan_in} -> {len(flops)} flops -> {scan_out}, "
                  f"{'inverting' if inverted else 'not inverting'}")
        everything, without_scan = design.flops(arguments.top)
        unchained = [flop for flop in everything if flop not in chained]
        print(f"scan trace: {len(chained)} of {len(everything)} scan flops on the chains")
        if without_scan:
            print(f"scan trace: {len(without_scan)} flops without a scan input are not shifted, "
                  f"such as {', '.join(without_scan[:3])}")
        if unchained:
            raise NetlistError(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:5])}")
        if design.missing:
            raise NetlistError(f"no model for the cells {', '.join(sorted(design.missing)[:10])}")
    except NetlistError as error:
        print(f"scan trace: FAIL: {error}")
        return 1

    # write the testbench, the twins and the file list
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_testbench(out / "scan_shift_tb.sv", top, chains, arguments.clock, arguments.scan_enable, holds,
                    arguments.period, arguments.extra, protocol, command)
    write_twins(out / "cell_twins.v", design, command)

    # Keep the first model of each cell, so a later file that only repeats
    # cells is left out of the file list.
    defined = set()
    files = []
    for model in arguments.models:
        names = set(read_cells([model]))
        if names and names <= defined:
            print(f"scan trace: {model} only repeats cells of earlier models, left out")
            continue
        defined |= names
        files.append(str(Path(model).resolve()))
    files += [str(Path(netlist).resolve()) for netlist in arguments.netlists]
    files += [str((out / "cell_twins.v").resolve()), str((out / "scan_shift_tb.sv").resolve())]
    (out / "scan_shift.f").write_text("\n".join(files) + "\n")
    print(f"scan trace: wrote {out / 'scan_shift_tb.sv'} and {out / 'scan_shift.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
