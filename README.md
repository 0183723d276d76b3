# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Routed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of the release run (`make picture`),
with its macros and its signal wires on M6 (blue) and M7 (pink): the four
partitions around the spine, the four FEC buffers in the spine, the spine's
nets that detour over the partitions where the spine's horizontal tracks run
out, and the neighbour bus over the east partitions.

## Targets and results

The figures come from the release run: both levels built from an empty
build folder at commit `9552054` and rebuilt through their final stage at
commit `70d3870` (only the GDS merge changed; the DEFs and netlists came out
byte for byte the same), then signed off with `--record` and checked with
every own script at commit `70d3870` (the top's scan shift with the
script of commit `8f535c6`, which stubs a decap cell that the kit's models
leave out). Timing is at 1.0 GHz at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty, hold at FF.

| target | specification | frl_chan | frl_cluster | state |
|---|---|---|---|---|
| setup, core clock, both modes | slack >= 0 | +24.0 ps (sign-off) | +31.6 ps (sign-off) | met |
| hold, both modes | slack >= 0 | +12.6 ps at FF (sign-off) | +6.6 ps at FF (sign-off) | met |
| flat timing across the hierarchy | slack >= 0 | | func: +43.8 ps setup at SS, +2.1 ps hold at FF; shift: +130.1 ps, +4.1 ps | met |
| core clock skew across the hierarchy | <= 100 ps | | 84.2 ps at SS in flat timing | met |
| clock slew at TT | <= 60 ps | 24.0 ps | 31.3 ps | met |
| slew, capacitance | Liberty limits | met | met | met |
| clock-domain crossings | every crossing listed and of its scheme | met | met | met |
| SLVT share | <= 28% | 0.6% | 4.2% | met |
| partition utilization | <= 53% | 52.3% (routed) | | met |
| top channel width | <= 10 um | | 2.16 to 9.72 um | met |
| routing layers | M5 / M7 | M1 to M5 | up to M7, but 4,041 neighbour bus wire pieces leave the 30 um corridor | top open |
| static IR drop at workload power, each level | 0.5% / 1.9% | 0.41% VDD, 0.44% VSS (sign-off) | 1.47% VDD, 1.28% VSS (sign-off) | met |
| static IR drop, flat, at 1.25x workload | <= 3% per rail | | 2.50% on VDD, 2.59% on VSS, worst in the north strip beside the corridor | met |
| scan shift through every chain | every chain | 4 chains, 5,968 flops | 8 chains, 35,471 flops | met |
| memory BIST on every macro | passes on the final netlist | passes (gate-level sign-off) | passes (gate-level sign-off) | met |
| four-state outputs after reset | no control output unknown | | 23 outputs known | met |
| sustained throughput | >= 666 groups per 1,000 cycles | | 666 | met |
| coverage, lines and branches | >= 90% | 98.7%, 97.1% | 99.3%, 98.3% | met |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| DRC and LVS | no marker beyond a stock block's | met | LVS met; DRC finds 2 markers of rule V0.M1.AUX.3 | top open |
| die area | 14,560 / 97,955 um2 | 14,559 um2 | 97,954 um2 | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, recorded | SIGNOFF FAIL: gatesim, drc, levels | top open |

## Status

The design is not signed off. The partition `frl_chan` gives SIGNOFF PASS
in the release run, with its figures recorded in `runs/signoff.csv`. The top
`frl_cluster` gives SIGNOFF FAIL on three checks, all listed in
`signoff/pending`: two DRC markers of rule V0.M1.AUX.3 from the router's pin
access, a gate-level fec run that the bench's ring reset check broke (fixed
in the bench: the gate-level runs then passed, 24 of 24, on the same build
at commit `4f2e03e`), and the levels check, which
ran before the partition's run had judged its GDS because both ran side by
side (`make signoff` now runs them in turn). Timing, drop, electrical
rules, crossings, LVS, coverage and mutants pass at the top.

The own checks all ran on the release build: flat timing, skew, utilization
and channels, SLVT share, scan shift through every chain of both levels, the
four-state reset check, the flat drop, the equivalence proofs of both final
netlists and the hand-off views pass; the bus corridor check fails.

The RTL is frozen at commit `5e33582`. Since then one RTL change was made,
with a report as its reason: the reset synchroniser's test bypass is a kit
cell (`runs/r06_crossings.rst`). The outline is 170.64 x 85.32 um for the
partition and 348.84 x 280.8 um for the die.

Closed in run 6 (`runs/r06_power_grid.rst`):

- the top's static drop, from 3.80% and 5.98% to within its 1.9%, and the
  flat drop at 1.25 times the workload's power from 6.93% and 10.94% to
  2.50% and 2.59% against 3%, with a grid derived from the region currents
  (doc/plan.rst, doc/power.rst);
- the top's slew limits, by a repair behind the tree and a repair stage on
  the routed layout;
- the ring reset's crossings, by building the reset bypass from a kit cell;
- spine logic in the strips, kept out by placement blockages;
- the power virus checks, memory fault runs, bench gaps, the ring node's
  reset timing (which catches the top's mutant 28), the hand-off views and
  the integration notes.

Open, with their figures in `signoff/pending`:

- the top's two DRC markers and its levels check, as above, and a whole
  sign-off of the top with the fixed bench;
- 4,041 neighbour bus wire pieces over the partitions lie outside the
  corridor: the bus's port, hold and repair buffers do not fit the strip
  rows under it, and routing obstructions beside it overflowed global
  routing twice.

Release 1.0 has not been named, since the top is not signed off and the
sign-off command's `--release` bar admits no open item; doc/release.rst lists what the candidate holds, what
was run and every known weakness.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition's flow
through placement with its floorplan check and equivalence proof, and
`signoff run --early` on both levels.
`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off
command on both levels with `--record`, every own check, and writes the
hand-off views (`make views`). `tests/run_bench.sh` runs every bench run,
the power virus checks with each SRAM's duty and the memory fault runs.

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
| `doc/` | specification, plan, interface, verification, design review, power integrity, integration notes, release notes |
| `rtl/` | SystemVerilog, one module a file: `common/`, `top/`, `chan/` |
| `model/` | Python reference model |
| `tb/`, `tests/` | top-level testbench, vector generator and vectors |
| `constraints/` | SDC of both levels and modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and open items |
| `runs/` | table and records of the runs |
| `tools/` | tool layer |
