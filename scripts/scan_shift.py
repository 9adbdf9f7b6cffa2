#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : a pattern shifted through every scan chain
# =============================================================================

import argparse
import os
import subprocess
import sys

import scan_chains
import sim_files

LEVELS = {
    "cube_link":   {"chains": 4,  "bench": "scan_shift_link_tb"},
    "cube_router": {"chains": 20, "bench": "scan_shift_router_tb"},
}
PARTITION_CHAINS = 4
TOP_FIRST_CHAIN = 16


def fail(text):
    print(f"scan_shift: FAIL {text}")
    return 1


def pattern_for(chain):
    """A start marker, the chain's index in five bits, then 0011 repeated."""
    index = [(chain >> bit) & 1 for bit in range(4, -1, -1)]
    return [1, 1, 1, 0] + index + [0, 0, 1, 1] * 4


def predict(path, stimulus):
    """scan_out of one chain in each cycle, with None for an unknown bit.

    The bench changes scan_in a quarter period after the rising edge and
    samples scan_out an eighth before the next one, so falling-edge flops take
    their value inside the same cycle.
    """
    flops = [element for element in path if element[0] == "flop"]
    inverters = len(path) - len(flops)
    state = [None] * len(flops)

    samples = []
    for bit in stimulus:
        for edge in ("fall", "sample", "rise"):
            if edge == "sample":
                value = state[-1] if flops else bit
                if value is not None and inverters % 2:
                    value ^= 1
                samples.append(value)
                continue
            sources = [bit] + state[:-1]
            state = [
                (None if sources[index] is None else sources[index] ^ 1)
                if flops[index][2] == edge else state[index]
                for index in range(len(flops))
            ]
    return samples


def expected_chain(level, chain, reports):
    """Flop names of a chain from the flow's reports, in shift order."""
    if level == "cube_link":
        return reports["cube_link"][chain]["flops"]
    if chain >= TOP_FIRST_CHAIN:
        return reports["cube_router"][chain]["flops"]
    link = chain // PARTITION_CHAINS
    flops = reports["cube_link"][chain % PARTITION_CHAINS]["flops"]
    return [f"u_link{link}/{name}" for name in flops]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; for the top, the top and the partition")
    parser.add_argument("--link-chains", required=True, help="the partition's scan_chains.txt")
    parser.add_argument("--top-chains", help="the top's scan_chains.txt")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    level = LEVELS[args.level]
    work = os.path.abspath(args.work or os.path.join(sim_files.ROOT, "build", "checks", f"scan_shift_{args.level}"))
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(path) for path in args.netlist]

    # Chains from the netlist and from the reports
    try:
        reports = {"cube_link": scan_chains.read_report(args.link_chains)}
        if args.level == "cube_router":
            if not args.top_chains:
                return fail("cube_router needs --top-chains")
            reports["cube_router"] = scan_chains.read_report(args.top_chains)
        for path in netlists:
            if not os.path.isfile(path):
                return fail(f"missing netlist {path}")
        modules = scan_chains.read_netlists(netlists)
        if args.level not in modules:
            return fail(f"no module {args.level} in the netlists")
        tracer = scan_chains.Tracer(modules, scan_chains.cell_ports())
        paths = []
        for chain in range(level["chains"]):
            start, path = tracer.trace(modules[args.level], f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                return fail(f"scan_out[{chain}] starts at {start}, not scan_in[{chain}]")
            paths.append(path)
    except (OSError, scan_chains.NetlistError) as error:
        return fail(str(error))

    misses = []
    for chain, path in enumerate(paths):
        traced = [name for kind, name, _ in path if kind == "flop"]
        try:
            listed = expected_chain(args.level, chain, reports)
        except KeyError:
            return fail(f"chain {chain} is missing from the chain report")
        if traced != listed:
            first = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            misses.append(f"chain {chain} has {len(traced)} flops in the netlist and {len(listed)} in the report, "
                          f"first difference at position {first}")

    # Stimulus and prediction
    patterns = [pattern_for(chain) for chain in range(level["chains"])]
    cycles = max(len(path) for path in paths) + len(patterns[0]) + 4
    stimulus = [[patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for cycle in range(cycles)]
                for chain in range(level["chains"])]
    expected = [predict(paths[chain], stimulus[chain]) for chain in range(level["chains"])]

    stimulus_path = os.path.join(work, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(level["chains"]))) + "\n")

    # Simulation
    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    try:
        files = sim_files.netlist_files(netlists, work)
    except SystemExit as error:
        return fail(str(error))
    files += [os.path.join(sim_files.ROOT, "tests", name)
              for name in ("scan_shift_driver.sv", f"{level['bench']}.sv")]
    file_list = sim_files.write_file_list(files, os.path.join(work, "files.f"))
    log = os.path.join(work, "sim.log")
    runner = os.path.join(sim_files.ROOT, "tools", "sim", "run_bench.sh")
    command = [runner, file_list, level["bench"], log,
               f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}"]
    try:
        result = subprocess.run(command, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"no result within {args.timeout} s, see {log}")
    if result.returncode != 0:
        return fail(f"the simulator exited {result.returncode}, see {log}")

    # Comparison
    try:
        with open(response_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return fail(f"no response from the bench, see {log}")
    if len(lines) != cycles or any(len(line) != level["chains"] for line in lines):
        return fail(f"the bench wrote {len(lines)} samples, not {cycles} of {level['chains']} bits")

    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'invert':>6} {'arrival':>7} {'expected':>8}  result")
    for chain, path in enumerate(paths):
        seen = [line[level["chains"] - 1 - chain].lower() for line in lines]
        want = ["x" if value is None else str(value) for value in expected[chain]]
        flops = sum(1 for element in path if element[0] == "flop")
        falling = sum(1 for element in path if element[0] == "flop" and element[2] == "fall")
        inverting = len(path) % 2
        arrival = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        due = next((cycle for cycle, value in enumerate(want) if value != "x"), None)
        wrong = [cycle for cycle in range(cycles) if seen[cycle] != want[cycle]]
        verdict = "ok" if not wrong else f"{len(wrong)} cycles differ, first {wrong[0]}"
        print(f"{chain:>5} {flops:>6} {falling:>7} {'yes' if inverting else 'no':>6} "
              f"{'-' if arrival is None else arrival:>7} {'-' if due is None else due:>8}  {verdict}")
        if wrong:
            misses.append(f"chain {chain}: {verdict}")

    if misses:
        for miss in misses:
            print(f"scan_shift: {miss}")
        return fail(f"{args.level}: {len(misses)} of {level['chains']} chains wrong")
    print(f"scan_shift: PASS {args.level}: {level['chains']} chains, {cycles} cycles, "
          f"longest {max(len(path) for path in paths)} elements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
