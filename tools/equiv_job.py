#!/usr/bin/env python3
# ==============================================================
#  equiv_job.py
#  Netlist copy and job file for eqcheck
# ==============================================================
import argparse
import re
import sys


def remove_port(text, port):
    """Turn a top port into an internal wire of the same width."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv_job: no port {port} in the netlist")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def tie_pin(text, cell, pin, value):
    """Tie one bus pin of every instance of a cell to a constant."""
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(.*?\);", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)")
    found = 0

    def tie(match):
        nonlocal found
        body, count = connection.subn(f".{pin}({value})", match.group(0))
        found += count
        return body

    text = instance.sub(tie, text)
    if found == 0:
        sys.exit(f"equiv_job: no pin {pin} on any {cell}")
    return text, found


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", nargs="+", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--tie-pin", nargs="*", default=[], help="CELL/PIN=VALUE")
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--setting", nargs="*", default=[], help="KEY=VALUE")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # Netlist copy
    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    for item in args.tie_pin:
        target, value = item.split("=")
        cell, pin = target.split("/")
        text, count = tie_pin(text, cell, pin, value)
        print(f"equiv_job: {pin} tied to {value} on {count} instances of {cell}")
    with open(args.netlist_copy, "w") as copy:
        copy.write(text)

    # Job file
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([args.netlist_copy, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [f"{key}: {value}" for key, value in (item.split("=", 1) for item in args.setting)]
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
