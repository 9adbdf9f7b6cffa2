#!/usr/bin/env python3
# =============================================================================
# launch_study.py : ideal tx lane window over SLVT launch structures
# =============================================================================

import argparse
import gzip
import itertools
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy

SUFFIX = "_ASAP7_75t_SL"
PERIOD = 1000.0
HALF = PERIOD / 2
CORNERS = ("SS", "TT", "FF")
STUDY_LOAD = 5.0

# Window after uncertainty: data minus clock within [-25, +7] ps
SETUP_LIMIT = 7.0
HOLD_LIMIT = -25.0
LATE, EARLY = 1.05, 0.95

# =============================================================================
# Candidate cells
# =============================================================================
FLOP_SIZES = ("x1", "x2", "x3")
PIN_BUFFERS = ("BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10",
               "BUFx12", "BUFx12f", "BUFx16f", "BUFx24", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
NAND_SIZES = ("xp33", "xp5", "xp67", "x1", "x1p5", "x2")

# The inverted leaf clocks the falling flops of all 32 data lanes and of
# tx_clk, so each inverter is timed driving 66 flop clock pins. INVx1 and
# smaller are left out, because they cannot drive that load.
LEAF_INVERTERS = ("INVx2", "INVx3", "INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13")
LEAF_FANOUT = 66
LEAF_SLEW_LIMIT = 60.0   # clock-pin slew at TT that sign-off accepts on ASAP7

# -----------------------------------------------------------------------------
# Merges
# -----------------------------------------------------------------------------
# Each merge has two terms, and each term takes one flop of the rising pair
# and one of the falling pair. The signals of a term are fixed by the merge's
# polarity, so that the pin is rise ^ fall behind a non-inverting buffer: an
# AO22 or a NAND2 pair takes rise_true with fall_comp and rise_comp with
# fall_true, and the inverting AOI22 takes rise_true with fall_true and
# rise_comp with fall_comp.
TERM_SIGNALS = {
    False: (("rise_true", "fall_comp"), ("rise_comp", "fall_true")),
    True:  (("rise_true", "fall_true"), ("rise_comp", "fall_comp")),
}


class Merge:
    def __init__(self, kind, sizes):
        self.kind = kind
        self.sizes = sizes
        self.inverting = kind == "AOI22"
        if kind == "NAND2":
            self.cells = [f"NAND2{sizes[0]}", f"NAND2{sizes[1]}"]
            self.name = f"NAND2{sizes[0]}-NAND2{sizes[1]}"
            self.terms = (("a.A", "a.B"), ("b.A", "b.B"))
        else:
            self.cells = [f"{kind}{sizes[0]}"]
            self.name = self.cells[0]
            self.terms = (("A1", "A2"), ("B1", "B2"))

    def pins(self, mapping):
        """Signal on each input pin, with the rising flop on pin mapping[term] of each term."""
        assigned = {}
        for term, rising_pin in enumerate(mapping):
            rising, falling = TERM_SIGNALS[self.inverting][term]
            pin_rise = self.terms[term][rising_pin]
            pin_fall = self.terms[term][1 - rising_pin]
            assigned[pin_rise], assigned[pin_fall] = rising, falling
        return assigned

    def mapping_text(self, mapping):
        assigned = self.pins(mapping)
        return " ".join(f"{pin}={assigned[pin]}" for term in self.terms for pin in term)


MERGES = ([Merge("AO22", (size,)) for size in ("x1", "x2")]
          + [Merge("AOI22", (size,)) for size in ("xp33", "xp5", "x1")]
          + [Merge("NAND2", sizes) for sizes in itertools.product(NAND_SIZES, repeat=2)])
MAPPINGS = list(itertools.product((0, 1), repeat=2))


class Structure:
    """Merge, pin mapping and pin buffer of one lane, without its flops."""

    def __init__(self, merge, mapping, buffer):
        self.merge, self.mapping, self.buffer = merge, mapping, buffer

    def text(self):
        return f"{self.merge.name} [{self.merge.mapping_text(self.mapping)}] {self.buffer}"


STRUCTURES = [Structure(merge, mapping, buffer)
              for merge in MERGES for mapping in MAPPINGS for buffer in PIN_BUFFERS]

# =============================================================================
# Logic of each structure
# =============================================================================
def liberty_functions(libs, names):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in text.split("cell (")[1:]:
            name = chunk.split(")", 1)[0].strip()
            if name not in names:
                continue
            found = re.search(r'pin \(Y\)\s*\{[^{}]*?function : "([^"]+)"', chunk)
            if found:
                functions[name] = found.group(1)
    missing = sorted(set(names) - set(functions))
    if missing:
        sys.exit(f"launch_study: no function in the Liberty for {' '.join(missing)}")
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(values)))


def check_logic(libs):
    """Every structure must put rise ^ fall on the pin for every pair of bits."""
    names = {cell + SUFFIX for merge in MERGES for cell in merge.cells}
    names |= {buffer + SUFFIX for buffer in PIN_BUFFERS}
    functions = liberty_functions(libs, names)
    for structure in STRUCTURES:
        merge = structure.merge
        for rise, fall in itertools.product((False, True), repeat=2):
            signals = {"rise_true": rise, "rise_comp": not rise,
                       "fall_true": fall, "fall_comp": not fall}
            pins = {pin: signals[signal] for pin, signal in merge.pins(structure.mapping).items()}
            if merge.kind == "NAND2":
                first = functions[merge.cells[0] + SUFFIX]
                second = functions[merge.cells[1] + SUFFIX]
                a = evaluate(first, {"A": pins["a.A"], "B": pins["a.B"]})
                b = evaluate(first, {"A": pins["b.A"], "B": pins["b.B"]})
                merged = evaluate(second, {"A": a, "B": b})
            else:
                merged = evaluate(functions[merge.cells[0] + SUFFIX], pins)
            pin = evaluate(functions[structure.buffer + SUFFIX], {"A": merged})
            if pin != (rise != fall):
                sys.exit(f"launch_study: {structure.text()} does not give rise ^ fall")


# =============================================================================
# Study netlist
# =============================================================================
# Each half lane holds one structure with the flop pair of one edge. The
# other pair's merge pins hang on an undriven net, so that every output has
# one launch edge and its arrivals can be read at the pin. The arcs of one
# edge do not depend on the other pair's flops. An input port would not do,
# because the timer gives an unclocked input an arrival of 0.
class HalfLane:
    def __init__(self, structure, edge, scheme, flop):
        self.structure, self.edge, self.scheme, self.flop = structure, edge, scheme, flop
        self.clock = "clk"

    def flop_cell(self):
        kind = "DFFLQN" if self.scheme == "DFFLQN" else "DFFHQN"
        return f"{kind}{self.flop}"


SCHEMES = ["DFFHQN"] + ["DFFLQN"] + list(LEAF_INVERTERS)


def half_lanes():
    lanes = []
    for index, structure in enumerate(STRUCTURES):
        for flop in FLOP_SIZES:
            lanes.append(HalfLane(index, "rise", "DFFHQN", flop))
            for scheme in SCHEMES[1:]:
                lanes.append(HalfLane(index, "fall", scheme, flop))
    return lanes


def lane_cells(number, lane):
    structure = STRUCTURES[lane.structure]
    merge = structure.merge
    pins = merge.pins(structure.mapping)
    edge_signals = {f"{lane.edge}_true": f"t{number}", f"{lane.edge}_comp": f"c{number}"}
    net = {pin: edge_signals.get(signal, "idle") for pin, signal in pins.items()}
    lines = [f"wire t{number}, c{number}, m{number};"]
    for position, name in enumerate((f"t{number}", f"c{number}")):
        lines.append(f"{lane.flop_cell()}{SUFFIX} q{number}_{position} "
                     f"(.CLK({lane.clock}), .D(1'b0), .QN({name}));")
        lines.append(f"XNOR2xp5{SUFFIX} x{number}_{position} (.A({name}), .B(1'b0), .Y());")
    if merge.kind == "NAND2":
        first, second = (cell + SUFFIX for cell in merge.cells)
        lines.append(f"wire a{number}, b{number};")
        lines.append(f"{first} na{number} (.A({net['a.A']}), .B({net['a.B']}), .Y(a{number}));")
        lines.append(f"{first} nb{number} (.A({net['b.A']}), .B({net['b.B']}), .Y(b{number}));")
        lines.append(f"{second} nm{number} (.A(a{number}), .B(b{number}), .Y(m{number}));")
    else:
        ports = ", ".join(f".{pin}({net[pin]})" for term in merge.terms for pin in term)
        lines.append(f"{merge.cells[0]}{SUFFIX} gm{number} ({ports}, .Y(m{number}));")
    lines.append(f"{structure.buffer}{SUFFIX} gp{number} (.A(m{number}), .Y(o{number}));")
    return lines


def write_netlist(path, lanes):
    body = ["wire idle;"]

    # Inverted leaves
    pads = 0
    for inverter, flop in itertools.product(LEAF_INVERTERS, FLOP_SIZES):
        members = [lane for lane in lanes if lane.scheme == inverter and lane.flop == flop]
        per_leaf = LEAF_FANOUT // 2
        for start in range(0, len(members), per_leaf):
            leaf = f"leaf_{inverter}_{flop}_{start // per_leaf}"
            body.append(f"wire {leaf};")
            body.append(f"{inverter}{SUFFIX} {leaf}_cell (.A(clk), .Y({leaf}));")
            group = members[start:start + per_leaf]
            for lane in group:
                lane.clock = leaf
            for _ in range(LEAF_FANOUT - 2 * len(group)):
                body.append(f"DFFHQN{flop}{SUFFIX} pad{pads} (.CLK({leaf}), .D(1'b0), .QN());")
                pads += 1

    # Lanes
    for number, lane in enumerate(lanes):
        body += lane_cells(number, lane)
    ports = ", ".join(f"output o{number}" for number in range(len(lanes)))
    with open(path, "w") as handle:
        handle.write("// generated by scripts/launch_study.py\n")
        handle.write(f"module launch_study (input clk, {ports});\n")
        handle.write("\n".join(body) + "\nendmodule\n")


# =============================================================================
# Timer
# =============================================================================
# The clock is propagated from a 30 ps edge at clk, so an inverted leaf adds
# its own delay and slew. Each row gives the arrivals at the pin buffer's
# output, which has no wire to the port, and those at the launch flops'
# clock pin, from which the launch delay is taken.
STA_SCRIPT = """\
foreach lef $::env(STUDY_LEFS) {{ read_lef $lef }}
foreach lib $::env(STUDY_LIBS) {{ read_liberty $lib }}
read_verilog {netlist}
link_design launch_study
create_clock -name clk -period {period} [get_ports clk]
set_input_transition 30 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load {load} [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
sta::find_timing_cmd 1
set out [open {result} w]
foreach port [get_ports o*] {{
  set name [get_name $port]
  set number [string range $name 1 end]
  set pin_driver [get_pins gp${{number}}/Y]
  set clock_pin [get_pins q${{number}}_0/CLK]
  set row $name
  foreach property {{arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall}} {{
    lappend row [get_property $pin_driver $property]
  }}
  foreach property {{arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall
                     slew_max_rise slew_max_fall}} {{
    lappend row [get_property $clock_pin $property]
  }}
  puts $out $row
}}
close $out
"""


def run_corner(timer, lefs, work, corner, load, libs, netlist, count):
    tag = f"{corner}_{load:g}fF"
    result = os.path.join(work, f"arcs_{tag}.txt")
    script = os.path.join(work, f"study_{tag}.tcl")
    if os.path.exists(result):
        os.remove(result)
    with open(script, "w") as handle:
        handle.write(STA_SCRIPT.format(netlist=netlist, result=result, period=PERIOD, load=load))
    environment = dict(os.environ, STUDY_LIBS=" ".join(libs), STUDY_LEFS=" ".join(lefs))
    with open(os.path.join(work, f"study_{tag}.log"), "w") as log:
        done = subprocess.run(timer + [script], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.exists(result):
        sys.exit(f"launch_study: timing at {tag} failed, see study_{tag}.log")

    rows = numpy.full((count, 10), numpy.nan)
    with open(result) as handle:
        for line in handle:
            fields = line.split()
            try:
                number = int(fields[0][1:])
                values = [float(value) for value in fields[1:]]
            except (ValueError, IndexError):
                sys.exit(f"launch_study: unparsed line {line!r} at {tag}")
            if len(values) != 10 or not 0 <= number < count:
                sys.exit(f"launch_study: unparsed line {line!r} at {tag}")
            if not all(math.isfinite(value) for value in values):
                sys.exit(f"launch_study: no path to {fields[0]} at {tag}")
            rows[number] = values
    missing = numpy.flatnonzero(numpy.isnan(rows[:, 0]))
    if len(missing):
        sys.exit(f"launch_study: no path to o{missing[0]} at {tag} ({len(missing)} ports)")
    return rows


# =============================================================================
# Window slack
# =============================================================================
def launch_arcs(lanes, rows):
    """Late and early data and clock figures of each half lane, from its flops' clock pin.

    The inverted leaf's delay is taken out with the clock pin's arrival, so it
    carries no derate. It is common to the data lanes and tx_clk, and the
    timer's reconvergence credit removes it in the same way."""
    falling_flop = numpy.array([lane.scheme == "DFFLQN" for lane in lanes])
    offset_late = numpy.where(falling_flop, rows[:, 6], rows[:, 4])
    offset_early = numpy.where(falling_flop, rows[:, 7], rows[:, 5])
    rise_late, rise_early = rows[:, 0] - offset_late, rows[:, 1] - offset_early
    fall_late, fall_early = rows[:, 2] - offset_late, rows[:, 3] - offset_early
    clock_rise = numpy.array([lane.edge == "rise" for lane in lanes])
    return {
        "data_late": numpy.maximum(rise_late, fall_late),
        "data_early": numpy.minimum(rise_early, fall_early),
        "clock_late": numpy.where(clock_rise, rise_late, fall_late),
        "clock_early": numpy.where(clock_rise, rise_early, fall_early),
        "leaf_slew": numpy.where(falling_flop, rows[:, 9], rows[:, 8]),
        "leaf_delay": offset_late - numpy.where(clock_rise, 0.0, HALF),
    }


def window_slack(data_late, data_early, clock_late, clock_early):
    setup = SETUP_LIMIT - (LATE * data_late - EARLY * clock_early)
    hold = EARLY * data_early - LATE * clock_late - HOLD_LIMIT
    return numpy.minimum(setup, hold)


def scheme_tables(lanes, arcs):
    """Figures of every scheme as arrays over structure, flop size and corner."""
    index = {(lane.structure, lane.scheme, lane.flop): number for number, lane in enumerate(lanes)}
    tables = {}
    for scheme in SCHEMES:
        numbers = numpy.array([[index[(structure, scheme, flop)] for flop in FLOP_SIZES]
                               for structure in range(len(STRUCTURES))])
        tables[scheme] = {key: numpy.stack([arcs[corner][key][numbers] for corner in CORNERS], axis=-1)
                          for key in arcs[CORNERS[0]]}
    return tables


OBJECTIVES = ("worst",) + CORNERS


def best_edges(table, chunk=24):
    """Best slack of every data and clock structure pair on one scheme, over both lanes' flop sizes."""
    count = len(STRUCTURES)
    best = numpy.empty((len(OBJECTIVES), count, count), dtype=numpy.float32)
    clock_late = table["clock_late"][None, None, :, :, :]
    clock_early = table["clock_early"][None, None, :, :, :]
    for start in range(0, count, chunk):
        stop = min(start + chunk, count)
        data_late = table["data_late"][start:stop, :, None, None, :]
        data_early = table["data_early"][start:stop, :, None, None, :]
        slack = window_slack(data_late, data_early, clock_late, clock_early).astype(numpy.float32)
        best[0, start:stop] = slack.min(axis=-1).max(axis=(1, 3))
        for position in range(len(CORNERS)):
            best[1 + position, start:stop] = slack[..., position].max(axis=(1, 3))
    return best


def pair_figures(tables, data, clock, schemes, objective):
    """Flop sizes and corner slacks of one pair, with its falling scheme chosen for the objective."""
    def choose(scheme):
        table = tables[scheme]
        slack = window_slack(table["data_late"][data][:, None, :], table["data_early"][data][:, None, :],
                             table["clock_late"][clock][None, :, :],
                             table["clock_early"][clock][None, :, :])
        score = slack.min(axis=-1) if objective == 0 else slack[..., objective - 1]
        data_flop, clock_flop = numpy.unravel_index(numpy.argmax(score), score.shape)
        return score.max(), data_flop, clock_flop, slack[data_flop, clock_flop]

    rising = choose("DFFHQN")
    falling = max((choose(scheme) + (scheme,) for scheme in schemes), key=lambda option: option[0])
    return rising, falling


def lane_text(structure, rising_flop, falling_flop, scheme):
    rise = f"DFFHQN{FLOP_SIZES[rising_flop]}"
    if scheme == "DFFLQN":
        fall = f"DFFLQN{FLOP_SIZES[falling_flop]}"
    else:
        fall = f"DFFHQN{FLOP_SIZES[falling_flop]} on {scheme}"
    return f"{rise} / {fall} / {STRUCTURES[structure].text()}"


# =============================================================================
# Report
# =============================================================================
def describe(title, tables, data, clock, schemes, objective, out):
    rising, falling = pair_figures(tables, data, clock, schemes, objective)
    corners = numpy.minimum(rising[3], falling[3])
    figures = "  ".join(f"{corner} {value:+6.1f}" for corner, value in zip(CORNERS, corners))
    print(f"{title}\n  slack     {figures}   (rising edge "
          + " ".join(f"{value:+.1f}" for value in rising[3]) + ", falling edge "
          + " ".join(f"{value:+.1f}" for value in falling[3]) + ")", file=out)
    print(f"  data      {lane_text(data, rising[1], falling[1], falling[4])}", file=out)
    print(f"  tx_clk    {lane_text(clock, rising[2], falling[2], falling[4])}", file=out)
    return corners


def structure_index(merge_name, mapping, buffer):
    for index, structure in enumerate(STRUCTURES):
        if (structure.merge.name, structure.mapping, structure.buffer) == (merge_name, mapping, buffer):
            return index
    sys.exit(f"launch_study: no structure {merge_name} {buffer}")


def sdc_load(path):
    """Load that the partition's constraints put on the tx pins."""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_load\s+([0-9.]+)\s+\[(all_outputs|get_ports[^\]]*tx_)", line)
            if found:
                return float(found.group(1))
    sys.exit(f"launch_study: no set_load on the tx pins in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timer", required=True, help="timing command that takes a Tcl script")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--sdc", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner.lower()}", required=True, nargs="+")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    libs = {corner: getattr(arguments, f"libs_{corner.lower()}") for corner in CORNERS}
    check_logic(libs["SS"])

    # Timing runs
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    lanes = half_lanes()
    netlist = os.path.join(work, "launch_study.v")
    write_netlist(netlist, lanes)
    timer = arguments.timer.split()
    loads = sorted({STUDY_LOAD, sdc_load(arguments.sdc)})
    runs = list(itertools.product(loads, CORNERS))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {run: pool.submit(run_corner, timer, arguments.lefs, work, run[1], run[0],
                                    libs[run[1]], netlist, len(lanes)) for run in runs}
        rows = {run: future.result() for run, future in futures.items()}

    present_data = structure_index("AO22x2", (0, 0), "BUFx4f")
    present_clock = structure_index("AO22x1", (0, 0), "BUFx2")
    with open(arguments.report, "w") as out:
        print("Ideal lane window slack in ps (SLVT, 30 ps clock slew at the leaf, no wires)", file=out)
        print(f"Half lanes timed: {len(lanes)} at each corner, {len(STRUCTURES)} structures", file=out)
        print("Lanes are given as rising flops / falling flops / merge [pins] buffer", file=out)
        for load in loads:
            arcs = {corner: launch_arcs(lanes, rows[(load, corner)]) for corner in CORNERS}
            tables = scheme_tables(lanes, arcs)
            names = []
            if load == STUDY_LOAD:
                names.append("study load")
            if load == sdc_load(arguments.sdc):
                names.append("set_load of the partition")
            label = " and ".join(names)
            print(f"\n=== Pin load {load:g} fF ({label})", file=out)

            # Inverted leaves
            print("\nInverted leaf at 66 flops, at TT: worst clock-pin slew over the flop sizes, delay to DFFHQNx1", file=out)
            allowed = ["DFFLQN"]
            for inverter in LEAF_INVERTERS:
                table = tables[inverter]
                slew = table["leaf_slew"][..., CORNERS.index("TT")].max()
                delay = table["leaf_delay"][:, 0, CORNERS.index("TT")].max()
                kept = slew <= LEAF_SLEW_LIMIT
                if kept:
                    allowed.append(inverter)
                print(f"  {inverter:<8} slew {slew:5.1f} ps  delay {delay:5.1f} ps"
                      f"{'' if kept else '  (over 60 ps, dropped)'}", file=out)

            rising = best_edges(tables["DFFHQN"])
            falling = {scheme: best_edges(tables[scheme]) for scheme in allowed}
            falling_all = numpy.max(numpy.stack([falling[scheme] for scheme in allowed]), axis=0)
            pairs = numpy.minimum(rising, falling_all)
            plain = numpy.minimum(rising, falling["DFFLQN"])

            for objective, name in enumerate(OBJECTIVES):
                data, clock = numpy.unravel_index(numpy.argmax(pairs[objective]), pairs[objective].shape)
                title = "Best by worst corner" if objective == 0 else f"Best at {name} alone"
                print(file=out)
                describe(title, tables, data, clock, allowed, objective, out)

            data, clock = numpy.unravel_index(numpy.argmax(plain[0]), plain[0].shape)
            print(file=out)
            describe("Best by worst corner without an inverted leaf", tables, data, clock,
                     ["DFFLQN"], 0, out)

            same = numpy.diagonal(pairs[0])
            data = int(numpy.argmax(same))
            print(file=out)
            describe("Best by worst corner with tx_clk built as the data lanes' structure",
                     tables, data, data, allowed, 0, out)

            print(file=out)
            print("Present layout (flops x1 on data, x2 on tx_clk, DFFLQN falling)", file=out)
            for structure, flop, role in ((present_data, 0, "data"), (present_clock, 1, "tx_clk")):
                print(f"  {role:<9} {lane_text(structure, flop, flop, 'DFFLQN')}", file=out)
            present = []
            for scheme in ("DFFHQN", "DFFLQN"):
                table = tables[scheme]
                present.append(window_slack(table["data_late"][present_data][0],
                                            table["data_early"][present_data][0],
                                            table["clock_late"][present_clock][1],
                                            table["clock_early"][present_clock][1]))
            corners = numpy.minimum(*present)
            print("  slack     " + "  ".join(f"{corner} {value:+6.1f}"
                                             for corner, value in zip(CORNERS, corners)), file=out)

            print("\nTen best pairs by worst corner (data structure | tx_clk structure)", file=out)
            order = numpy.argsort(pairs[0], axis=None)[::-1][:10]
            for flat in order:
                data, clock = numpy.unravel_index(flat, pairs[0].shape)
                print(f"  {pairs[0][data, clock]:+6.1f}  {STRUCTURES[data].text()} | "
                      f"{STRUCTURES[clock].text()}", file=out)

    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
