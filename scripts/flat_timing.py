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
# The shift mode runs the same trees at 10 ns, so its skew is held to the
# same bound.
SHIFT_SKEW_LIMIT_PS = 100.0
RESULT = re.compile(r"^RESULT (\w+) (-?\d+(?:\.\d+)?)(?: (\S+))?$")
CROSSING = re.compile(r"^CROSSING (setup|hold) (\d+) (-?\d+\.\d+) (\S+) (\S+)$")
PORT = re.compile(r"^PORT (\w+) (setup|hold) (-?\d+\.\d+) (\d+) (\S+) (\S+)$")
UNCLOCKED = re.compile(r"^UNCLOCKED (\S+)$")

# Port groups of the top, timed from inputs and to outputs
PORT_GROUPS = [
    ("nbr_xbar_in", "from", "nbr_xbar_in*"),
    ("nbr_xbar_out", "to", "nbr_xbar_out*"),
    ("rx", "from", "rx_*"),
    ("tx", "to", "tx_*"),
    ("ring_in", "from", "ring_in_*"),
    ("ring_out", "to", "ring_out_*"),
    ("scan_in", "from", "scan_in*"),
    ("scan_out", "to", "scan_out*"),
]


# Coupling bound of the top's wires over the partitions
# Each level is extracted alone, so a top wire over a partition is charged
# no coupling to the partition's M5 below it. The bound takes, for each
# layer, the largest capacitance that the platform's extraction rules give a
# wire of it over a whole M5 plane, as if all of it coupled to the
# partition's wires. For setup at SS each such net takes twice that over its
# length there, for wires below that switch the other way; for hold at FF it
# loses it once, for wires that switch with it.
COUPLED_RUNS = [("func", "slow", 2.0), ("func", "fast", -1.0)]
NAME_ENTRY = re.compile(r"^\*\d+\s+\S+\s*$")
OVER_M5 = re.compile(r"^Metal (\d+) OVER 5$")


def layer_capacitance(platform):
    """Return the largest capacitance per micron, in fF, of an M6 or M7 wire over an M5 plane."""
    rules = Path(platform) / "rcx_patterns.rules"
    values = {}
    layer = None
    for line in rules.read_text().splitlines():
        match = OVER_M5.match(line.strip())
        if match:
            layer = f"M{match.group(1)}"
            continue
        if layer is None:
            continue
        if line.startswith("END DIST"):
            layer = None
            continue
        fields = line.split()
        if len(fields) == 4 and layer in ("M6", "M7"):
            values[layer] = max(values.get(layer, 0.0), float(fields[2]) * 1000.0)
    missing = [name for name in ("M6", "M7") if not values.get(name)]
    if missing:
        raise RuntimeError(f"{rules} gives no capacitance over M5 for {', '.join(missing)}")
    return values


def over_partition_loads(path, capacitance):
    """Return each top net's capacitance over the partitions on M6 and M7, in fF."""
    path = Path(path)
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    loads = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise RuntimeError(f"{path}: cannot read '{line}'")
        net, layer, length = fields[0].replace("\\", ""), fields[1], float(fields[2])
        if layer in ("M6", "M7"):
            loads[net] = loads.get(net, 0.0) + capacitance[layer] * length
    if not loads:
        raise RuntimeError(f"{path} lists no net on M6 or M7")
    return loads


def write_coupled_spef(source, target, loads, factor):
    """Copy the top's SPEF with each listed net's ground capacitance changed by factor times its load."""
    names = {}
    changed = 0
    with open(source) as spef, open(target, "w") as out:
        lines = iter(spef)
        in_name_map = False
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_name_map = True
            elif in_name_map and NAME_ENTRY.match(line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif in_name_map and line.strip():
                in_name_map = False
            if not line.startswith("*D_NET"):
                out.write(line)
                continue
            # Gather one net
            block = [line]
            for follow in lines:
                block.append(follow)
                if follow.startswith("*END"):
                    break
            index = line.split()[1]
            load = loads.get(names.get(index, index.replace("\\", "")))
            if load is None:
                out.writelines(block)
                continue
            ground = []
            section = None
            for number, text in enumerate(block):
                if text.startswith("*CAP"):
                    section = "cap"
                elif text.startswith("*RES") or text.startswith("*END"):
                    section = None
                elif section == "cap" and len(text.split()) == 3:
                    ground.append(number)
            total = sum(float(block[n].split()[2]) for n in ground)
            change = factor * load / 1000.0
            if total <= 0.0:
                raise RuntimeError(f"net {names.get(index, index)} has no ground capacitance in {source}")
            scale = max(0.0, (total + change) / total)
            for number in ground:
                item, node, value = block[number].split()
                block[number] = f"{item} {node} {float(value) * scale:.6g}\n"
            header = block[0].split()
            block[0] = f"{header[0]} {header[1]} {max(0.0, float(header[2]) + (scale - 1.0) * total):.6g}\n"
            out.writelines(block)
            changed += 1
    if changed != len(loads):
        missed = sorted(set(loads) - set(names.values()))[:5]
        raise RuntimeError(f"{changed} of {len(loads)} nets over the partitions found in {source}; missing {missed}")
    return changed


def run_session(build, work, platform, mode, corner, timeout, top_spef=None, label="", keep_test_enable=False):
    name = f"{mode}_{corner}{label}"
    groups = " ".join(" ".join(group) for group in PORT_GROUPS)
    environment = dict(os.environ, FLAT_DIR=str(build), FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_REPORT=str(work / f"{name}.rpt"), PLATFORM_DIR=str(platform), FLAT_PORT_GROUPS=groups)
    environment.pop("FLAT_KEEP_TEST_ENABLE", None)
    if keep_test_enable:
        environment["FLAT_KEEP_TEST_ENABLE"] = "1"
    if top_spef is not None:
        environment["FLAT_TOP_SPEF"] = str(top_spef)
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
    results = {"crossing": [], "ports": {}, "unclocked": []}
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = float(match.group(2))
            continue
        match = CROSSING.match(line)
        if match:
            results["crossing"].append((match.group(1), int(match.group(2)), float(match.group(3)),
                                        match.group(4), match.group(5)))
            continue
        match = PORT.match(line)
        if match:
            results["ports"][(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)),
                                                                  match.group(5), match.group(6))
            continue
        match = UNCLOCKED.match(line)
        if match:
            results["unclocked"].append(match.group(1))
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
    parser.add_argument("--coupling-scale", type=float, default=1.0,
                        help="multiplies the coupling bound's loads (a check of the check)")
    parser.add_argument("--no-coupling", action="store_true", help="leave out the coupling bound's runs")
    parser.add_argument("--keep-test-enable", action="store_true",
                        help="hold the clock gates' test enable at 1 in shift, which leaves the registers "
                             "behind them untimed (a check of the check)")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the top's parasitics for the coupling bound
    failures = []
    sessions = [(run[0], run[1], None, "") for run in RUNS if run[0] in arguments.modes]
    if not arguments.no_coupling:
        try:
            capacitance = layer_capacitance(arguments.platform)
            loads = over_partition_loads(build / "frl_cluster" / "final_over_partition_nets.txt", capacitance)
            print(f"coupling bound: M6 {capacitance['M6']:.4f} and M7 {capacitance['M7']:.4f} fF/um over M5, "
                  f"{len(loads)} top nets over the partitions, {sum(loads.values()):.0f} fF there", flush=True)
            for mode, corner, factor in COUPLED_RUNS:
                target = work / f"frl_cluster_coupled_{corner}.spef"
                count = write_coupled_spef(build / "frl_cluster" / "final.spef", target, loads,
                                           factor * arguments.coupling_scale)
                print(f"coupling bound: {target} has {count} nets changed by {factor * arguments.coupling_scale:+.1f} "
                      f"times their capacitance over the partitions", flush=True)
                sessions.append((mode, corner, target, "_coupled"))
        except (OSError, RuntimeError) as error:
            failures.append(f"coupling bound: {error}")

    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        outcomes = list(pool.map(lambda run: run_session(build, work, arguments.platform, run[0], run[1],
                                                         arguments.timeout, run[2], run[3],
                                                         arguments.keep_test_enable), sessions))

    table = []
    for name, results, reason in outcomes:
        if results is None:
            failures.append(f"{name}: {reason}")
            continue
        expected = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_skew_ps", "unclocked_registers",
                    "gated_registers"]
        if results.get("gated_registers") and not results.get("unclocked_registers"):
            expected += ["gated_setup_ps", "gated_hold_ps"]
        expected.append("gate_enables")
        if results.get("gate_enables"):
            expected += ["gate_enable_setup_ps", "gate_enable_hold_ps"]
        missing = [key for key in expected if key not in results]
        if missing:
            failures.append(f"{name}: no {', '.join(missing)} in the log")
            continue
        missing = [f"{group} {kind}" for group, _, _ in PORT_GROUPS for kind in ("setup", "hold")
                   if (group, kind) not in results["ports"]]
        if missing:
            failures.append(f"{name}: no port group figures for {', '.join(missing)} in the log")
            continue
        mode, corner = name.split("_")[:2]
        check = JUDGED[corner]
        table.append((name, results))
        if results[f"{check}_wns_ps"] < 0:
            failures.append(f"{name}: {check} WNS {results[f'{check}_wns_ps']:.1f} ps")
        if mode == "func" and results["clock_skew_ps"] > SKEW_LIMIT_PS:
            failures.append(f"{name}: core clock skew {results['clock_skew_ps']:.1f} ps over {SKEW_LIMIT_PS:.0f}")
        if mode == "shift" and results["clock_skew_ps"] > SHIFT_SKEW_LIMIT_PS:
            failures.append(f"{name}: shift clock skew {results['clock_skew_ps']:.1f} ps over "
                            f"{SHIFT_SKEW_LIMIT_PS:.0f}")
        if results.get("gate_enables") and results[f"gate_enable_{check}_ps"] < 0:
            failures.append(f"{name}: clock gate enable {check} {results[f'gate_enable_{check}_ps']:.1f} ps")
        for group, _, _ in PORT_GROUPS:
            slack, _, start, end = results["ports"][(group, check)]
            if slack < 0:
                failures.append(f"{name}: {group} ports {check} {slack:.1f} ps, {start} -> {end}")
        if results["unclocked_registers"] > 0:
            failures.append(f"{name}: {int(results['unclocked_registers'])} registers without a clock arrival, "
                            f"such as {', '.join(results['unclocked'][:2])}")

    # Print the summary
    print()
    print(f"{'run':20} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'skew':>7} {'unclocked':>10}")
    for name, results in table:
        print(f"{name:20} {results['setup_wns_ps']:10.1f} {results['setup_tns_ps']:10.1f} "
              f"{results['hold_wns_ps']:9.1f} {results['hold_tns_ps']:9.1f} {results['clock_skew_ps']:7.1f} "
              f"{int(results['unclocked_registers']):10d}")
    print(f"times in ps; skew is held to {SKEW_LIMIT_PS:.0f} ps in func and {SHIFT_SKEW_LIMIT_PS:.0f} ps in shift")
    print()
    print("registers behind clock gates and their worst slack:")
    print(f"{'run':20} {'registers':>10} {'setup':>8} {'hold':>8}")
    for name, results in table:
        print(f"{name:20} {int(results['gated_registers']):10d} {results.get('gated_setup_ps', float('nan')):8.1f} "
              f"{results.get('gated_hold_ps', float('nan')):8.1f}")
    print()
    print("clock gate enables and their worst slack:")
    print(f"{'run':20} {'gates':>10} {'setup':>8} {'hold':>8}")
    for name, results in table:
        print(f"{name:20} {int(results['gate_enables']):10d} {results.get('gate_enable_setup_ps', float('nan')):8.1f} "
              f"{results.get('gate_enable_hold_ps', float('nan')):8.1f}")
    for kind in ("setup", "hold"):
        print()
        print(f"worst {kind} slack of each port group, from inputs and to outputs:")
        print(f"{'ports':14} {'count':>5} " + " ".join(f"{name:>18}" for name, _ in table))
        for group, _, _ in PORT_GROUPS:
            count = table[0][1]["ports"][(group, kind)][1] if table else 0
            print(f"{group:14} {count:5d} " + " ".join(f"{results['ports'][(group, kind)][0]:18.1f}"
                                                     for _, results in table))
        for name, results in table:
            if JUDGED[name.split("_")[1]] != kind:
                continue
            group = min(PORT_GROUPS, key=lambda entry: results["ports"][(entry[0], kind)][0])[0]
            slack, _, start, end = results["ports"][(group, kind)]
            print(f"  worst in {name}: {group} {slack:.1f} ps, {start} -> {end}")
    print()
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
    skew = max((r["clock_skew_ps"] for n, r in table if n.startswith("func") and "coupled" not in n),
               default=float("nan"))
    shift_skew = max((r["clock_skew_ps"] for n, r in table if n.startswith("shift")), default=float("nan"))
    enable_setup = min((r["gate_enable_setup_ps"] for n, r in table if n.endswith("slow") and r.get("gate_enables")),
                       default=float("nan"))
    enable_hold = min((r["gate_enable_hold_ps"] for n, r in table if n.endswith("fast") and r.get("gate_enables")),
                      default=float("nan"))
    unclocked = max((int(r["unclocked_registers"]) for n, r in table), default=0)
    summary = (f"setup WNS {worst_setup:.1f} ps (slow), hold WNS {worst_hold:.1f} ps (fast), skew {skew:.1f} ps, "
               f"shift skew {shift_skew:.1f} ps; clock gate enables {enable_setup:.1f} ps setup, "
               f"{enable_hold:.1f} ps hold")
    coupled = {n: r for n, r in table if n.endswith("_coupled")}
    if coupled:
        summary += (f"; with the coupling bound {coupled.get('func_slow_coupled', {}).get('setup_wns_ps', float('nan')):.1f}"
                    f" ps setup, {coupled.get('func_fast_coupled', {}).get('hold_wns_ps', float('nan')):.1f} ps hold")
    bus_hold = min((r["ports"][("nbr_xbar_in", "hold")][0] for n, r in table if n.endswith("fast")),
                   default=float("nan"))
    summary += f"; bus input hold {bus_hold:.1f} ps (fast)"
    if unclocked:
        summary += f"; {unclocked} registers untimed"
    if failures:
        print(f"FAIL flat timing: {summary}")
        return 1
    print(f"PASS flat timing: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
