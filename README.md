# Latite-FRL repeater cluster

`frl_cluster` is the FRL rate-changing repeater cluster of an HDMI 2.1
matrix switch, in ASAP7 at 1.0 GHz. It decodes up to four FRL input links of
four lanes at 12 Gbps, repairs their Reed-Solomon blocks with one shared
corrector, routes them through a 4x4 crossbar, and re-encodes each one in a
channel partition `frl_chan` for a sink of 3 or 4 lanes at 3 to 10 Gbps.
The partition is hardened once and placed four times; the design holds 20
SRAM macros.

![Routed top level](doc/images/frl_cluster.png)

The picture shows the routed top level of run 5 (`make picture`), with its
macros and its signal wires on M6 (blue) and M7 (pink): the four partitions
around the spine, the four FEC buffers in the spine, the spine's nets that
cross the partitions on M7, and the neighbour bus over the east
partitions.

## Targets and results

The figures come from run 5 (see `runs/runs.rst`): both levels laid out
from the tree at commit `c4041a3`, and signed off with the testbench of
commit `657d4b9`. Timing is at 1.0 GHz at SS (0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty, hold at FF.

| target | specification | frl_chan | frl_cluster | state |
|---|---|---|---|---|
| setup, core clock, both modes | slack >= 0 | +32.8 ps (sign-off) | +10.1 ps (sign-off) | met |
| hold, both modes | slack >= 0 | +10.4 ps at FF (sign-off) | +8.8 ps at FF (sign-off) | met |
| flat timing across the hierarchy | slack >= 0 | | func: +35.2 ps setup at SS, +2.8 ps hold at FF; shift: +61.1 ps, +4.8 ps | met |
| core clock skew across the hierarchy | <= 100 ps | 25 ps inside | 82.4 ps at SS in flat timing | met |
| clock slew at TT | <= 60 ps | 23.3 ps | 40.0 ps | met |
| slew, capacitance | Liberty limits | met | 6 pins over 320 ps of slew, worst 380 ps | top open |
| clock-domain crossings | every crossing listed and of its scheme | met | the ring reset reaches 76 ring registers around its synchroniser, through the reset bypass as synthesized | top open |
| SLVT share | <= 28% | 1.2% | 3.8% | met |
| partition utilization | <= 53% | 52.6% (routed) | | met |
| top channel width | <= 10 um | | 2.16 to 9.72 um | met |
| routing layers | M5 / M7 | M1 to M5 | up to M7, but 2,526 neighbour bus wire pieces leave the 30 um corridor | top open |
| static IR drop at workload power, each level | 0.6% / 1.8% | 0.42% (sign-off) | 3.80% on VDD, 5.98% on VSS (sign-off), worst in the north strip | top open |
| static IR drop, flat, at 1.25x workload | <= 3% per rail | | 6.93% on VDD and 10.94% on VSS, worst at the neighbour bus registers | open |
| scan shift through every chain | every chain | 4 chains, 5,968 flops | 8 chains, 35,471 flops | met |
| memory BIST on every macro | passes on the final netlist | passes (gate-level sign-off) | passes (gate-level sign-off) | met |
| four-state outputs after reset | no control output unknown | | 23 outputs known | met |
| sustained throughput | >= 666 groups per 1,000 cycles | | 666 | met |
| coverage, lines and branches | >= 90% | 98.7%, 96.9% | 99.2%, 98.0% | met |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| DRC and LVS | no marker beyond a stock block's | met | LVS met; DRC finds 2 markers of rule V0.M1.AUX.3 in the spine | top open |
| cells, planned 26,000 and 20,000 | size check 1.5 x cells | 23,186 synthesized, 31,459 placed | 69,117 placed, the partitions as macros | within the check |

## Status

The design is not signed off. The partition `frl_chan` gives SIGNOFF PASS
on its routed layout of run 5; the top `frl_cluster` does not yet.

The RTL is frozen at commit `5e33582`. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline joins the
limits at the freeze: the partition is 170.64 x 85.32 um (core 169.56 x
84.24 um), which its routed cells, taps and macros fill to 52.6%, and the
die is 348.84 x 280.8 um.

Closed:

- specification, reference model, review table, RTL of every unit at full
  size, and the self-checking testbench with the power-virus workload;
- both levels synthesized, placed, scanned, clock-tree built, routed and
  streamed to GDS, with timing met in both modes at both corners, alone and
  flat across the hierarchy;
- the partition's whole sign-off;
- the project's own scripts on run 5: flat timing, skew, utilization and
  channels, SLVT share, scan shift through every chain and the four-state
  reset check.

Open, with figures in `signoff/pending`:

- the top's sign-off: its own drop of 3.80% and 5.98% against its 1.8%, six
  pins over the slew limit, the ring reset reaching ring registers around
  its synchroniser after synthesis merged its test bypass, two DRC markers
  in the spine, and its first recorded run;
- the flat static drop: 6.93% on VDD and 10.94% on VSS at 1.25 times the
  workload's power, worst at the neighbour bus registers, where the
  corridor has no M7 strap;
- 2,526 neighbour bus wire pieces outside the corridor over the partitions.

`runs/r05_second_pass.rst` gives the causes and the next fixes.

## Building and testing
## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's tests, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition's flow
through placement with its floorplan check and equivalence proof, and
`signoff run --early` on both levels.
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
