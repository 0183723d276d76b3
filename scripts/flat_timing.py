#!/usr/bin/env python3
"""Flat timing runs across the hierarchy."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
JUDGED = {"slow": "setup", "fast": "hold"}
SKEW_LIMIT_PS = 100.0
RESULT = re.compile(r"^RESULT (\w+) (-?\d+(?:\.\d+)?)(?: (\S+))?$")
CROSSING = re.compile(r"^CROSSING (setup|hold) (\d+) (-?\d+\.\d+) (\S+) (\S+)$")


def run_session(build, work, platform, mode, corner, timeout):
    name = f"{mode}_{corner}"
    environment = dict(os.environ, FLAT_DIR=str(build), FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_REPORT=str(work / f"{name}.rpt"), PLATFORM_DIR=str(platform))
    log = work / f"{name}.log"
    print(f"starting {name}, log {log}", flush=True)
    with open(log, "w") as output:
        try:
            code = subprocess.run(["sta", "-no_splash", "-exit", str(REPOSITORY / "scripts" / "flat_timing.tcl")],
                                  cwd=REPOSITORY, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"timed out after {timeout} s"
        except FileNotFoundError:
            return name, None, "sta is not installed"
    text = log.read_text(errors="replace")
    if code != 0 or "SESSION DONE" not in text:
        reason = next((line for line in text.splitlines() if line.startswith("FAIL") or line.startswith("Error")),
                      f"exit code {code}")
        return name, None, reason
    results = {"crossing": []}
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = float(match.group(2))
            continue
        match = CROSSING.match(line)
        if match:
            results["crossing"].append((match.group(1), int(match.group(2)), float(match.group(3)),
                                        match.group(4), match.group(5)))
    print(f"finished {name}", flush=True)
    return name, results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with frl_chan/ and frl_cluster/")
    parser.add_argument("--work", default="/tmp/flat_timing", help="logs and reports")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--parallel", type=int, default=2, help="sessions at once, one core each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        runs = [run for run in RUNS if run[0] in arguments.modes]
        outcomes = list(pool.map(lambda run: run_session(build, work, arguments.platform, *run, arguments.timeout), runs))

    failures = []
    table = []
    for name, results, reason in outcomes:
        if results is None:
            failures.append(f"{name}: {reason}")
            continue
        expected = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_skew_ps", "unclocked_registers"]
        missing = [key for key in expected if key not in results]
        if missing:
            failures.append(f"{name}: no {', '.join(missing)} in the log")
            continue
        mode, corner = name.split("_")
        check = JUDGED[corner]
        table.append((name, results))
        if results[f"{check}_wns_ps"] < 0:
            failures.append(f"{name}: {check} WNS {results[f'{check}_wns_ps']:.1f} ps")
        if mode == "func" and results["clock_skew_ps"] > SKEW_LIMIT_PS:
            failures.append(f"{name}: core clock skew {results['clock_skew_ps']:.1f} ps over {SKEW_LIMIT_PS:.0f}")

    # Print the summary
    print()
    print(f"{'run':12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'skew':>7} {'unclocked':>10}")
    for name, results in table:
        print(f"{name:12} {results['setup_wns_ps']:10.1f} {results['setup_tns_ps']:10.1f} "
              f"{results['hold_wns_ps']:9.1f} {results['hold_tns_ps']:9.1f} {results['clock_skew_ps']:7.1f} "
              f"{int(results['unclocked_registers']):10d}")
    print("times in ps; skew is judged in func only, and unclocked registers sit behind held clock gates")
    for name, results in table:
        check = JUDGED[name.split("_")[1]]
        print(f"worst {check} paths across a partition edge, {name}:")
        for kind, rank, slack, start, end in results["crossing"]:
            if kind == check and rank <= 5:
                print(f"  {slack:8.1f}  {start} -> {end}")
    print()
    for failure in failures:
        print(f"  FAIL  {failure}")
    worst_setup = min((r["setup_wns_ps"] for n, r in table if n.endswith("slow")), default=float("nan"))
    worst_hold = min((r["hold_wns_ps"] for n, r in table if n.endswith("fast")), default=float("nan"))
    skew = max((r["clock_skew_ps"] for n, r in table if n.startswith("func")), default=float("nan"))
    unclocked = max((int(r["unclocked_registers"]) for n, r in table), default=0)
    summary = f"setup WNS {worst_setup:.1f} ps (slow), hold WNS {worst_hold:.1f} ps (fast), skew {skew:.1f} ps"
    if unclocked:
        summary += f", {unclocked} shift-mode registers untimed"
    if failures:
        print(f"FAIL flat timing: {summary}")
        return 1
    print(f"PASS flat timing: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
