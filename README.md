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

**Status.** Closed: `make signoff` on a clean checkout of ce42088 rebuilt
both levels to GDS, gave SIGNOFF PASS for the partition and for the top in
one tree, and every own check passed (run 40, runs/make_signoff.txt). Both
clock trees are laid out from the floorplan (doc/plan.rst, Clocks). The
clock insertion is 522.4 ps against 646 ps. Open: the margin on a few ADC
inputs is under the 5 ps aimed at, and the project's own equivalence check
of the routed partition ends without an answer (see Open items). The RTL is
frozen at 641ae3d (doc/plan.rst, RTL freeze).

## Targets and measured results

RTL at 641ae3d. Figures are from `make signoff` on a clean checkout of
ce42088 (run 40): `signoff run signoff/csu_channel.toml --record`, then
`signoff run signoff/shendi_csu.toml --record`, then `make checks` on both.
Timing is at SS with the grade (5% OCV, 7% aging late, 21 ps uncertainty),
hold at FF too.

| target | specification | measured | from |
|---|---|---|---|
| core clock, partition | 709 ps | setup +20.4 ps (SS), hold +14.0 ps (FF), every corner and mode; clock latency 190 ps, skew 21.6 ps | sign-off |
| core clock, top | 709 ps | setup +3.7 ps (SS), hold +0.2 ps (FF), every corner and mode; clock latency 457 ps, skew 37.6 ps among the top's own registers | sign-off |
| flat timing across both levels | 709 ps | setup +4.7 ps, hold +24.7 ps (SS) and +0.1 ps (FF), both modes; across a partition boundary +20.3, +30.2 and +14.0 ps | `make check-flat-timing` |
| clock insertion | 646 ps from the southwest corner | 522.4 ps | `make check-clock-insertion` |
| clock skew | 120 ps over all registers | 38.8 ps | `make check-clock-insertion` |
| clock transition | 45 ps | 18.5 ps (partition) and 23.0 ps (top) at the registers' clock pins (sign-off's clock_slew); inside the top's trunk up to 55 ps at SS (see Open items) | sign-off |
| update length | at most 1,128 cycles | 1,060 (partition), 1,059 (top) | bench workload |
| cross-channel latency | at most 20 cycles | 19 | top bench workload |
| partition utilization | 63% | 63.5% | `make check-utilization` |
| plain top channels | at most 12 um | 6.48 um between partitions | `make check-top-channels` |
| SLVT share | at most 28% of cells | 13.2% (partition), 9.5% (top), 12.7% over the chip | `make check-slvt` |
| static IR drop | 3% (0.5% partition, 2.5% top) | 0.30% + 2.31% = 2.62% | `make check-ir-drop` |
| size | 322,000 placed cells | 57,392 a partition and 48,522 at the top (fill included); 392,874 in all by the SLVT count | sign-off, `make check-slvt` |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.9% | sign-off |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, 28 and 29 checks | run 40 |

## Open items

- ADC window: sign-off passes every ADC input, but some bits keep less
  than 5 ps: setup +3.7 ps on the worst, hold +0.2 ps at FF on another. A
  hold buffer on these inputs costs 11 ps at FF and 33 ps at SS, and the
  flow's FF reading of them differs from sign-off's by up to 10 ps from bit
  to bit (doc/constraints.rst, Converter window; runs/008).
- `make equiv-final-channel` (CI) ends INCONCLUSIVE on the routed
  partition, with 1,359 registers without partner, since its clock tree
  copies clock gates; the copies are folded back before the check
  (tools/equiv/merge_gate_copies.py) but that is not enough. Sign-off's
  equiv check passes on the same netlist.
- Inside the top's trunk the transition at the end of a 113 um run reaches
  45 to 55 ps at SS; sign-off holds those pins to 70 ps. Runs of 85 um
  would keep it near 35 ps for two more levels (about 60 ps) of insertion.
- The partition's planted-fault runs leave six survivors that we judge
  equivalent, and the top's one (`run_abandoned`, redundant with the lanes'
  own kill); see doc/design_review.rst.
- The top's layout picture shows the partitions as one block.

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
netlists.

The whole sign-off is `make signoff`: it rebuilds both levels to GDS, runs
`signoff run signoff/csu_channel.toml --record` and then `signoff run
signoff/shendi_csu.toml --record` in the same tree, then `make checks`,
and stops at the first failure with a plain message. It writes what it saw,
with the commit, to build/signoff/summary.txt (30 minutes on 15 cores).

Make targets by stage: `place-channel`, `cts-channel`, `route-channel`,
`finish-channel`, `gds-channel`, `views` for the partition; `place-top`,
`cts-top`, `route-top`, `finish-top`, `gds-top`, `views-top` for the top;
`scan-channel`, `scan-top`, `equiv-final-channel`, `equiv-final-top`,
`checks`.

`make handoff` gathers what the SoC takes of both levels in build/handoff:
for each level its GDS, abstract and routed netlist, a Liberty view and a
SPEF at SS, TT and FF, and the SDC of the func and shift modes, with the
grade set-up that the SDCs source. build/handoff/MANIFEST.txt gives the
size and SHA-256 of every file and the commit they were built at.
