import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SUFFIX = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
MODEL_FLAVOUR = "R"
SEQUENTIAL = re.compile(r"^(SDF|DFF)")
DELAYED = "_delayed"

# the clock tree has no delay in these models, so a flop that launches in the same step as its clock edge
# can race a capturing flop whose clock passes more buffers; 10 ps at every flop and macro output avoids it
CLOCK_TO_OUTPUT = 0.01

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def model_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if re.match(r"asap7sc7p5t_[A-Z]+_RVT_TT_\d+\.v$", name))
    if len(files) != 5:
        raise NetlistError(f"expected five RVT model files in {folder}, found {len(files)}")
    return files


def sram_models():
    folder = os.path.join(ROOT, "tb", "sram")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if not files:
        raise NetlistError(f"no SRAM models in {folder}")
    return files


# cell name and pin directions, from the models' port declarations
def read_models():
    cells = {}
    for path in model_files():
        text = COMMENT.sub(" ", open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            match = SUFFIX.match(name)
            if match and match.group(2) == MODEL_FLAVOUR:
                cells[match.group(1)] = pins
    if not cells:
        raise NetlistError("no cell models read")
    return cells


# macro pin directions and widths, from the project's SRAM models
def read_macros():
    macros = {}
    for path in sram_models():
        text = COMMENT.sub(" ", open(path).read())
        for name, ports in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
            macros[name] = {"pins": {}, "widths": {}}
            for direction, width, pin in re.findall(r"\b(input|output)\s+(?:logic\s*)?(\[[^\]]*\]\s*)?(\w+)", ports):
                macros[name]["pins"][pin] = direction
                if width:
                    macros[name]["widths"][pin] = width.strip() + " "
    return macros


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse(open(path).read())

    def parse(self, text):
        tokens = []
        for escaped, name, number, other in TOKEN.findall(COMMENT.sub(" ", text)):
            if escaped:
                tokens.append(("id", "\\" + escaped))
            elif name:
                tokens.append(("id", name))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("op", other))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.take() != ("id", "module"):
                raise NetlistError(f"{self.path}: expected a module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module, the netlist is not flat")
            self.top = self.take()[1]
            self.skip_to(";")
            self.module_body()
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def module_body(self):
        while True:
            keyword = self.take()[1]
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()[1]
                    if bits:
                        self.ranges[name] = bits
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.take()[1] == ";":
                        break
            elif keyword == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                name = self.take()[1]
                self.expect("(")
                pins = {}
                while self.peek()[1] == ".":
                    self.take()
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.expect(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (keyword, pins)

    # a net reference as a list of bit names, most significant first
    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "num":
            match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", value)
            if not match:
                raise NetlistError(f"{self.path}: unsized constant {value}")
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            if match.group(2) in "bB":
                binary = digits
            elif match.group(2) in "hH":
                binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            else:
                binary = format(int(digits, 8 if match.group(2) in "oO" else 10), "b")
            binary = binary.rjust(width, "0")[-width:]
            return ["1'b" + bit.lower() for bit in binary]
        name = value
        bits = self.range_select()
        if bits is None:
            declared = self.ranges.get(name)
            if declared is None:
                return [name]
            bits = declared
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def range_select(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(name)
        return bits


def cell_base(cell):
    match = SUFFIX.match(cell)
    return match.group(1) if match else cell


# the models for a netlist: every threshold flavour gets the function of the RVT model, and flops and
# macros are bound to copies of their names that delay the outputs
def write_models(netlist, source, models, macros, folder):
    lines = ["`timescale 1ns / 1ps"]
    missing = set()
    delayed = set()
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        match = SUFFIX.match(cell)
        if cell in macros:
            base, pins, widths, target = cell, macros[cell]["pins"], macros[cell]["widths"], cell
        elif match and match.group(1) in models:
            base = match.group(1)
            pins, widths, target = models[base], {}, f"{base}_ASAP7_75t_{MODEL_FLAVOUR}"
        else:
            missing.add(cell)
            continue
        sequential = cell in macros or SEQUENTIAL.match(base)
        if not sequential and match.group(2) == MODEL_FLAVOUR:
            continue
        name = cell + DELAYED if sequential else cell
        lines.append(f"module {name} ({', '.join(pins)});")
        lines.extend(f"  {direction} {widths.get(pin, '')}{pin};" for pin, direction in pins.items())
        if sequential:
            delayed.add(cell)
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            for pin in outputs:
                lines.append(f"  wire {widths.get(pin, '')}{pin}_model;")
            connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in pins)
            lines.append(f"  {target} inner ({connections});")
            for pin in outputs:
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {pin} = {pin}_model;")
        else:
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            lines.append(f"  {target} inner ({connections});")
        lines.append("endmodule")
    if missing:
        raise NetlistError(f"no model for {', '.join(sorted(missing))}")
    wrappers = os.path.join(folder, "models.v")
    with open(wrappers, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the netlist keeps its connections, and only the names of the delayed masters change
    text = open(source).read()
    count = 0
    if delayed:
        pattern = re.compile(r"^(\s*)(%s)(?=\s)" % "|".join(re.escape(cell) for cell in sorted(delayed)), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + match.group(2) + DELAYED, text)
    expected = sum(cell in delayed for cell, _ in netlist.instances.values())
    if count != expected:
        raise NetlistError(f"{count} of {expected} flops and macros bound to their delayed models")
    bound = os.path.join(folder, "netlist.v")
    with open(bound, "w") as handle:
        handle.write(text)
    return [bound, wrappers]


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise NetlistError(f"{command[0]} is not installed")
    if result.returncode:
        raise NetlistError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


# icarus warns about every edge-sensitive ifnone in the kit models; any other message is kept
def compile_icarus(top, sources, output, log, timeout=3600):
    seconds = run(["iverilog", "-g2012", "-s", top, "-o", output] + sources, log, timeout)
    kept = [line for line in open(log).read().splitlines()[1:]
            if line.strip() and "ifnone with an edge-sensitive path is not supported" not in line]
    if any(re.search(r"\berror\b", line, re.I) for line in kept):
        raise NetlistError(f"iverilog reports errors, see {log}")
    return seconds, kept


def write_result(path, line):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(line + "\n")
    print(line)


def verilog_name(bit):
    return bit + " " if bit.startswith("\\") else bit


# a copy of the netlist with one pin of one instance moved to another net
def rewire(source, target, instance, pin, bit):
    text = open(source).read()
    if instance.startswith("\\"):
        pattern = re.escape(instance) + r"\s+\("
    else:
        pattern = r"(?<![\w$.])" + re.escape(instance) + r"\s*\("
    match = re.search(pattern, text)
    if not match:
        raise NetlistError(f"no instance {instance} in {source}")
    end = text.index(";", match.end())
    connection = re.search(r"\.%s\s*\(" % re.escape(pin), text[match.end():end])
    if not connection:
        raise NetlistError(f"{instance} has no pin {pin}")
    start = match.end() + connection.end()
    depth = 1
    stop = start
    while depth:
        depth += {"(": 1, ")": -1}.get(text[stop], 0)
        stop += 1
    with open(target, "w") as handle:
        handle.write(text[:start] + verilog_name(bit) + text[stop - 1:])


def fail(message, result, label):
    write_result(result, f"{label} FAIL: {message}")
    sys.exit(1)
