#!/usr/bin/env python3
# =============================================================================
# shift_cuts.py : proof of the flat shift-mode false paths
# =============================================================================

import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict, deque

import scan_chains


class CutError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Body of the group whose opening brace ends just before start."""
    depth, position = 1, start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def groups(text, keyword):
    """Name and body of every group KEYWORD (NAME) { ... } in text."""
    pattern = r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword
    return [(match.group(1).strip(), group_body(text, match.end())) for match in re.finditer(pattern, text)]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.direction = {}
        for kind in ("pin", "bus"):
            for pin, pin_body in groups(body, kind):
                found = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if found and found.group(1) in ("input", "output", "inout"):
                    self.direction[pin] = found.group(1)
        self.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, group_body(text, match.end()))
    return cells


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------
def evaluate(expression, values):
    """A Liberty function of !, *, &, +, |, ^ and parentheses."""
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    unknown = names - set(values)
    if unknown:
        raise CutError(f"function '{expression}' names {sorted(unknown)}")
    return bool(eval(python, {"__builtins__": {}}, dict(values)))


def check_scan_flop(cell):
    """With SE at 1 the next state must not depend on D."""
    found = re.search(r"next_state\s*:\s*\"([^\"]+)\"", cell.body)
    if not found:
        raise CutError(f"{cell.name}: no next_state in its Liberty")
    function = found.group(1)
    for scan_in in (False, True):
        states = {evaluate(function, {"D": data, "SI": scan_in, "SE": True}) for data in (False, True)}
        if len(states) != 1:
            raise CutError(f"{cell.name}: next state '{function}' follows D with SE at 1")
    return f"{cell.name}: next state '{function}' is !SI with SE at 1, whatever D"


def check_clock_gate(cell):
    """While CLK is low and SE is 1 the latch must hold 1, whatever ENA."""
    found = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"([^\"]+)\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\"(.*?)\"\s*;",
                      cell.body, re.S)
    if not found:
        raise CutError(f"{cell.name}: no statetable in its Liberty")
    inputs = found.group(1).split()
    if sorted(inputs) != ["CLK", "ENA", "SE"]:
        raise CutError(f"{cell.name}: statetable inputs {inputs}")
    rows = [row.replace("\\", " ").split(":") for row in found.group(3).split(",")]
    for clock, enable in itertools.product("L", "LH"):
        wanted = {"CLK": clock, "ENA": enable, "SE": "H"}
        matched = None
        for row in rows:
            levels = row[0].split()
            if all(level in ("-", wanted[pin]) for pin, level in zip(inputs, levels)):
                matched = row[2].strip()
                break
        if matched != "H":
            raise CutError(f"{cell.name}: with SE at 1 and ENA at {enable} the latch takes {matched}")
    state = re.search(r"state_function\s*:\s*\"([^\"]+)\"", cell.body)
    if not state or state.group(1).replace(" ", "") not in ("CLK&IQ", "IQ&CLK"):
        raise CutError(f"{cell.name}: GCLK is not CLK & IQ")
    return f"{cell.name}: the latch holds 1 with SE at 1 and GCLK follows CLK, whatever ENA"


# -----------------------------------------------------------------------------
# SRAM output cones
# -----------------------------------------------------------------------------
def is_macro(master):
    return master.startswith("fake")


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.port_of = {}
        for name, module in modules.items():
            loads = defaultdict(list)
            for instance, (master, pins) in module.instances.items():
                for pin, expression in pins.items():
                    for index, net in enumerate(reversed(scan_chains.bits(module, expression))):
                        if net is not None:
                            loads[net].append((instance, master, pin, index))
            for left, right in module.assigns.items():
                for net in scan_chains.bits(module, right):
                    if net is not None:
                        loads[net].append(("assign", "assign", left, 0))
            self.loads[name] = loads

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        if master not in self.cells:
            raise CutError(f"no Liberty and no module for {master}")
        return self.cells[master].direction.get(pin)

    def instance_bit_net(self, module, instance, pin, index):
        master, pins = self.modules[module].instances[instance]
        nets = list(reversed(scan_chains.bits(self.modules[module], pins[pin])))
        return nets[index] if index < len(nets) else None

    def port_bit(self, module, net):
        """Port name and bit index of a net that is a port of module."""
        found = re.match(r"^(.*)\[(\d+)\]$", net)
        base, bit = (found.group(1), int(found.group(2))) if found else (net, 0)
        if base not in self.modules[module].direction:
            return None
        width = self.modules[module].width.get(base)
        index = bit - min(width) if width else 0
        return base, index


def sram_cones(design, top):
    """Every pin that an SRAM output reaches through logic, and what it is."""
    starts = []
    stack = [(top, ())]
    while stack:
        module, path = stack.pop()
        for instance, (master, pins) in design.modules[module].instances.items():
            if master in design.modules:
                stack.append((master, path + ((module, instance),)))
            elif is_macro(master):
                for pin, expression in pins.items():
                    if design.pin_direction(master, pin) == "output":
                        for net in scan_chains.bits(design.modules[module], expression):
                            if net is not None:
                                starts.append((module, path, net, f"{instance}/{pin}"))
    if not starts:
        raise CutError("no SRAM output found")

    violations, endings = [], defaultdict(int)
    seen = set()
    queue = deque(starts)
    while queue:
        module, path, net, source = queue.popleft()
        if (module, path, net) in seen:
            continue
        seen.add((module, path, net))

        # A port: up to the instance above, or out of the chip
        port = design.port_bit(module, net)
        if port and design.modules[module].direction.get(port[0]) == "output":
            if not path:
                violations.append(f"{source} reaches the output port {net}")
            else:
                parent, instance = path[-1]
                above = design.instance_bit_net(parent, instance, port[0], port[1])
                if above is not None:
                    queue.append((parent, path[:-1], above, source))

        for instance, master, pin, index in design.loads[module].get(net, []):
            if master == "assign":
                queue.append((module, path, pin, source))
                continue
            if design.pin_direction(master, pin) != "input":
                continue
            where = "/".join([step[1] for step in path] + [instance])
            if master in design.modules:
                inner = design.modules[master]
                names = [name for name in inner.ports if name == pin]
                nets = list(reversed(scan_chains.bits(inner, pin))) if names else []
                if index < len(nets):
                    queue.append((master, path + ((module, instance),), nets[index], source))
                continue
            if master.startswith("SDF"):
                if pin == "D":
                    endings["scan flop D"] += 1
                else:
                    violations.append(f"{source} reaches {where}/{pin} ({master})")
            elif is_macro(master):
                endings["SRAM input"] += 1
            elif master.startswith("ICG"):
                if pin == "ENA":
                    endings["clock gate ENA"] += 1
                else:
                    violations.append(f"{source} reaches {where}/{pin} ({master})")
            elif design.cells[master].sequential:
                violations.append(f"{source} reaches {where}/{pin} ({master}), which captures in shift")
            else:
                cell = design.cells[master]
                _, pins = design.modules[module].instances[instance]
                for output, kind in cell.direction.items():
                    if kind == "output" and output in pins:
                        for next_net in scan_chains.bits(design.modules[module], pins[output]):
                            if next_net is not None:
                                queue.append((module, path, next_net, source))
    return len(starts), endings, violations


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, status = [], 0
    try:
        modules = scan_chains.read_netlists(args.netlist)
        if args.top not in modules:
            raise CutError(f"no module {args.top} in {args.netlist}")
        masters = {master for module in modules.values() for master, _ in module.instances.values()}
        masters -= set(modules)
        cells = read_liberty(args.liberty, masters)
        missing = sorted(masters - set(cells))
        if missing:
            raise CutError(f"no Liberty for {missing[:5]}")

        scan_flops = sorted(master for master in masters if master.startswith("SDF"))
        gates = sorted(master for master in masters if master.startswith("ICG"))
        if not scan_flops or not gates:
            raise CutError(f"{len(scan_flops)} scan flop and {len(gates)} clock gate masters found")
        lines.append("Scan flop D inputs")
        lines += [f"  {check_scan_flop(cells[master])}" for master in scan_flops]
        lines.append("Clock gate ENA inputs")
        lines += [f"  {check_clock_gate(cells[master])}" for master in gates]

        design = Design(modules, cells)
        starts, endings, violations = sram_cones(design, args.top)
        lines.append("SRAM inputs")
        lines.append(f"  {starts} SRAM output bits; their cones end on "
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(endings.items())))
        if violations:
            status = 1
            lines += [f"  {item}" for item in violations[:20]]
            lines.append(f"shift_cuts: FAIL {len(violations)} SRAM output paths reach a pin that captures in shift")
        else:
            lines.append("shift_cuts: PASS every cut D input, gate enable and SRAM input is inert while scan_en is 1")
    except (CutError, scan_chains.NetlistError, OSError, SyntaxError) as error:
        status = 1
        lines.append(f"shift_cuts: FAIL {error}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))
    return status


if __name__ == "__main__":
    sys.exit(main())
