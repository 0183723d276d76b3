# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Placed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of run 2 (`make picture`): the four
partitions around the spine, which holds the four FEC buffers with their
front ends and the corrector.

## Targets and results

The figures come from runs 1 and 2 (see `runs/runs.rst`), laid out from
the tree at commit `1496a68`. Later commits changed constraints and the
bench and have not yet been rebuilt to GDS. Timing is at 1.0 GHz at SS
(0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, hold at FF.

| target | specification | frl_chan | frl_cluster | state |
|---|---|---|---|---|
| setup, core clock | slack >= 0 | +32.2 ps (routed) | -231.8 ps, -42.6 ps in its own clock group (routed) | top open |
| hold | slack >= 0 | +17.0 ps at FF | +8.5 ps at FF | met in the flow |
| shift mode | slack >= 0 | -37 ps hold at scan_in | not run | open |
| core clock skew across the hierarchy | <= 100 ps | 55 ps inside | 134 ps at SS, 85 ps at FF in flat timing | open |
| SLVT share | <= 28% | 0.3% | 6.2% | met |
| partition utilization | <= 53% | 53.4% (routed) | | open |
| top channel width | <= 10 um | | 2.2 to 9.7 um | met |
| routing layers | M5 / M7 | M1 to M5 | up to M7, but bus wires leave the 30 um corridor | top open |
| static IR drop, flat, at 1.25x workload | <= 3% per rail | 0.40% of the flat drop; within its 0.6% in sign-off | 4.5% on VDD and 4.1% on VSS flat, an estimate | open |
| flat timing across the hierarchy | slack >= 0 | | -42.5 ps setup at SS, -22.4 ps hold at FF | open |
| scan shift through every chain | every chain | 4 chains | 8 chains, 35,448 flops | met |
| memory BIST on every macro | passes on the final netlist | passes on the RTL (20 macros) | gate-level run not yet clean | open |
| sustained throughput | >= 666 groups per 1,000 cycles | | 666 | met |
| cells, planned 26,000 and 20,000 | size check 1.5 x cells | 23,263 at `STAGE_DEPTH` 30 | 48,580 of its own | within the check |
| mutants caught | 85% and 70% | 30 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |

## Status

The design is not signed off. Both levels are placed, routed and streamed
to GDS on the planned floorplan, the testbench passes all ten runs on the
RTL, and the mutant checks pass at both levels.

Closed:

- specification, reference model, review table, RTL of every unit at full
  size, and the self-checking testbench with the power-virus workload;
- synthesis, floorplan, power grid, placement, scan, clock trees, routing and
  GDS of both levels, with timing met at placement (+97 ps and +111 ps);
- the partition's routed functional timing at both corners;
- equivalence of the placed and stitched netlists of both levels with the
  RTL, the four-state reset check, and the scan shift simulation through
  every chain.

Open, with figures in `signoff/pending`:

- the top misses setup after routing and lets neighbour bus wires leave the
  corridor;
- the partition is 0.4 points over its 53% utilization, so its outline must
  grow before RTL freeze;
- the partition's sign-off misses on clock slew, three slew pins, shift-mode
  scan timing and LVS; fixes for the shift timing, the crossings and the
  gate-level reset are committed but not yet rerun;
- flat timing across both levels misses setup by 42.5 ps and hold by
  22.4 ps, and the core clock skew is 134 ps at SS;
- the flat static drop estimate is 4.5% against 3%, most of it on M9
  between the pads;
- the top's whole sign-off has not been run.

The RTL is not frozen.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`
on both levels, the partition's flow through placement with its floorplan
check and equivalence proof, and `signoff run --early` on both levels.
`make signoff` rebuilds every level from the RTL to GDS and runs the whole
sign-off with the project's own scripts.

Each flow stage has its own target (`make place_frl_chan`,
`make route_frl_cluster` and so on) and saves its database under
`build/LEVEL/`. A stage reruns only when the content of its inputs changes.
`build/` may be a link to a larger disk.

## Required tools

- `signoff`, the sign-off command installed on the machine. Only its
  `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which holds every command that names them.
- Verilator 5, Yosys, OpenROAD and KLayout, as installed with the flow
  scripts, the ASAP7 platform under `$FLOW_HOME`, and Python 3.11 with
  pytest and NumPy.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, plan, interface, verification, design review |
| `rtl/` | SystemVerilog, one module a file: `common/`, `top/`, `chan/` |
| `model/` | Python reference model |
| `tb/`, `tests/` | top-level testbench, vector generator and vectors |
| `constraints/` | SDC of both levels and modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `runs/` | table and records of the runs |
| `tools/` | tool layer |
