# Shendi-CSU

Shendi-CSU is the multi-laser chirp synchronizer of an automotive FMCW lidar
SoC. It keeps six wavelength-multiplexed lasers on one common chirp: each
laser's channel measures its phase error against the ideal chirp over a sweep
through the shared reference interferometer, and rewrites the laser's current
waveform for the next sweep during the retrace. A cross-channel solver in the
top aligns the six lasers' slopes and offsets. The design is built on ASAP7
at 1.41 GHz (709 ps) to an automotive long-life grade, as six identical
channel partitions (`csu_channel`, eight SRAMs each) in one row and a top
(`shendi_csu`).

<img src="doc/images/csu_channel_placed.png" width="160" alt="placed csu_channel partition">

*The placed partition (run 2): record SRAMs along the west edge, waveform
SRAMs along the east edge, the M5/M6 grid over the logic.*

**Status: not signed off.** The RTL, both testbenches and the constraints are
in place, and both levels are placed at 709 ps (before clock trees). Clock
trees, routing and the whole sign-off are the next step.

## Targets and measured results

Figures from commit 566b7eb (partition RTL) and 7a8fcfc (top RTL) with the runs named; layout figures are at
SS with the grade (5% OCV, 7% aging late, 21 ps uncertainty), before the
clock tree.

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1.41 GHz (709 ps) | partition placed: WNS -22.2 ps, TNS -0.37 ns | runs/ run 2 |
| update length | at most 1,128 cycles | 1,048 (top), 1,049 (partition) | bench workload, `signoff --only bench` |
| cross-channel latency | at most 20 cycles | 19 | top bench workload |
| partition utilization | 63% | 62% | run 2 |
| SLVT share | at most 28% of cells | 28.0% of the 55,237 logic cells in the partition (26.8% counting taps), at the limit | run 2 |
| LANES | 2 to 8, nearest 322,000 placed cells | 2 (385,000 placed cells estimated) | runs 2 and 3 |
| clock insertion, skew | 646 ps, 120 ps | not measured yet (no clock tree) | |
| static IR drop | 3% (0.5% partition, 2.5% top) | not measured yet | |
| top timing | 709 ps | placed: WNS +23.5 ps, TNS 0, hold +20.8 ps (run 6); in run 5, 14 pins were over 70 ps transition (worst 81 ps) | runs/ runs 5 and 6 |
| top SLVT share | at most 28% of cells | 7.3% | run 6 |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench pass at both levels; coverage and mutants pass at the partition; `--early` PARTIAL with no failure at both placed levels | CI |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog: rtl/channel (partition), rtl/top, rtl/lib (SRAM, clock-gate and synchronizer wrappers); file lists channel.f, top.f |
| model/ | bit-exact reference model (SystemVerilog) and its own check |
| tb/ | testbenches of both levels, the four-state checks, the plant, the project's SRAM model |
| constraints/ | one SDC a level, func and shift modes |
| flow/ | grade set-up, the partition's and the top's layout stages, floorplan checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | plan (the specification), interface, constraints notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's tools listed in tools/README.rst, the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`.
`build/` may be a link to a cache folder.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model check, the benches of both levels and the partition's
mutants through `signoff run --only`, the four-state checks, the partition's
flow from RTL to placement with its floorplan and grade checks, `signoff run
--early` on the placed partition, and the equivalence of the placed netlist
with the RTL, then the partition's placement views, the top's placement,
its floorplan check and `signoff run --early` on the placed top. Other
targets: `make place-channel`, `make views-placed`, `make synth-top`,
`make place-top`.

Not in CI yet: coverage (from RTL freeze on), the top's mutants, the
equivalence of the top's netlist, clock trees, routing and the full
sign-off.
