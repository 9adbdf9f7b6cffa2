# =============================================================================
# scan_chains.py : scan chains traced through a gate netlist
# =============================================================================

import re

import sim_files

STATEMENT_END = re.compile(r";")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


class NetlistError(Exception):
    pass


def plain(name):
    """One spelling for a name, escaped or not, with brackets unescaped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace(" ", "")


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = {}


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            module = Module(plain(name), [plain(port) for port in split_top(header)])
            for statement in body.split(";"):
                parse_statement(module, " ".join(statement.split()))
            modules[module.name] = module
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, _, msb, lsb, names = declaration.groups()
        for name in split_top(names):
            name = plain(name)
            if kind != "wire":
                module.direction[name] = kind
            if msb is not None:
                module.width[name] = (int(msb), int(lsb))
        return
    if statement.startswith("assign "):
        left, right = statement[len("assign "):].split("=", 1)
        module.assigns[plain(left)] = right.strip()
        return
    instance = INSTANCE.match(statement)
    if not instance:
        raise NetlistError(f"{module.name}: cannot parse '{statement[:80]}'")
    master, name, body = instance.groups()
    pins = {}
    for item in split_top(body):
        pin = CONNECTION.match(item)
        if not pin:
            raise NetlistError(f"{module.name}: positional connection in {plain(name)}")
        pins[pin.group(1)] = item[pin.end():-1].strip()
    module.instances[plain(name)] = (plain(master), pins)


def bits(module, expression):
    """Nets of an expression, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(module, part))
        return result
    if re.match(r"^\d*'[bhd]", expression) or expression == "":
        return [None]
    ranged = re.match(r"^(\\\S+\s|\w+)\s*\[(\d+):(\d+)\]$", expression)
    if ranged:
        base, msb, lsb = plain(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
    name = plain(expression)
    if name in module.width:
        msb, lsb = module.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


class Tracer:
    """Walks a scan path from an output port back to an input port."""

    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.drivers = {}

    def port_bits(self, module, port):
        return bits(module, port)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance, (master, pins) in module.instances.items():
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    if child.direction.get(pin) != "output":
                        continue
                    for offset, net in enumerate(bits(module, expression)):
                        if net is not None:
                            drivers[net] = (instance, pin, offset)
                continue
            # Macros never sit on a scan path, so their pins are not read.
            if "_ASAP7_75t_" not in master:
                continue
            directions = self.cell_direction(master)
            for pin, expression in pins.items():
                if directions.get(pin) == "output":
                    for net in bits(module, expression):
                        if net is not None:
                            drivers[net] = (instance, pin, 0)
        for left, right in module.assigns.items():
            for net, source in zip(bits(module, left), bits(module, right)):
                if net is not None:
                    drivers[net] = ("=", source, 0)
        self.drivers[module.name] = drivers
        return drivers

    def cell_direction(self, master):
        rvt = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master)
        if rvt not in self.cell_ports:
            raise NetlistError(f"no model for cell {master}")
        return dict(self.cell_ports[rvt])

    def trace(self, module, net, prefix=""):
        """Scan path that ends on net: elements from the input port onward."""
        path = []
        drivers = self.driver_map(module)
        for _ in range(200000):
            if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                path.reverse()
                return net, path
            if net not in drivers:
                raise NetlistError(f"{module.name}: net {net} has no driver")
            instance, pin, offset = drivers[net]
            if instance == "=":
                if pin is None:
                    raise NetlistError(f"{module.name}: net {net} is tied to a constant")
                net = pin
                continue
            master, pins = module.instances[instance]
            if master in self.modules:
                child = self.modules[master]
                child_net = bits(child, pin)[offset]
                start, inner = self.trace(child, child_net, f"{prefix}{instance}/")
                path.extend(reversed(inner))
                port, index = re.match(r"^(\w+)(?:\[(\d+)\])?$", start).groups()
                width = child.width.get(port)
                position = 0 if width is None else width[0] - int(index)
                net = bits(module, pins[port])[position]
                continue
            if re.match(r"^SDF[HL]x", master) and pin == "QN":
                edge = "rise" if master.startswith("SDFH") else "fall"
                path.append(("flop", prefix + instance, edge))
                net = bits(module, pins["SI"])[0]
            elif re.match(r"^(BUF|HB)", master):
                net = bits(module, pins["A"])[0]
            elif re.match(r"^(INV|CKINVDC)", master):
                path.append(("invert", prefix + instance, None))
                net = bits(module, pins["A"])[0]
            else:
                raise NetlistError(f"{module.name}: scan path passes {master} {instance} pin {pin}")
            if net is None:
                raise NetlistError(f"{module.name}: scan path of {instance} is tied off")
        raise NetlistError(f"{module.name}: scan path loops")


def read_report(path):
    """Chains of a scan_chains.txt: index to its list of flop names."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            head = re.match(r"^chain\s+(\d+)\s+root\s+\S+\s+flops\s+(\d+)\s+last\s+(\S+)\s*$", line)
            if head:
                current = int(head.group(1))
                chains[current] = {"count": int(head.group(2)), "last": plain(head.group(3)), "flops": []}
                continue
            if line.startswith("  ") and current is not None:
                chains[current]["flops"].append(plain(line))
                continue
            raise NetlistError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"] or (chain["flops"] and chain["flops"][-1] != chain["last"]):
            raise NetlistError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['count']}")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def cell_ports():
    return sim_files.model_ports(sim_files.rvt_models() + sim_files.empty_models())
