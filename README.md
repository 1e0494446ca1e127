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

<img src="doc/images/shendi_csu_routed.png" width="720" alt="routed shendi_csu top">

*The routed top (679.752 x 243.000 um): the six partitions and the strip
outlined and named, the top's clock trunk and its buffers in red and yellow,
the M7 to M9 straps hidden (`make pictures`).*

<img src="doc/images/csu_channel_routed.png" width="160" alt="routed csu_channel partition">

*The routed partition (105.84 x 211.68 um) with its clock trunk from the
south pin: record SRAMs along the west edge, waveform SRAMs along the east
edge.*

**Status.** Closed, and released as 1.0 at commit 08fefee (tag `v1.0`):
`make signoff` on a clean checkout of 08fefee rebuilt both levels to GDS,
gave SIGNOFF PASS for the partition (28 checks) and the top (29 checks) in
one tree, passed every own check, shifted every scan chain of both routed
netlists and wrote the hand-off views (run 56, runs/make_signoff.txt).
`signoff run --release` then passed at both levels (run 57). Every margin
aimed at is met: at least 11.5 ps of setup and hold at every corner and
mode in sign-off at both levels, 14.7 ps of setup and 13.2 ps of hold on the
ADC inputs, 8.8 ps in flat timing across both levels, clock insertion
576.1 ps against 646 ps, and no clock pin over 45 ps. Nothing is open in
signoff/pending. The RTL is that of 8dc536b, the frozen RTL of 641ae3d
without the fit's 24-bit limit, which can never act (doc/plan.rst,
Least-squares fit). The partition's hold repair pads only the ends under
its margins, which took 1,469 hold buffers out of each partition
(runs/012_hold_padding.rst).

## Targets and measured results

Figures are from `make signoff` on a clean checkout of 08fefee (run 56):
`signoff run signoff/csu_channel.toml --record`, then `signoff run
signoff/shendi_csu.toml --record`, then `make checks`, the scan shift and
`make handoff`. Timing is at SS with the grade (5% OCV, 7% aging late,
21 ps uncertainty), hold at FF too.

| target | specification | measured | from |
|---|---|---|---|
| core clock, partition | 709 ps | setup +18.4 ps (SS), hold +11.5 ps (FF), every corner and mode; clock latency 193.2 ps (mean at the port registers); 11.9 ps spread among its registers in flat timing | sign-off, `make check-clock-insertion` |
| core clock, top | 709 ps | setup +13.4 ps (SS), hold +11.6 ps (FF), every corner and mode; ADC inputs +14.7 ps setup and +13.2 ps hold; clock latency 486.8 ps; 69.9 ps spread among the top's own registers | sign-off, `make check-clock-insertion` |
| flat timing across both levels | 709 ps | setup +8.8 ps (a DAC output of a partition), hold +27.9 ps (SS) and +11.2 ps (FF), both modes | `make check-flat-timing` |
| clock insertion | 646 ps from the southwest corner | 576.1 ps | `make check-clock-insertion` |
| clock skew | 120 ps over all registers | 69.9 ps | `make check-clock-insertion` |
| clock transition | 45 ps | at every clock pin: 44.1 ps (partition) and 40.1 ps (top) at SS, at most 43.8 ps at TT and FF; 18.5 and 16.3 ps at the registers' clock pins at TT (sign-off's clock slew) | `make check-clock-transition`, sign-off |
| clock trunk layers | M5-M6 (partition), M6-M7 (top) | no trunk wire elsewhere | `make check-clock-layers` |
| update length | at most 1,128 cycles | 1,060 (partition), 1,059 (top) | bench workload |
| cross-channel latency | at most 20 cycles | 19 | top bench workload |
| partition utilization | 63% | 62.4% | `make check-utilization` |
| plain top channels | at most 12 um | 6.48 um between partitions | `make check-top-channels` |
| SLVT share | at most 28% of cells | 14.2% (partition), 9.4% (top), 13.6% over the chip | `make check-slvt` |
| static IR drop | 3% (0.5% partition, 2.5% top) | 0.283% + 2.316% = 2.598% | `make check-ir-drop` |
| size | 322,000 placed cells | 49,605 logic cells a partition and 47,179 at the top; 344,809 in all | `make check-slvt` |
| power on the workload | (estimate, SRAMs at 3 mW) | 45.2 mW a partition, 279.8 mW in all | sign-off |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.9% | sign-off |
| mutants | 85% (70% in control logic) | partition 93.3% and 80%, top 100% and 95%; the survivors are argued equivalent in doc/design_review.rst | sign-off |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, 28 and 29 checks, and `--release` (29 and 30) | runs 56 and 57 |

## Open items

Nothing that the specification or the sign-off asks for is open. These are
the limits of what was shown:

- The SRAM `fakeram_256x64` has one typical Liberty view and an empty
  layout, so SRAM timing, power and IR drop are estimates, and the SoC's
  merge must put the real SRAM into the GDS (doc/integration.rst).
- Seven mutants survive, six of the partition and one of the top. Each is
  argued equivalent from the RTL in doc/design_review.rst (Mutation runs);
  the arguments are not formal proofs.
- The clock transition keeps 0.9 ps of margin at the partition's north
  column buffers (44.1 ps at SS). A stronger driver and a wider trunk wire
  were tried and were both slower (runs 58 and 59).
- The DAC outputs keep +8.8 ps in flat timing and +5.3 ps in the top's own
  layout session on the partition's SS view, while the top's sign-off reads
  the same path (`u_channel0/dac_code[2]` to `dac0_code[2]`) at +64.8 ps.
  The cause of the difference was not found; the lower figures are the
  ones to rely on (runs/012_hold_padding.rst).

## Delivery

| item (the requirements' Delivery section) | where |
|---|---|
| GDS, netlists and constraints of both levels | `make handoff` writes them to build/handoff (built, not committed); constraints/ |
| the grade set-up script | flow/grade/build_grade.tcl (`make grade`), copied into build/handoff |
| clock-routing report by layer from the final databases | `make check-clock-layers`; its output from the release run in runs/reports/clock_layers.txt |
| test inputs written by the project | tests/cases/ (bad inputs for the clock-routing report and the layout netlist's equivalence) |
| test inputs taken from elsewhere | none; tests/fixtures/ does not exist |
| RTL and its testbench, constraints by mode, scripts of every step, signoff/, doc/, runs/ | rtl/, tb/, constraints/, flow/, tools/, signoff/, doc/, runs/ |
| integration notes | doc/integration.rst |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog: rtl/channel (partition), rtl/top, rtl/lib (SRAM, clock-gate and synchronizer wrappers); file lists channel.f, top.f |
| model/ | bit-exact reference model (SystemVerilog) and its own check |
| tb/ | testbenches of both levels, the four-state checks, the scan-shift benches, the plant, the project's SRAM model |
| constraints/ | one SDC a level, func and shift modes |
| flow/ | grade set-up, the partition's and the top's layout stages from floorplan to GDS, the GDS merge, the floorplan checks, and the own sign-off checks (flow/checks) |
| scripts/ | CI, layout pictures, the own checks in Python (scripts/checks) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| signoff/ | sign-off configurations, the specification's limits, the bump plan and the pending list |
| doc/ | plan (the specification), interface, constraints notes, integration notes, design review |
| tests/cases/ | bad inputs that the own checks must fail |
| runs/ | the table of runs, a record of each run that decided something, the recorded sign-off figures and excerpts of the sign-off and own-check reports (runs/reports) |

## Building and testing

The project needs the machine's tools listed in tools/README.rst, KLayout,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`. `build/` may be a link to a cache folder.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model check; the benches, mutants and coverage of both levels
and the four-state checks; then the partition from RTL to its routed
database, GDS and hand-off views, with the floorplan and grade checks,
`signoff run --early` on the placed partition, the sign-off's layout and
timing checks on the routed partition, the equivalence of its placed and
routed netlists with the RTL and a scan shift through every chain; then
the top the same way on the partition's routed views, with the check of the
bump plan and the equivalence of its synthesized, placed and routed
netlists.

The whole sign-off is `make signoff`: it rebuilds both levels to GDS, runs
`signoff run signoff/csu_channel.toml --record` and then `signoff run
signoff/shendi_csu.toml --record` in the same tree, then `make checks`, a
scan shift through every chain of both routed netlists and `make handoff`,
and stops at the first failure with a plain message. It writes what it
saw, with the commit, to build/signoff/summary.txt (36 minutes on eight
cores in run 56). The release run follows it on the same tree:
`signoff run signoff/csu_channel.toml --release`, then the same for
signoff/shendi_csu.toml.

Make targets by stage: `place-channel`, `cts-channel`, `route-channel`,
`finish-channel`, `gds-channel`, `views` for the partition; `place-top`,
`cts-top`, `route-top`, `finish-top`, `gds-top`, `views-top` for the top;
`scan-channel`, `scan-top`, `equiv-final-channel`, `equiv-final-top`,
`checks`, `port-latency` (the clock latency at the port registers for the
integration notes) and `pictures`. `make check-clock-layers-fault` and
`make equiv-final-channel-fault` run two own checks on the bad inputs of
tests/cases, which they must fail.

`make handoff` gathers what the SoC takes of both levels in build/handoff:
for each level its GDS, abstract and routed netlist, a Liberty view and a
SPEF at SS, TT and FF, and the SDC of the func and shift modes, with the
grade set-up that the SDCs source. build/handoff/MANIFEST.txt gives the
size and SHA-256 of every file and the commit they were built at. The
integrator's view of the block is in doc/integration.rst.
