# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Routed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of release 1.4 (run 14r, `make
picture`), with its macros and its signal wires on M6 (blue) and M7 (pink):
the four partitions around the spine, the four FEC buffers in the spine,
the spine's nets that detour over the partitions, and the neighbour bus in
its corridor over the east partitions.

## Releases

| release | commit | release run | rebuild from a clean checkout of the commit | sign-off |
|---|---|---|---|---|
| 1.0 | `c2aebab` | 8r, `runs/r08_release.rst` | `make signoff` | SIGNOFF PASS at both levels, `--release` too |
| 1.1 | `9bb22db` | 9r, `runs/r09_eco.rst` | `make -j 2 signoff PNR_THREADS=6 SIGNOFF_TOP_JOBS=7` | SIGNOFF PASS at both levels of release 1.0 and of the change, `--release` on the change |
| 1.2 | `a4fc61c` | 12r | `make signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_TOP_JOBS=10` | SIGNOFF PASS at both levels with `--record`, every own check passes, `--release` too |
| 1.3 | `0b44a7a` | 13r | `make signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_TOP_JOBS=10` | SIGNOFF PASS at both levels with `--record`, every own check passes, `--release` too |
| 1.4 | `4b3439f` | 14r | `make signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_TOP_JOBS=10` | SIGNOFF PASS at both levels with `--record`, every own check passes, `--release` too |

Later commits of main change only documents, records, pictures and
`runs/signoff.csv`, which holds run 14r's recorded figures. No release
needs an ECO or metal-change script: each was laid out anew.

## Release 1.4: line count across a disable

Release 1.4 mends one defect of release 1.3's RTL, with its function
otherwise unchanged, and lays both levels out anew on release 1.3's
floorplan, pins, macros and corridor.

- A line end counts as sent in `LINE_COUNT` when a data word takes the
  header of the packet that ends the line. In release 1.3 it counted when
  the scheduler decided that header. The output takes groups ahead of the
  lanes, also for the next superblock, so when a disable stopped the
  output at a superblock end, a line end whose packet would have opened
  the next superblock was counted as sent though it never left the lanes.

The new `disable_lines` run disables every channel twelve times with short
lines and holds the lines sent to the line-end packets seen at the lanes
after every stop and at the end. It failed on release 1.3's RTL and passes
now (doc/verification.rst). The specification now also states that the
blank target is held at 65,535, as the RTL of every release does. The
first layout is recorded in `runs/r14a_line_count.rst` and the release run
in `runs/r14r_release.rst`.

The figures come from run 14r: one `make signoff` from a clean checkout of
`4b3439f` with an empty build folder, which rebuilt both levels from the
RTL to GDS, signed both off with `--record` and ran every own check and the
hand-off views. Power is at TT on the held workload run.

| figure | release 1.3 | release 1.4 | goal or limit |
|---|---|---|---|
| frl_chan logic power (power less line banks) | 5.980 mW | 5.520 mW | <= 7.00 mW |
| frl_cluster own logic power (less FEC buffers and partitions) | 29.487 mW | 29.210 mW | <= 31.7 mW |
| frl_chan power / whole block power | 18.152 / 114.704 mW | 17.680 / 112.463 mW | recorded |
| setup at SS, sign-off: frl_chan / frl_cluster | +36.5 / +33.0 ps | +36.5 / +81.8 ps | >= 0 |
| hold at FF, sign-off: frl_chan / frl_cluster | +10.3 / +1.5 ps | +13.1 / +1.7 ps | >= 0 |
| flat timing, func: setup / hold | +42.1 / +2.3 ps | +68.7 / +3.5 ps | >= 0 |
| flat timing with the coupling bound: setup / hold | +15.3 / +2.3 ps | +34.2 / +0.7 ps | >= 0 |
| core clock skew, flat, func / shift | 73.8 / 73.8 ps | 81.8 / 81.8 ps | <= 100 ps |
| clock gate enables, flat: setup / hold | +166.4 / +57.5 ps | +145.2 / +63.3 ps | >= 0 |
| neighbour bus input hold, flat | +19.3 ps | +7.5 ps | >= 0 |
| static drop, sign-off: frl_chan / frl_cluster (worst rail) | 0.44% / 1.72% | 0.43% / 1.70% | 0.5% / 1.9% |
| static drop, flat at 1.25x: VDD / VSS | 2.62% / 2.67% | 2.59% / 2.65% | 3% |
| partition utilization | 51.0% | 51.0% | <= 53% |
| cell area: frl_chan / frl_cluster | 4,416 / 9,379 um2 | 4,414 / 9,178 um2 | |
| mutants caught, frl_chan / frl_cluster (all, control) | 100%, 100% / 96.7%, 95% | 100%, 100% / 96.7%, 95% | 85%, 70% |

The top's hold at sign-off stays thin, and met: its worst end moved to the
neighbour bus's spine stage (`u_nbr_pass.spine[83]` to `spine[84]`), and
the constraints keep 8 ps of hold uncertainty beside it. The top's new
tree came out about 30 ps later at its registers than release 1.3's, which
raised the top's setup and lowered the bus input hold, and the flat skew
rose to 81.8 ps within its 100 ps.

## Release 1.3: ring reset and unrepaired event

Release 1.3 mends two defects of release 1.2's RTL, with its function
otherwise unchanged, and lays both levels out anew on release 1.2's
floorplan, pins, macros and corridor.

- The top's pin register of `ring_in_valid` stays out of the ring reset.
  In release 1.2 it read 0 at the first edge after a ring reset while a
  frame was still running at the pin, so the top node took the frame up in
  its middle: an op `00` frame became a write of `XBAR_ROUTE`, and reads
  started at the first or second edge left stray frames at `ring_out`.
- A channel raises the unrepaired-group event only for the data groups that
  it takes, and no longer for unrepaired groups that arrive after its
  enable and before its first start group.

The `ring_reset` run now meets the end of a ring reset with frames whose
first byte is sampled at the first, second and third edge, and the new
`enable_unrep` run enables a channel between an unrepaired block's arrival
and its read-out. Both failed on release 1.2's RTL and pass now
(doc/verification.rst). The bench's ring controller now drives its bytes
at falling edges, since the netlist simulations otherwise took the valid of
the top's ring input an edge before its data. The eco stage buffers any
input port that the placement's setup repair left without its buffer
(`rx_l1_valid` in run 13a). The layout rounds are in
`runs/r13a_ring_reset.rst` and the release run in `runs/r13r_release.rst`.

The figures come from run 13r: one `make signoff` from a clean checkout of
`0b44a7a` with an empty build folder, which rebuilt both levels from the
RTL to GDS, signed both off with `--record` and ran every own check and the
hand-off views. Power is at TT on the held workload run.

| figure | release 1.2 | release 1.3 | goal or limit |
|---|---|---|---|
| frl_chan logic power (power less line banks) | 5.440 mW | 5.980 mW | <= 7.00 mW |
| frl_cluster own logic power (less FEC buffers and partitions) | 29.298 mW | 29.487 mW | <= 31.7 mW |
| frl_chan power / whole block power | 17.619 / 112.409 mW | 18.152 / 114.704 mW | recorded |
| setup at SS, sign-off: frl_chan / frl_cluster | +13.7 / +77.7 ps | +36.5 / +33.0 ps | >= 0 |
| hold at FF, sign-off: frl_chan / frl_cluster | +13.2 / +6.7 ps | +10.3 / +1.5 ps | >= 0 |
| flat timing, func: setup / hold | +62.8 / +3.8 ps | +42.1 / +2.3 ps | >= 0 |
| flat timing with the coupling bound: setup / hold | +5.7 / +7.2 ps | +15.3 / +2.3 ps | >= 0 |
| core clock skew, flat, func / shift | 82.0 / 82.0 ps | 73.8 / 73.8 ps | <= 100 ps |
| clock gate enables, flat: setup / hold | +246.6 / +66.5 ps | +166.4 / +57.5 ps | >= 0 |
| neighbour bus input hold, flat | +3.8 ps | +19.3 ps | >= 0 |
| static drop, sign-off: frl_chan / frl_cluster (worst rail) | 0.42% / 1.68% | 0.44% / 1.72% | 0.5% / 1.9% |
| static drop, flat at 1.25x: VDD / VSS | 2.57% / 2.67% | 2.62% / 2.67% | 3% |
| partition utilization | 50.8% | 51.0% | <= 53% |
| cell area: frl_chan / frl_cluster | 4,394 / 9,210 um2 | 4,416 / 9,379 um2 | |
| mutants caught, frl_chan / frl_cluster (all, control) | 100%, 100% / 96.7%, 95% | 100%, 100% / 96.7%, 95% | 85%, 70% |

The top's hold at sign-off is thinner than release 1.2's, and met: its
worst end is a scan path inside the corrector (`u_fec_corr.syndromes[89]`
to `syndromes[126]`), and the constraints keep 8 ps of hold uncertainty
beside it. The new trees came out with less skew, which moved the
partition's setup and the bus input hold up and the top's setup down. The
logic power rose by 0.54 mW in the partition and 0.19 mW at the top with
the new layout, within both goals.

## Release 1.2: workload power

Release 1.2 lowers the workload power of the logic by clock gating, with
the function of release 1.1. Synthesis turns every enable of eight or more
register bits into a kit clock gate (634 gates for 7,335 registers at the
top, 227 for 2,885 in each partition, beside the packet store's own four),
and three register groups that loaded in every cycle got an enable in the
RTL. The plan, its bounds and what was not done stand in doc/power.rst
(Power recovery in release 1.2), and the layout rounds in
`runs/r12a_clock_gates.rst` to `runs/r12f_failing_paths.rst`.

The figures come from run 12r: one `make signoff` from a clean checkout of
`a4fc61c` with an empty build folder, which rebuilt both levels from the
RTL to GDS in 48 minutes, signed both off with `--record` and ran every own
check and the hand-off views. Power is at TT on the held workload run.

| figure | release 1.1 | release 1.2 | goal or limit |
|---|---|---|---|
| frl_chan logic power (power less line banks) | 9.327 mW | 5.440 mW | <= 7.00 mW |
| frl_cluster own logic power (less FEC buffers and partitions) | 39.612 mW | 29.298 mW | <= 31.7 mW |
| frl_chan power, of which SRAMs | 21.546, 12.219 mW | 17.619, 12.179 mW | recorded |
| whole block power, of which SRAMs | 138.334, 61.413 mW | 112.409, 61.351 mW | recorded |
| setup at SS, sign-off: frl_chan / frl_cluster | +24.4 / +65.5 ps | +13.7 / +77.7 ps | >= 0 |
| hold at FF, sign-off: frl_chan / frl_cluster | +11.1 / +4.3 ps | +13.2 / +6.7 ps | >= 0 |
| flat timing, func: setup / hold | +25.5 / +4.3 ps | +62.8 / +3.8 ps | >= 0 |
| flat timing with the coupling bound: setup / hold | +23.7 / +4.8 ps | +5.7 / +7.2 ps | >= 0 |
| core clock skew, flat, func / shift | 80.0 / 80.0 ps | 82.0 / 82.0 ps | <= 100 ps |
| clock gate enables, flat: setup / hold | | +246.6 / +66.5 ps | >= 0 |
| neighbour bus input hold, flat | +10.7 ps | +3.8 ps | >= 0 |
| static drop, sign-off: frl_chan / frl_cluster (worst rail) | 0.46% / 1.62% | 0.42% / 1.68% | 0.5% / 1.9% |
| static drop, flat at 1.25x: VDD / VSS | 2.42% / 2.56% | 2.57% / 2.67% | 3% |
| partition utilization | 52.7% | 50.8% | <= 53% |
| cell area: frl_chan / frl_cluster | 4,667 / 9,899 um2 | 4,394 / 9,210 um2 | |
| mutants caught, frl_chan / frl_cluster (all, control) | 30/30, 20/20 / 28/30, 19/20 | 100%, 100% / 96.7%, 95% | 85%, 70% |

Five margins ended worse than release 1.1's, each met: the partition's
setup, where its input registers' budget counts from a mean clock arrival
that the later gated branches moved away from them; the top's flat hold and
the bus inputs' hold, with the top's tree delayed at its root so that the
east partitions' clock feeds, which only the clock port can reach early
enough, come on time; the setup with the coupling bound, which the top's eco
now repairs to 5 ps past the bound; the flat skew by 2 ps; and the drops,
by up to 0.15 points, with the same grid and less power, which the drop
maps place at the same north strip rows. The SRAM clocks are not gated:
their duty would allow at most 36.2 mW less, but the specification counts
each macro at 3 mW with its clock running in the drop analysis, so that
change needs the specification first (doc/power.rst).

## Targets and results of release 1.4

Every target of the specification is met in run 14r. Timing is at 1.0 GHz
at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, hold at
FF; the table above gives slack, skew and drop.

| target | specification | frl_chan | frl_cluster |
|---|---|---|---|
| clock slew at TT | <= 60 ps | 24.2 ps | 29.6 ps |
| slew, capacitance, clock-domain crossings | Liberty limits, every crossing of its scheme | met (sign-off) | met (sign-off) |
| SLVT share | <= 28% | 4.0% | 1.3% |
| top channel width | <= 10 um | | 9.72 um at most |
| routing layers | partitions to M5, top signals to M7, M8 and M9 supply | signals M2 to M5 | signals to M7, M8 and M9 supply only |
| neighbour bus corridor (plan) | every bus wire over a partition inside it | | 0 outside |
| scan shift through every chain | every chain | 4 chains, 6,011 flops | 8 chains, 35,693 flops |
| memory BIST on every macro | passes on the final netlist | passes (gate-level sign-off) | passes (gate-level sign-off) |
| four-state outputs after reset | no control output unknown | | 23 outputs known |
| sustained throughput | >= 666 groups per 1,000 cycles | | 666 |
| coverage, lines and branches | >= 90% | 99.1%, 97.9% | 99.4%, 98.6% |
| equivalence of the final netlists | proved | proved | proved |
| DRC and LVS | no marker beyond a stock block's | met | met |
| die area | 14,560 / 97,955 um2 | 14,559 um2 | 97,954 um2 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, recorded | SIGNOFF PASS, recorded |

## Status

Run 14r signed off both levels of commit `4b3439f` on one build, and every
own check passed on it: flat timing in both modes with the coupling bound,
the flat drop, scan shift through every chain, the four-state reset check,
the equivalence proofs of both final netlists, the corridor, the level
checks and the hand-off views. Nothing is open in `signoff/pending`.
`signoff run --release` passed at both levels on run 14r's build, from the
project's folder with the specification's limits beside it and the build
folder linked to run 14r's: the partition on 29 checks and the top on 30,
so the design is signed off for release as release 1.4
(`runs/r14r_release.rst`). Releases 1.0 to 1.3 and their figures are
described in doc/release.rst, with every known weakness of each release.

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
