#!/usr/bin/env python3
# ==============================================================
#  flow_gate.py
#  Integration gate on the flow's own reports
# ==============================================================
"""Fails on a flow miss that signoff/pending does not list.

Items, each under a key without a colon: flow_sdc_LEVEL (a constraint that
matches nothing), flow_unconstrained_LEVEL, flow_placement_LEVEL (an
illegal cell or macro), flow_supply_LEVEL, flow_unrouted_LEVEL,
flow_drc_LEVEL (router markers), flow_setup_LEVEL and flow_hold_LEVEL
(negative slack at any corner of the last stage reached).
"""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("eco", "8_eco.log"),
    ("route", "7_route.log"),
    ("cts", "6_cts.log"),
    ("place", "5_place.log"),
]
EARLY_LOGS = ["2_floorplan.log", "3_pdn.log", "4_scan.log", "5_place.log", "6_cts.log", "7_route.log", "8_eco.log"]

UNMATCHED = re.compile(r"(not found|matches nothing|no such (port|pin|cell|net|clock))", re.IGNORECASE)
PLACEMENT = re.compile(r"\[ERROR DPL|check_placement.*(fail|violation)|overlap", re.IGNORECASE)
SUPPLY = re.compile(r"\[(ERROR|WARNING) PSM-|unconnected (power|ground|supply)", re.IGNORECASE)


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        keys[key] = reason.strip()
    return keys


def last_figures(text, stage):
    figures = None
    for line in text.splitlines():
        if line.startswith("figures: stage "):
            words = line.split()[1:]
            pairs = dict(zip(words[0::2], words[1::2]))
            if pairs.get("stage") == stage:
                figures = pairs
    return figures


def gate_level(build, level):
    folder = Path(build) / level
    items = {}
    stage = None
    for name, log in STAGES:
        if (folder / log).exists():
            stage = name
            break
    if stage is None:
        return None, {f"flow_run_{level}": "no stage log found"}

    for log in EARLY_LOGS:
        path = folder / log
        if not path.exists():
            continue
        text = path.read_text(errors="replace")
        unmatched = [line for line in text.splitlines() if UNMATCHED.search(line) and "WARNING" in line.upper()]
        if unmatched:
            items[f"flow_sdc_{level}"] = f"{len(unmatched)} unmatched names in {log}: {unmatched[0].strip()}"
        placement = [line for line in text.splitlines() if PLACEMENT.search(line)]
        if placement:
            items[f"flow_placement_{level}"] = f"{log}: {placement[0].strip()}"
        supply = [line for line in text.splitlines() if SUPPLY.search(line)]
        if supply:
            items[f"flow_supply_{level}"] = f"{log}: {supply[0].strip()}"

    text = (folder / dict(STAGES)[stage]).read_text(errors="replace")
    figures_stage = {"eco": "eco", "route": "route", "cts": "cts", "place": None}[stage]
    if figures_stage:
        figures = last_figures(text, figures_stage)
        if figures is None:
            return stage, {f"flow_run_{level}": f"no figures line for stage {stage}"}
        for kind in ("setup", "hold"):
            worst = min(float(value) for key, value in figures.items() if key.startswith(f"{kind}_wns_"))
            if worst < 0:
                items[f"flow_{kind}_{level}"] = f"{kind} WNS {worst:.1f} ps at stage {stage}"
    else:
        match = re.findall(r"^wns max (-?[\d.]+)", text, re.MULTILINE)
        if not match:
            return stage, {f"flow_run_{level}": "no wns line in the placement log"}
        if float(match[-1]) < 0:
            items[f"flow_setup_{level}"] = f"setup WNS {float(match[-1]):.1f} ps at placement"

    if stage in ("route", "eco"):
        markers = re.findall(r"^route: (\d+) router violations", text, re.MULTILINE)
        unrouted = re.findall(r"^gate: unrouted (\d+)", text, re.MULTILINE)
        block = re.search(r"^gate: check_setup begin\n(.*?)^gate: check_setup end", text, re.MULTILINE | re.DOTALL)
        if not markers or not unrouted or block is None:
            return stage, {f"flow_run_{level}": "route log lacks the gate lines"}
        if int(markers[-1]):
            items[f"flow_drc_{level}"] = f"{markers[-1]} router markers"
        if int(unrouted[-1]):
            items[f"flow_unrouted_{level}"] = f"{unrouted[-1]} unrouted nets"
        # A forwarded clock on an output port carries no output delay: its
        # own data counts from it
        forwarded = set()
        sdc = Path("constraints") / f"{level}.func.sdc"
        if sdc.exists():
            forwarded = set(re.findall(r"create_generated_clock .*\[get_ports (\S+?)\]", sdc.read_text()))
        lines = [line for line in block.group(1).splitlines() if line.strip() and "ODB-" not in line]
        named = [line.strip() for line in lines if not line.startswith("Warning")]
        if any(name not in forwarded for name in named) or (lines and not named):
            items[f"flow_unconstrained_{level}"] = " ".join(line.strip() for line in lines)
    return stage, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = 0
    for level in args.levels:
        stage, items = gate_level(args.build, level)
        print(f"{level}: last stage {stage}")
        for key, detail in sorted(items.items()):
            if key in listed:
                print(f"  pending  {key}: {detail}")
            else:
                print(f"  FAIL     {key}: {detail}")
                failed += 1
        for key in sorted(listed):
            if key.startswith("flow_") and key.endswith(f"_{level}") and key not in items:
                print(f"  note     {key} is listed but nothing fails under it")
    print("FLOW GATE FAIL" if failed else "FLOW GATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
