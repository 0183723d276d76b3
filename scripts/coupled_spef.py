#!/usr/bin/env python3
"""Copy the top's SPEF with the coupling bound on its wires over the partitions."""

import argparse
import sys

from flat_timing import layer_capacitance, over_partition_loads, write_coupled_spef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform folder with rcx_patterns.rules")
    parser.add_argument("--spef", required=True, help="the top's extracted SPEF")
    parser.add_argument("--nets", required=True, help="each net's length over the partitions by layer")
    parser.add_argument("--factor", type=float, required=True, help="times each net's bound to add to its capacitance")
    parser.add_argument("--out", required=True, help="SPEF to write")
    arguments = parser.parse_args()
    try:
        capacitance = layer_capacitance(arguments.platform)
        loads = over_partition_loads(arguments.nets, capacitance)
        count = write_coupled_spef(arguments.spef, arguments.out, loads, arguments.factor)
    except (OSError, RuntimeError) as error:
        print(f"FAIL coupled spef: {error}")
        return 1
    print(f"coupled spef: {arguments.out} has {count} nets changed by {arguments.factor:+.1f} times their "
          f"capacitance over the partitions, {sum(loads.values()):.0f} fF in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
