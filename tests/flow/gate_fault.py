#!/usr/bin/env python3
# ==============================================================
#  gate_fault.py
#  Shows the flow gate failing on a damaged route log
# ==============================================================
"""Copies the partition's logs with router markers and unrouted nets added to
the last stage's, runs the gate on the copy, and succeeds only when the gate
fails."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    source = Path(args.build) / "merge_engine"
    damaged = Path(args.build) / "gate_fault" / "merge_engine"
    if damaged.exists():
        shutil.rmtree(damaged)
    damaged.mkdir(parents=True)
    for log in source.glob("*.log"):
        shutil.copy(log, damaged / log.name)

    # The gate reads the last stage that ran
    route_log = damaged / "8_eco.log"
    if not route_log.exists():
        route_log = damaged / "7_route.log"
    text = route_log.read_text(errors="replace")
    text, markers = re.subn(r"^route: \d+ router violations", "route: 12 router violations", text, flags=re.MULTILINE)
    text, unrouted = re.subn(r"^gate: unrouted \d+", "gate: unrouted 3", text, flags=re.MULTILINE)
    if not markers or not unrouted:
        print("gate fault: the route log has no gate lines to damage")
        return 1
    route_log.write_text(text)

    empty = damaged.parent / "pending"
    empty.write_text("")
    result = subprocess.run([sys.executable, "flow/flow_gate.py", "--build", str(damaged.parent),
                             "--pending", str(empty), "merge_engine"], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and "FAIL     flow_drc_merge_engine" in result.stdout \
            and "FAIL     flow_unrouted_merge_engine" in result.stdout:
        print("gate fault: the gate failed on the damaged log, as it must")
        return 0
    print("gate fault: the gate did not fail on the damaged log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
