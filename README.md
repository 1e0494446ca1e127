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

*The routed top (679.752 x 243.000 um, M8/M9 mesh hidden): the six
partitions in one row, the strip along the south edge, the band along the
other edges.*

<img src="doc/images/csu_channel_routed.png" width="160" alt="routed csu_channel partition">

*The routed partition (105.84 x 211.68 um): record SRAMs along the west
edge, waveform SRAMs along the east edge.*

**Status.** Both levels are routed to GDS and have run the whole sign-off.
The partition is signed off (SIGNOFF PASS). The top passed the whole sign-off too (SIGNOFF PASS, run 17) on the layout
that the flow of a612995 builds. The committed flow, whose synthesis sees
the false paths on the scan ports, rebuilds a top that misses by 1.6 ps of
setup and 1.2 ps of hold on the ADC inputs (run 18, signoff/pending). One
target of the plan is missed: the clock insertion, 11 ps over. The RTL is
frozen at 641ae3d (doc/plan.rst, RTL freeze).

## Targets and measured results

RTL at 641ae3d. Partition figures are from `signoff run
signoff/csu_channel.toml --record` on the layout of 3f3acb3 (runs/ run 8);
top figures from the sign-off run on the layout of ef7d43d (run 17);
flat figures from `make checks` on both sign-off runs. Timing is at SS with
the grade (5% OCV, 7% aging late, 21 ps uncertainty), hold at FF too.

| target | specification | measured | from |
|---|---|---|---|
| core clock, partition | 709 ps | setup +20.3 ps (SS), hold +7.5 ps (FF), every corner and mode | run 8, sign-off |
| core clock, top | 709 ps | setup +0.3 ps (SS), hold +5.6 ps (FF), every corner and mode; clock latency 578 ps, skew 25 ps among the top's own registers | run 17, sign-off |
| flat timing across both levels | 709 ps | setup +0.9 ps, hold +16.7 ps (SS) and +4.8 ps (FF), both modes | `make check-flat-timing` |
| clock insertion | 646 ps from the southwest corner | 656.9 ps, 11 ps over (in signoff/pending) | `make check-clock-insertion` |
| clock skew | 120 ps over all registers | 47.2 ps | `make check-clock-insertion` |
| update length | at most 1,128 cycles | 1,060 (partition), 1,059 (top) | bench workload |
| cross-channel latency | at most 20 cycles | 19 | top bench workload |
| partition utilization | 63% | 62.8% | `make check-utilization` |
| plain top channels | at most 12 um | 6.48 um between partitions, bands 5.4 to 6.9 um | `make check-top-channels` |
| SLVT share | at most 28% of cells | 14.5% (partition), 6.7% (top), 13.5% over the chip | `make check-slvt` |
| static IR drop | 3% (0.5% partition, 2.5% top) | 0.47% + 2.25% = 2.72% | `make check-ir-drop` |
| size | 322,000 placed cells | 50,641 a partition (LANES = 2) and 47,885 at the top, 351,737 in all, 9% over the estimate | runs 8 and 17 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.9% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (top: the layout of a612995); the committed flow's top rebuild is open by 1.6 ps | runs 8, 17 and 18 |

## Open items

- `clock_insertion` (signoff/pending): 656.9 ps from the southwest corner
  to the latest register, in the far partition, against the plan's 646 ps.
  The top's trunk takes about 370 ps to that partition's pin, 40 ps over
  its budget.
- The ADC inputs at the top: their 320 ps budget against OCV on some
  600 ps of insertion leaves a window of a few ps between setup at SS and
  hold at FF. Run 17 met both (0.3 ps and 5.6 ps); the committed flow's
  rebuild misses by 1.6 ps and 1.2 ps (signoff/pending, run 18).
- The partition's planted-fault runs leave six survivors that we judge
  equivalent, and the top's one (`run_abandoned`, redundant with the lanes'
  own kill); see doc/design_review.rst.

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
| doc/ | plan (the specification), interface, constraints notes, design review |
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
netlists. The whole sign-off of each level is `signoff run
signoff/csu_channel.toml`, then `signoff run signoff/shendi_csu.toml` (about
25 and 60 minutes), and `make checks` runs the own checks on their results.

Make targets by stage: `place-channel`, `cts-channel`, `route-channel`,
`finish-channel`, `gds-channel`, `views` for the partition; `place-top`,
`cts-top`, `route-top`, `finish-top`, `gds-top` for the top; `scan-channel`,
`scan-top`, `equiv-final-channel`, `equiv-final-top`, `checks`.
