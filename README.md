# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Routed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of release 1.0 (run 8r, `make
picture`), with its macros and its signal wires on M6 (blue) and M7 (pink):
the four partitions around the spine, the four FEC buffers in the spine,
the spine's nets that detour over the partitions where the spine's
horizontal tracks run out, and the neighbour bus, which crosses the east
partitions in its corridor.

## Releases

| release | commit | release run | rebuild from a clean checkout of the commit | sign-off |
|---|---|---|---|---|
| 1.0 | `c2aebab` | 8r, `runs/r08_release.rst` | `make signoff` | SIGNOFF PASS at both levels, `--release` too |
| 1.1 | `9bb22db` | 9r, `runs/r09_eco.rst` | `make -j 2 signoff PNR_THREADS=6 SIGNOFF_TOP_JOBS=7` | SIGNOFF PASS at both levels of release 1.0 and of the change, `--release` on the change |

Main holds release 1.1's function in its sources, not its layout. The
memory test backgrounds, which release 1.1 made as an ECO on release 1.0's
layouts, now stand in the RTL and bench themselves, so `make` builds both
levels from `rtl/` as it stands, with the background registers in the scan
chains. Main's layout is therefore a new implementation, and it is not a
release until a run of `make signoff` on it gives SIGNOFF PASS at every
level. The figures below name their runs: those of the releases come from
runs 8r and 9r on their own commits, and none of them from main's layout.

## Main since release 1.1

The figures of this section come from runs 10a, 10m, 10p and 11f, whose
records name the commit and build that each ran on.

Run 10a (`runs/r10_folded.rst`) took main's partition through placement and
scan stitching and synthesized the top. The partition's 38 background flops
join the chains of `clk` (5,865 chain flops against release 1.0's 5,827), it
places to 24,993 cells at 49%, and its placed setup at SS is +36.3 ps in the
functional mode and +361.8 ps in shift, against +39.7 and +444.9 ps for
release 1.0's placement on the same script. The top synthesizes to 48,441
cells with 11,654 registers (release 1.0: 47,627 and 11,608).

The synthesis warnings of both levels are answered in doc/verification.rst
(Synthesis warnings).

The bench now catches the mutants that release 1.1's review draws left,
with new checks at its ports in the route, overflow, core reset, ring
reset and fec runs, among them both levels' nodes and cores in test mode
and a corrector made late by flagged blocks on four links faster than the
link rate. In run 10m, on a clean checkout of `6d97e90`, every draw reaches
the limits at both levels: the partition's release draw and seeds 11 to 13
catch 30, 26, 27 and 29 of 30 and 20, 18, 18 and 20 of 20, where seeds 11
and 12 caught 24 and 25 of 30 before, and the top's catch 29, 26, 27 and
26 of 30 and 20, 18, 19 and 18 of 20. The two memory test controller
mutants that release 1.1 judged by reading are proved equal with the
equivalence tool. Survivors without a check or a proof stay listed in
doc/verification.rst (Mutants), with the reason of each.

Run 10p (`runs/r10_power_split.rst`, `make power_split`) splits release
1.1's workload power at TT, which adds up to the sign-off's 21.546 and
138.334 mW at the two levels. The SRAMs take 44% of the block, and the
registers' clock pins and the clock tree 35%, while a register loads a new
value in 6.9% of cycles on average. Each partition's staging queue holds
1,936 registers that change in 0.7% of cycles and draw 2.2 mW at their
clock pins. Gating every idle register at its clock leaf would save at most
41 mW of the block's 138.3 mW.

Run 11f (`runs/r11_flat_gaps.rst`) timed release 1.1's build flat again.
The flat timing now reports each port group against its budget: the
neighbour bus inputs, whose hold chains release 1.0 had not rechecked
after moving the bus registers under their pins, hold +10.7 ps at FF and
+168.5 ps of setup at SS. The 8,192 registers behind the packet stores'
clock gates, which the shift sessions left without a clock edge, are timed
there now (their gates' test enable is left unknown rather than held at 1):
none is untimed, and the shift mode holds +11.0 ps of setup at SS and +4.3
ps of hold at FF with them, against +4.8 ps of hold without them.

## Release 1.1

Release 1.1 is commit `9bb22db`. It adds data backgrounds to the memory
test, so that March C- finds every coupling between two cells of one word
in both macro sizes (doc/plan.rst, Memory test backgrounds; doc/interface.rst,
Memory test of release 1.1). It was made as an ECO on the routed layouts of
release 1.0 at both levels: in that commit, `make eco_bist` applies its
patches to a copy of the sources, brings the changed registers' new cones
into each level's final database, places only the new cells and routes
them incrementally.

Its figures come from the release run 9r (`runs/r09_eco.rst`): one `make -j
2 signoff` from a clean checkout of `9bb22db` with an empty build folder,
which rebuilt release 1.0 to the same DEFs as run 8r, signed off both of its
levels again, made the change at both levels and signed off both with
`--record`. The change's half of that run found a stale output folder of an
earlier, stopped run and was run again by `make signoff_bist` on the same
build. The corridor check of the changed top and its hand-off views, both
added afterwards, ran on the same build.

| figure | frl_chan 1.0 | frl_chan 1.1 | frl_cluster 1.0 | frl_cluster 1.1 |
|---|---|---|---|---|
| cells added, removed, resized | | 708, 232, 0 | | 2,016, 474, 0 |
| cells of release 1.0 moved | | 0 | | 0 |
| nets rerouted (of them untouched by the change) | | 1,878 (846) | | 3,928 (1,204) |
| setup at SS, func / shift (sign-off) | +23.4 / +413.4 ps | +24.4 / +385.9 ps | +80.0 / +184.5 ps | +65.5 / +158.0 ps |
| hold at FF, func and shift (sign-off) | +11.7 ps | +11.1 ps | +4.1 ps | +4.3 ps |
| flat timing, func: setup / hold | | | +69.2 / +4.4 ps | +25.5 / +4.3 ps |
| flat timing, shift: setup / hold | | | +42.1 / +4.7 ps | +11.0 / +4.8 ps |
| flat timing with the coupling bound, skew | | | +37.0 / +4.7 ps, 84.4 ps | +23.7 / +4.8 ps, 83.7 ps |
| core clock skew, flat | | | 73.4 ps | 80.0 ps |
| static drop VDD / VSS (sign-off) | 0.41 / 0.44% | 0.44 / 0.46% | 1.62 / 1.56% | 1.62 / 1.57% |
| static drop flat at 1.25x workload, VDD / VSS | | | 2.42 / 2.56% | 2.42 / 2.56% |
| BIST run length, run bit to done | 2,565 cycles | 17,925 cycles | 2,565 cycles | 20,485 cycles |
| partition utilization | 52.3% | 52.7% | | |
| cell area | 4,597 um2 | 4,667 um2 | 9,710 um2 | 9,899 um2 |
| power at TT, workload | 21.33 mW | 21.55 mW | 137.2 mW | 138.3 mW |
| mutants caught | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| sign-off in run 9r | SIGNOFF PASS, 28 | SIGNOFF PASS, 29 | SIGNOFF PASS, 29 | SIGNOFF PASS, 30 |

The sign-off configurations of the change (`signoff/frl_chan_bist.toml`
and `signoff/frl_cluster_bist.toml` in that commit) include the
specification's limits of the same names and hold the layouts to release
1.0's through their `[frozen]` tables, whose except lists name only the
controller and the gates that the change removed. Both pass, with the
frozen check finding no other change. Every own check passes on the changed
layouts: scan chains against release 1.0's chain files, utilization,
channels, SLVT share and routing layers, flat timing with the coupling
bound, the flat drop, scan shift through every chain, the bench's 27 runs
with the run length measured, the four-state reset check, the equivalence
proofs of both changed netlists against the changed RTL, and the bus
corridor. `signoff run --release` passes on both configurations of the
change on the release build, from the project's folder with the
specification's limits beside it (30 and 31 checks), so the design is
signed off for release as release 1.1.

Every target of the specification stays met (Targets and results of
release 1.0 below). The worst setup paths are now the change's own, from
the controller's element counter to the write data registers: +65.5 ps at the top's sign-off, and +25.5 ps in flat timing
inside `u_chan0`, where release 1.0's worst was +69.2 ps. In flat timing the
scan-mode reset path into the partitions lost 31 ps to the change, from
+42.1 to +11.0 ps (`runs/r09_eco.rst`). Review draws of mutants with
other seeds caught 80% and 83% of the partition's in two of three draws,
below the 85% that the release draw must reach; their survivors lie in
release 1.0's logic and had no test in release 1.1. Main's bench catches
enough of them to bring every draw within the limits (Main since release
1.1 above).
The weaknesses are listed in doc/release.rst.

## Targets and results of release 1.0

Release 1.0 is commit `c2aebab`. Its figures come from the release run 8r:
one `make signoff` from a clean checkout of that commit with an empty build
folder, which rebuilt both levels from the RTL to GDS, signed both off in
turn with `--record` (`runs/signoff.csv`), ran every own check and wrote
the hand-off views. Timing is at 1.0 GHz at SS (0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty, hold at FF.

| target | specification | frl_chan | frl_cluster | state |
|---|---|---|---|---|
| setup, core clock, both modes | slack >= 0 | +23.4 ps (sign-off) | +80.0 ps (sign-off) | met |
| hold, both modes | slack >= 0 | +11.7 ps at FF (sign-off) | +4.1 ps at FF (sign-off) | met |
| flat timing across the hierarchy | slack >= 0 | | func: +69.2 ps setup at SS, +4.4 ps hold at FF; shift: +42.1 ps, +4.7 ps; with the bound on coupling to the partitions' M5: +37.0 ps, +4.7 ps | met |
| core clock skew across the hierarchy | <= 100 ps | | 73.4 ps at SS in flat timing | met |
| clock slew at TT | <= 60 ps | 24.0 ps | 31.5 ps | met |
| slew, capacitance | Liberty limits | met | met | met |
| clock-domain crossings | every crossing listed and of its scheme | met | met | met |
| SLVT share | <= 28% | 0.6% | 3.8% | met |
| partition utilization | <= 53% | 52.3% (routed) | | met |
| top channel width | <= 10 um | | 2.16 to 9.72 um | met |
| routing layers | partitions M1 to M5, top signals up to M7, M8 and M9 for supply | signals on M2 to M5 | signals on M2 to M7, over the partitions on M6 and M7 only; M8 and M9 supply only | met |
| neighbour bus corridor (plan) | every bus wire over a partition inside the 30 um corridor | | 0 pieces outside; 608 hops cross on M7 | met |
| static IR drop at workload power, each level | 0.5% / 1.9% | 0.41% VDD, 0.44% VSS (sign-off) | 1.62% VDD, 1.56% VSS (sign-off, partitions' currents at their pins) | met |
| static IR drop, flat, at 1.25x workload | <= 3% per rail | | 2.42% on VDD, 2.56% on VSS, worst in the north strip's bus rows | met |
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

Every target of the specification is met in releases 1.0 and 1.1, on their
own commits and release builds. Main's layout has not been built past
placement or signed off since the sources were folded (Main since release
1.1 above). In
release 1.1's run 9r, release 1.0's configurations passed again on the
rebuilt layouts (the partition on 28 checks, the top on 29) and the
change's on the changed ones (Release 1.1 above). In run 8r of release 1.0,
both levels gave SIGNOFF PASS on one build, with their figures recorded in
`runs/signoff.csv`: the partition on 27 checks and the top on 28, the
levels check included. Every own check passes on the same build: flat
timing in both modes with the coupling bound, skew, utilization and
channels, SLVT share, routing layers, the bus corridor, scan shift through
every chain of both levels, the four-state reset check, the flat drop, the
equivalence proofs of both final netlists and the hand-off views.
`signoff run --release` passes at both levels on the release build, from
the project's folder with the specification's limits beside it, so the
design is signed off for release as release 1.0.

Release 1.0's RTL was frozen at commit `5e33582`. One RTL change followed
with a report as its reason, the reset synchroniser's test bypass as a kit
cell (`runs/r06_crossings.rst`), and release 1.1 changed the memory test
controller, which main's RTL now holds. The outline is 170.64 x 85.32 um for the
partition and 348.84 x 280.8 um for the die.

Closed in run 8 (`runs/r08_release.rst`): the neighbour bus corridor. The
scan stage places each bit's three bus registers at the x of its pins
across the corridor, so that every hop runs straight down its own part of
it; the strays fell from 655 to none, and the top's setup rose from +54.1
to +80.0 ps. The flat timing now also bounds the coupling between the
top's wires over the partitions and the partitions' M5, which neither
level's extraction holds (doc/plan.rst, Routing over the partitions).

Closed in run 7 (`runs/r07_release.rst`): the top's V0.M1.AUX.3 markers,
by routing both levels from M2 up; the levels check, with the levels
judged in turn; the partition's last slew miss, by its eco stage; and the
bus hops, each now one wire from an SDFHx4 register to the next fence.

Closed in run 6 (`runs/r06_power_grid.rst`): the top's and the flat
static drop, with a grid derived from the region currents (doc/plan.rst,
doc/power.rst); the top's slew limits; the ring reset's crossings; spine
logic in the strips; the power virus checks, memory fault runs, bench
gaps, the ring node's reset timing, the hand-off views and the integration
notes.

Release 1.1, the memory test background change, is signed off as an ECO
on release 1.0's layouts (Release 1.1 above, `runs/r09_eco.rst`). Its
specification is in doc/plan.rst (Memory test backgrounds).

Nothing is open in `signoff/pending`. doc/release.rst is the release note:
what releases 1.1 and 1.0 contain, what was run and what was not, and every
known weakness with its figure.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition's flow
through placement with its floorplan check and equivalence proof, and
`signoff run --early` on both levels.

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off
command on both levels with `--record`, every own check, and writes the
hand-off views (`make views`). `make mode_timing_frl_chan` times the
partition's stitched placement in each mode. `tests/run_bench.sh` runs every bench run, the power virus checks
with each SRAM's duty and the memory fault runs.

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
