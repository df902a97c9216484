#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(netlist, ports, top):
    """The netlist without the named output ports, as the reference is written."""
    text = open(netlist).read()
    match = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"equivalence.py: no module {top} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equivalence.py: {netlist} lacks some of the ports {ports}")
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]
    for port in ports:
        text, count = re.subn(rf"^\s*output\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;\s*$", "", text, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence.py: no single declaration of {port} in {netlist}")
        text = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\s*$", "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of the synthesis stages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cells", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so it runs in
    # the real work folder with every input one folder below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    sources = [os.path.abspath(path) for path in args.sources]
    libs = [os.path.abspath(path) for path in args.lib]

    reference = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/findings.txt"]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + sources, cwd=work, check=True)

    with open(os.path.join(inputs, "net.v"), "w") as net:
        net.write(strip_ports(args.netlist, args.remove_port, args.top))

    findings = open(os.path.join(inputs, "findings.txt")).read()
    loose = re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M)
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.ignore_cells:
        lines.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in args.ignore_cells) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        sys.exit(f"equivalence.py: the check ended with {result.returncode}, which is no pass")
    print(f"equivalence.py: {args.netlist} equals the RTL of {args.top}")


if __name__ == "__main__":
    main()
