import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# Cell classes by the base name of an ASAP7 cell (suffix of Vt removed)
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
SCAN_FLOP = re.compile(r"^SDFH\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


class NetlistError(Exception):
    pass


def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


def tokenize(text):
    text = COMMENTS.sub(" ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> direction
        self.ranges = {}         # declared name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port, port_direction in self.ports.items():
            if port_direction == direction:
                bits.extend(self.bits_of(port))
        return bits


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token[1]!r} "
                               f"(token {self.position})")
        self.position += 1
        return token

    def integer(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.source}: expected an index, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.source}: expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        keyword = self.take()[1]
        declared_range = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            declared_range = (msb, lsb)
        while True:
            name = self.take()[1]
            if declared_range:
                module.ranges[name] = declared_range
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.source}: bad declaration near {name!r}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise NetlistError(f"{self.source}: constant {value!r} is not in binary")
            digits = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"const:{digit.lower()}" for digit in digits[-int(match.group(1)):]]
        if kind != "name":
            raise NetlistError(f"{self.source}: bad expression {value!r} in {module.name}")
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.bits_of(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        self.take("assign")
        lhs = self.expression(module)
        self.take("=")
        rhs = self.expression(module)
        self.take(";")
        if len(lhs) != len(rhs):
            raise NetlistError(f"{self.source}: assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
        module.assigns.append((lhs, rhs))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on instance of {cell} are not supported")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# Output pins of each cell and macro model, by base name
def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = COMMENTS.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*)", match.group(2)):
                for item in declaration.group(1).split(","):
                    if re.search(r"\b(input|inout)\b", item):
                        break
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                    words = [word for word in words if word not in ("logic", "wire", "reg")]
                    if words:
                        names.add(words[-1])
            outputs[base_name(match.group(1))] = names
    return outputs


class Design:
    def __init__(self, modules, top, outputs):
        if top not in modules:
            raise NetlistError(f"no module {top} among {sorted(modules)}")
        self.modules = modules
        self.top = top
        self.outputs = outputs
        self.index = {}
        self.scopes = {}                 # path -> module name
        self.children = {}               # (path, instance) -> child path
        self.parent = {}                 # path -> (parent path, instance name)
        self.expand("", top)

    def expand(self, path, module_name):
        self.scopes[path] = module_name
        self.build_index(module_name)
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                child = f"{path}/{name}" if path else name
                self.children[(path, name)] = child
                self.parent[child] = (path, name)
                self.expand(child, cell)

    def build_index(self, module_name):
        if module_name in self.index:
            return
        module = self.modules[module_name]
        loads = defaultdict(list)
        drivers = {}
        unknown = set()
        for position, (cell, name, pins) in enumerate(module.instances):
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{module_name}: {name} has no port {pin} on {cell}")
                    child_bits = child.bits_of(pin)
                    if len(child_bits) != len(bits):
                        raise NetlistError(f"{module_name}: {name}.{pin} joins {len(bits)} bits "
                                           f"to a port of {len(child_bits)}")
                    for bit, child_bit in zip(bits, child_bits):
                        if child.ports[pin] == "output":
                            drivers[bit] = (position, pin, child_bit)
                        else:
                            loads[bit].append((position, pin, child_bit))
                continue
            cell_pins = self.outputs.get(base_name(cell))
            if cell_pins is None:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in cell_pins:
                        drivers[bit] = (position, pin, None)
                    else:
                        loads[bit].append((position, pin, None))
        assign_loads = defaultdict(list)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                assign_loads[right].append(left)
                drivers[left] = ("assign", right, None)
        if unknown:
            raise NetlistError(f"{module_name}: no model gives the pins of {sorted(unknown)[:5]}")
        self.index[module_name] = {
            "names": {name: position for position, (_, name, _) in enumerate(module.instances)},
            "loads": loads,
            "drivers": drivers,
            "assign_loads": assign_loads,
            "inputs": set(module.port_bits("input")),
            "outputs": set(module.port_bits("output")),
        }

    def instance(self, path, position):
        return self.modules[self.scopes[path]].instances[position]

    def full_name(self, path, name):
        return f"{path}/{name}" if path else name

    def single_pin(self, path, position, pin):
        cell, name, pins = self.instance(path, position)
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{self.full_name(path, name)} ({cell}) has no single net on {pin}")
        return bits[0]

    # FORWARD THROUGH BUFFERS, INVERTERS AND PORTS
    # Scan inputs and top-level scan outputs that a net reaches without passing a flop
    def follow(self, path, net):
        found = []
        seen = set()
        pending = [(path, net, 0, 0)]
        while pending:
            path, net, parity, cells = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            if net.startswith("const:"):
                continue
            index = self.index[self.scopes[path]]
            for position, pin, child_bit in index["loads"].get(net, []):
                cell, name, _ = self.instance(path, position)
                if child_bit is not None:
                    pending.append((self.children[(path, name)], child_bit, parity, cells))
                    continue
                kind = base_name(cell)
                if BUFFER.match(kind) and pin == "A":
                    pending.append((path, self.single_pin(path, position, "Y"), parity, cells + 1))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((path, self.single_pin(path, position, "Y"), parity ^ 1, cells + 1))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", path, position, parity, cells))
            for target in index["assign_loads"].get(net, []):
                pending.append((path, target, parity, cells))
            if net in index["outputs"]:
                if path == "":
                    if net.startswith("scan_out["):
                        found.append(("port", net, None, parity, cells))
                else:
                    parent, name = self.parent[path]
                    port, bit = self.port_of(self.scopes[path], net)
                    pending.append((parent, self.scope_instance(parent, name)[2][port][bit], parity, cells))
        return found

    def scope_instance(self, path, name):
        position = self.index[self.scopes[path]]["names"].get(name)
        if position is None:
            raise NetlistError(f"no instance {name} in {path or self.top}")
        return self.modules[self.scopes[path]].instances[position]

    def port_of(self, module_name, net):
        module = self.modules[module_name]
        name = net.split("[")[0] if net.endswith("]") and not net.startswith("\\") else net
        if name not in module.ports:
            name = net
        bits = module.bits_of(name)
        return name, bits.index(net)

    # BACKWARD TO A PORT OF THE TOP
    # (port, parity) of the top-level input that drives a net through buffers and inverters,
    # or (None, reason) where something else drives it
    def source(self, path, net, through_gates=False, memo=None):
        memo = {} if memo is None else memo
        trail = []
        parity = 0
        while True:
            key = (path, net, through_gates)
            if key in memo:
                port, value = memo[key]
                result = (port, parity ^ value) if port else (None, value)
                break
            trail.append((key, parity))
            index = self.index[self.scopes[path]]
            if net.startswith("const:"):
                result = (None, f"tied to {net[6:]}")
                break
            if net in index["inputs"]:
                if path == "":
                    result = (net, parity)
                    break
                parent, name = self.parent[path]
                port, bit = self.port_of(self.scopes[path], net)
                path, net = parent, self.scope_instance(parent, name)[2][port][bit]
                continue
            driver = index["drivers"].get(net)
            if driver is None:
                result = (None, "undriven")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            position, pin, child_bit = driver
            cell, name, _ = self.instance(path, position)
            if child_bit is not None:
                path, net = self.children[(path, name)], child_bit
                continue
            kind = base_name(cell)
            if BUFFER.match(kind):
                net = self.single_pin(path, position, "A")
            elif INVERTER.match(kind):
                net = self.single_pin(path, position, "A")
                parity ^= 1
            elif through_gates and CLOCK_GATE.match(kind) and pin == "GCLK":
                net = self.single_pin(path, position, "CLK")
            else:
                result = (None, f"driven by {self.full_name(path, name)} ({cell})")
                break
        port, value = result
        for key, at in trail:
            memo[key] = (port, value ^ at) if port else (None, value)
        return result


def trace(design, chains, spare_pattern):
    errors = []
    se_memo = {}
    clock_memo = {}
    report = []
    on_chain = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in design.index[design.top]["inputs"]:
            errors.append(f"chain {chain}: the top has no port {start}")
            continue
        members = []
        parity = 0
        link_cells = 0
        path, net = "", start
        ended = None
        while ended is None:
            found = design.follow(path, net)
            if len(found) != 1:
                where = members[-1][0] if members else start
                targets = ", ".join(describe(design, item) for item in found) or "nothing"
                errors.append(f"chain {chain}: after {where} the chain reaches {targets}")
                break
            kind, where, position, link_parity, cells = found[0]
            parity ^= link_parity
            link_cells += cells
            if kind == "port":
                ended = where
                break
            cell, name, _ = design.instance(where, position)
            full = design.full_name(where, name)
            if (where, position) in on_chain:
                errors.append(f"chain {chain}: {full} is reached twice")
                break
            on_chain.add((where, position))
            members.append((full, where, position))
            parity ^= 1                      # SI is stored and leaves at QN
            path, net = where, design.single_pin(where, position, "QN")
        if ended is None:
            continue
        if ended != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: scan_in[{chain}] ends at {ended}")
            continue

        # Scan enable and clock of every member
        domains = set()
        for full, where, position in members:
            port, value = design.source(where, design.single_pin(where, position, "SE"), memo=se_memo)
            if port != "scan_en" or value != 0:
                errors.append(f"chain {chain}: SE of {full} is {describe_source(port, value)}")
            port, value = design.source(where, design.single_pin(where, position, "CLK"), True, clock_memo)
            if port is None or value != 0:
                errors.append(f"chain {chain}: CLK of {full} is {describe_source(port, value)}")
            else:
                domains.add(port)
        if len(domains) > 1:
            errors.append(f"chain {chain}: clocks {sorted(domains)} on one chain")
        scopes = sorted({where for _, where, _ in members if where})
        report.append((chain, len(members), parity, link_cells, ",".join(sorted(domains)) or "-",
                       members[0][0] if members else "-", members[-1][0] if members else "-",
                       ",".join(scopes) or "-"))

    # Flops on no chain, and the test enable of every clock gate
    loose = []
    spares = 0
    gates = 0
    for path, module_name in design.scopes.items():
        for position, (cell, name, pins) in enumerate(design.modules[module_name].instances):
            kind = base_name(cell)
            if SCAN_FLOP.match(kind) and (path, position) not in on_chain:
                if fnmatch.fnmatch(name, spare_pattern):
                    spares += 1
                else:
                    loose.append(design.full_name(path, name))
            if CLOCK_GATE.match(kind):
                gates += 1
                port, value = design.source(path, design.single_pin(path, position, "SE"), memo=se_memo)
                if port != "scan_en" or value != 0:
                    errors.append(f"clock gate {design.full_name(path, name)}: SE is "
                                  f"{describe_source(port, value)}")
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain: {', '.join(loose[:10])}")
    return report, spares, gates, errors


def describe(design, item):
    kind, where, position, _, _ = item
    if kind == "port":
        return where
    return f"{design.full_name(where, design.instance(where, position)[1])}.SI"


def describe_source(port, value):
    if port is None:
        return value
    return f"{'inverted ' if value else ''}{port}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--spare-pattern", default="spare_*")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            found = Parser(tokenize(open(path).read()), path).modules()
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
            modules.update(found)
        design = Design(modules, args.top, cell_outputs(args.models))
        width = len(design.modules[args.top].bits_of("scan_in"))
        if width != args.chains or len(design.modules[args.top].bits_of("scan_out")) != args.chains:
            raise NetlistError(f"{args.top} has {width} scan inputs, expected {args.chains}")
        report, spares, gates, errors = trace(design, args.chains, args.spare_pattern)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 2

    # Link cells are the buffers and inverters between the flops of a chain
    print(f"{'chain':>5} {'length':>6} {'inverted':>8} {'link cells':>10}  {'clock':<9} {'partitions':<10} first and last flop")
    for chain, length, inverted, cells, clock, first, last, scopes in report:
        print(f"{chain:>5} {length:>6} {inverted:>8} {cells:>10}  {clock:<9} {scopes:<10} {first} {last}")
    total = sum(entry[1] for entry in report)
    print(f"{len(report)} chains, {total} flops on chains, {spares} spare flops off chains, "
          f"{gates} clock gates")
    for error in errors:
        print(f"ERROR: {error}")
    if errors or len(report) != args.chains:
        print(f"scan chains: FAIL, {len(errors)} errors")
        return 1

    with open(args.table, "w") as table:
        for chain, length, inverted, *_ in report:
            table.write(f"{chain} {length} {inverted}\n")
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
