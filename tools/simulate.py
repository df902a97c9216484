#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--filelist", action="append", default=[], help="file of sources, one a line")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE")
    parser.add_argument("--plusarg", action="append", default=[], help="run-time argument, without the +")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", action="store_true", help="cell models without timing")
    parser.add_argument("--random-start", metavar="MODULE", help="registers of MODULE start at random values")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--log")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()

    # COMMAND
    command = ["poppy", "sim", "--top", args.top, "--seed", str(args.seed), "--threads", str(args.threads)]
    for path in args.filelist:
        command += ["-f", path]
    for name in args.define:
        command += ["-D", name]
    for path in args.include:
        command += ["-I", path]
    if args.netlist:
        command.append("-nospecify")
    if args.random_start:
        command += [f"--two-state=random:{args.seed}", "--two-state-module", args.random_start]
    command += args.sources
    command += ["+" + word for word in args.plusarg]

    # RUN
    # A time-out or a run that cannot start fails like a failed assertion.
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"simulate.py: {error}")
        return 2
    if args.log:
        with open(args.log, "w") as log:
            log.write(result.stdout)
    sys.stdout.write(result.stdout)

    # The simulator exits 0 after a bench prints its own failure verdict.
    if result.returncode == 0 and any(line.startswith("BENCH FAIL") for line in result.stdout.splitlines()):
        return 1
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
