#!/usr/bin/env python3
# =============================================================================
# reset_xcheck.py : four-state reset simulation of cube_router
# =============================================================================

import argparse
import os
import subprocess
import sys

import sim_files

VERDICT = "reset_xcheck:"


def main():
    parser = argparse.ArgumentParser(description="Control outputs known after reset.")
    parser.add_argument("netlists", nargs="*",
                        help="gate netlists (top and partition); the RTL when none")
    parser.add_argument("--work", default=os.path.join(sim_files.ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    source = "netlist" if args.netlists else "RTL"

    try:
        if args.netlists:
            files = sim_files.netlist_files([os.path.abspath(n) for n in args.netlists], work)
        else:
            files = sim_files.rtl_files()
    except SystemExit as error:
        print(f"reset_xcheck: FAIL {source}: {error}")
        return 1
    files.append(os.path.join(sim_files.ROOT, "tests", "reset_xcheck_tb.sv"))
    file_list = sim_files.write_file_list(files, os.path.join(work, "files.f"))

    log = os.path.join(work, "sim.log")
    runner = os.path.join(sim_files.ROOT, "tools", "sim", "run_bench.sh")
    try:
        result = subprocess.run([runner, file_list, "reset_xcheck_tb", log], timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"reset_xcheck: FAIL {source}: no verdict within {args.timeout} s, see {log}")
        return 1

    verdicts = []
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                if line.startswith(VERDICT):
                    print(line.rstrip())
                    if " PASS " in line or " FAIL " in line:
                        verdicts.append(line)

    if code == 0 and len(verdicts) == 1 and " PASS " in verdicts[0]:
        print(f"reset_xcheck: PASS {source}")
        return 0
    if not verdicts:
        print(f"reset_xcheck: FAIL {source}: the simulator exited {code} without a verdict, see {log}")
    else:
        print(f"reset_xcheck: FAIL {source}: simulator exit {code}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
