# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Routed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of the release run 7s (`make picture`),
with its macros and its signal wires on M6 (blue) and M7 (pink): the four
partitions around the spine, the four FEC buffers in the spine, the spine's
nets that detour over the partitions where the spine's horizontal tracks run
out, and the neighbour bus over the east partitions.

## Targets and results

The figures come from the release run 7s: one `make signoff` from a clean
checkout of commit `3e235b0` with an empty build folder, which rebuilt both
levels from the RTL to GDS, signed both off in turn with `--record`
(`runs/signoff.csv`), ran every own check and wrote the hand-off views.
Timing is at 1.0 GHz at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold at FF.

| target | specification | frl_chan | frl_cluster | state |
|---|---|---|---|---|
| setup, core clock, both modes | slack >= 0 | +23.4 ps (sign-off) | +54.1 ps (sign-off) | met |
| hold, both modes | slack >= 0 | +11.7 ps at FF (sign-off) | +4.1 ps at FF (sign-off) | met |
| flat timing across the hierarchy | slack >= 0 | | func: +59.6 ps setup at SS, +3.2 ps hold at FF; shift: +24.2 ps, +5.4 ps | met |
| core clock skew across the hierarchy | <= 100 ps | | 75.5 ps at SS in flat timing | met |
| clock slew at TT | <= 60 ps | 24.0 ps | 33.5 ps | met |
| slew, capacitance | Liberty limits | met | met | met |
| clock-domain crossings | every crossing listed and of its scheme | met | met | met |
| SLVT share | <= 28% | 0.6% | 5.5% | met |
| partition utilization | <= 53% | 52.3% (routed) | | met |
| top channel width | <= 10 um | | 2.16 to 9.72 um | met |
| routing layers | M5 / M7 | M2 to M5 | M2 to M7, but 655 neighbour bus wire pieces leave the 30 um corridor | top open |
| static IR drop at workload power, each level | 0.5% / 1.9% | 0.41% VDD, 0.44% VSS (sign-off) | 1.68% VDD, 1.56% VSS (sign-off, partitions' currents at their pins) | met |
| static IR drop, flat, at 1.25x workload | <= 3% per rail | | 2.55% on VDD, 2.39% on VSS, worst in the north strip's bus rows | met |
| scan shift through every chain | every chain | 4 chains, 5,968 flops | 8 chains, 35,471 flops | met |
| memory BIST on every macro | passes on the final netlist | passes (gate-level sign-off) | passes (gate-level sign-off) | met |
| four-state outputs after reset | no control output unknown | | 23 outputs known | met |
| sustained throughput | >= 666 groups per 1,000 cycles | | 666 | met |
| coverage, lines and branches | >= 90% | 98.7%, 97.1% | 99.3%, 98.3% | met |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| DRC and LVS | no marker beyond a stock block's | met | met | met |
| die area | 14,560 / 97,955 um2 | 14,559 um2 | 97,954 um2 | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, recorded | SIGNOFF PASS, recorded | met |

## Status

Both levels give SIGNOFF PASS in the release run, on one build, with
their figures recorded in `runs/signoff.csv`: the partition on 27 checks
and the top on 28, the levels check included. Every own check passes on
the same build (flat timing in both modes, skew, utilization and channels,
SLVT share, scan shift through every chain of both levels, the four-state
reset check, the flat drop, the equivalence proofs of both final netlists,
the hand-off views) except one. The design is still not signed off for
release: the neighbour bus corridor check fails, with 655 bus wire pieces
over the partitions outside the 30 um corridor, and stays in
`signoff/pending` with its cause.

The RTL is frozen at commit `5e33582`. Since then one RTL change was made,
with a report as its reason: the reset synchroniser's test bypass is a kit
cell (`runs/r06_crossings.rst`). The outline is 170.64 x 85.32 um for the
partition and 348.84 x 280.8 um for the die.

Closed in run 7 (`runs/r07_release.rst`):

- the top's V0.M1.AUX.3 markers: the router's M1 wires across cell pin
  fingers made them, and both levels now route from M2 up; the top's DRC
  passes with no judged marker;
- the levels check, with the levels judged in turn;
- the partition's last slew miss, by the eco stage that the top already
  had, now run on the routed partition too;
- the neighbour bus hops: each is one wire from an SDFHx4 register to the
  next fence, which took the bus from 4,114 nets to 1,222 and its strays
  from 4,041 to 655.

Closed in run 6 (`runs/r06_power_grid.rst`): the top's and the flat
static drop, with a grid derived from the region currents (doc/plan.rst,
doc/power.rst); the top's slew limits; the ring reset's crossings; spine
logic in the strips; the power virus checks, memory fault runs, bench
gaps, the ring node's reset timing, the hand-off views and the integration
notes.

Open, with its figure in `signoff/pending`:

- 655 neighbour bus wire pieces over the partitions lie outside the
  corridor: some hops from the spine to the south strip leave the corridor
  in the spine, whose M7 there also carries the spine's own nets and
  supply pairs, and come down beside it, mostly over `u_chan3` (507 of the 655). Routing
  obstructions beside the corridor overflowed global routing twice (runs
  6a and 6f) and left detailed routing some 200 violations once (run 7e).

Release 1.0 has not been named, since the bus corridor item is open;
doc/release.rst lists what the candidate holds, what was run and every
known weakness.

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
