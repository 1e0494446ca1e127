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

<img src="doc/images/csu_channel_patch_detail.png" width="540" alt="release 1.2 patch on the partition">

*Release 1.2's patch around the channel registers and the player (x 40 to
88 um, y 98 to 128 um): the 17 used spare cells in green and the wiring of
the 33 nets that it changed in blue (`make picture-patch`, which also draws
the whole partition in doc/images/csu_channel_patch.png).*

**Status.** Release 1.3 is commit 5f68bd4; the later commits change only
documents, recorded reports, CI, the make chain's rebuild rules
(d760b50, which stops the chain from running the swap again after
sign-off, as it did in run 98 with the same result) and the clock-routing
check, which now fails on any trunk wire off the trunk layers. Both
levels sign off, but the requirements' clock-routing condition is not met
at either level, so the design is not done (Open items). It turns release
1.2's setup slack into leakage: on release 1.2's routed databases of both
levels, 10,186 cells of the partition and 11,440 of the strip take the twin
of a higher threshold, which differs from them in the implant layers alone,
so every metal and via layer is release 1.2's. `make signoff` on a clean
checkout of 5f68bd4 rebuilt release 1.1 from its commit, patched the
partition, signed off release 1.2 as before (partition SIGNOFF PASS, top
SIGNOFF OPEN on its frozen row), swapped both levels, and gave SIGNOFF PASS
for both release 1.3 configurations, `[frozen]` included; it passed every
own check on release 1.3's databases, shifted every scan chain and wrote
release 1.3's hand-off views (run 98). `signoff run
--release` then passed for both release 1.3 configurations (30 and 31
checks, run 99; runs/reports), the top's once the partition's release run
had judged the partition GDS that run 98 had written again; a first
release run of the top, made before, failed on levels and record
(runs/018_release_1_3.rst). Both release runs came before signoff/pending
listed the clock-routing miss (Open items).
The leakage at SS of the cells that may be swapped fell by 47.0% in the
partition and 43.9% in the strip (46.7% over the chip), against the 40%
aimed at; the chip leaks 9.59 mW in place of 12.39 mW, and SLVT cells are
3.8% of its logic cells in place of 14.7% (runs/018_release_1_3.rst).
Every margin aimed at is met: at least 6.0 ps of setup and 9.2 ps of hold
at every corner and mode in sign-off at both levels, 6.0 ps of setup and
9.1 ps of hold in flat timing across both levels, 8.3 ps of setup and
15.1 ps of hold on the ADC inputs (6.7 and 17.0 ps flat), clock insertion
582.3 ps against 636 ps, skew 41.4 ps and no clock pin over 42 ps, as in
release 1.2. `make signoff` gave the same verdicts and figures on a
clean clone of 5937cf7 on a new machine (run 102), and on one of 15d9f83,
with the clock-routing check of now (run 105, runs/make_signoff.txt). CI (`.ci/run`) passed
its 34 steps, the early sign-off of both levels among them, on a clean
clone of 005620c in 64 minutes on fifteen cores (run 106), against the 30
minutes aimed at.
The RTL is that of 8dc536b with the park (a520a53). Releases are named by
commit; the repository holds no release tags.

Release 1.2 is commit 2a55de9, and release 1.1 is commit 0404fc7. `make
signoff` still builds and signs off release 1.2 on its own views
(`signoff/csu_channel.toml`, `signoff/shendi_csu.toml`) before release 1.3,
and `make base` rebuilds release 1.1 from its commit. Release 1.2's top
stays open on one row of signoff/pending: sign-off's frozen check stops
when its start equals the final layout, which is what release 1.2 asks of
the top; `make check-top-unchanged` stands in and passes.

## Changes since release 1.2

Release 1.3 changes neither the RTL, nor the benches, the model or the
constraints (runs/018_release_1_3.rst; doc/plan.rst, Threshold swaps).

- Masks: the SLVT and LVT implant layers of both levels (GDS 97/0 and
  98/0). Every other layer of both GDS files is release 1.2's
  (`scripts/gds_layers.py`), and sign-off's frozen check holds the logic,
  placement, pins, outline, ports, clock tree and every metal and via
  layer from V0 to Pad.
- Cells: in the partition 10,186 (2,823 SLVT to LVT, 2,836 SLVT to RVT,
  4,527 LVT to RVT; 10,184 logic cells and 2 hold buffers), in the strip
  11,440 (2,198, 717 and 8,525; 10,844 logic cells and 596 hold
  buffers). No clock-tree cell, clock gate, register, spare or tie changed,
  and fillers beside a swapped cell took its flavour (23,552 and 39,271).
  62 partition cells keep their flavour because flat timing needs them.
- Leakage and power at SS (sign-off, the workload): the partition 1.959 to
  1.536 mW of leakage and 45.41 to 44.35 mW in all, the strip 0.637 to
  0.378 mW of leakage, the chip 12.39 to 9.59 mW of leakage and 281.18 to
  274.45 mW in all. The cells that may be swapped leak 47.0%, 43.9% and
  46.7% less (900.6 to 477.4 uW, 587.8 to 329.6 uW, 5,991 to 3,194 uW).
  SLVT cells are 3.9%, 3.3% and 3.8% of the logic cells (15.3%, 10.6% and
  14.7% before).
- Slack that moved: setup at SS fell to +6.0 ps in the partition (+19.4)
  and +6.1 ps at the top (+14.2), +6.0 ps in flat timing (+11.0), +8.3 ps
  on the ADC inputs (+14.2) and +12.0 ps flat on the DAC and sweep
  outputs (+27.1); hold at FF is release 1.2's (+11.8 and +9.2 ps, +9.1
  ps flat), and the ADC inputs gained (+15.1 ps against +11.3). Setup endpoints within 10 ps: 0 to 450 in the
  partition, 0 to 255 in the strip; within 20 ps: 1 to 867 and 23 to 578.
- The partition's release 1.3 views are written from sign-off's extraction,
  as the top's are; from the flow's own extraction its minimum period read
  712.6 ps against the 709 ps clock.
- CI builds the chain: release 1.1 from its commit, the patch and the swap
  of both levels, with sign-off's layout and frozen checks, the GDS layer
  comparison, equivalence, scan shift and spare lists of release 1.3.
  The swap's ten steps added 16 minutes to CI (59 minutes in all, against
  41 for release 1.2's 22 steps), against the 30 minutes aimed at.

## Changes of release 1.2

Release 1.1 is commit 0404fc7. Release 1.2 changes the function and the
partition's metal, nothing else (runs/016_release_1_2.rst).

- Function: CONTROL bit 2, `retrace_park`. With it set and a complete
  buffer active, every retrace slot from 2,048 strobes `dac_load` with
  IDLE_CODE, so the laser current parks before the next sweep (interface,
  Channel registers and Sample and sweep timing). The model and both
  benches have it (`+test=park`).
- Masks: M1, M2, M3, V1 and V2 of the partition change. Every cell, its
  place and size, the fill and taps, the pins and every layer from V3 up
  are release 1.1's, as sign-off's frozen check holds, and no wire of a
  net that the patch does not touch moved. The new connections are routed
  with every old wire held and spliced in (doc/plan.rst, Metal-only
  changes). The top's layout is release 1.1's byte for byte.
- Spares: 17 of the partition's 520 spare cells, in three groups between
  the channel registers and the player: the register (DFFHQNx1), its scan
  multiplexer, three strong buffers and twelve gates. The new register is
  on scan chain 3, and its clock pin on a leaf of the partition's tree.
  One old inverter whose place the read-back took is left as a spare.
- Figures that moved: the partition's synthesized netlist is the new RTL's
  (36,719 cells, 7,906 registers), scan chain 3 is one flop longer (1,978),
  33 nets of the partition changed their wiring (294.7 um of wire added
  on M2 and M3, 10.6 um removed), and the partition's hold at FF is
  +11.8 ps (+11.5 ps in release 1.1). The other slack, clock, power and IR
  figures are those of release 1.1.

Release 1.1 is still built from this tree: `make base` takes its tree out
of git at 0404fc7 into build/release_1.1/tree and builds both levels there
with their own Makefile (about five minutes on eight cores; the tree needs
the git history back to 0404fc7). Its routed DEFs and GDS equal those of
release 1.1's own build (build/release_1.1/digests.txt, record 016).
`CHANNEL_LAYOUT=flow` and `TOP_LAYOUT=flow` lay the RTL out afresh instead,
for a release with new base layers.

## Changes of release 1.1

Release 1.0 is commit 08fefee (runs 56 and 57). Release 1.1 changed the
layout, not the RTL.

- Spare cells at both levels: 52 groups of ten cells in each partition and
  46 in the strip, on a staggered grid that keeps every register within
  16 um of a group, with their list in the hand-off (doc/plan.rst, Spare
  cells).
- The partition's clock spine has a relay, so no trunk run is longer than
  about 60 um, and the top's trunk runs are at most 80 um. The clock
  transition check now aims at 42 ps (runs/015_release_1_1.rst).
- The strip is placed without the placer's own buffers, its clk chain is
  stitched a clock region at a time, and its tree and global-routing stages
  pad only the hold ends under the margin (runs/014_top_cells.rst).
- The DAC outputs read 60 ps better in sign-off than in the layout tool
  because sign-off's timer takes a reference-pin output budget's clock late
  for setup. The flat check now holds every path to 5 ps and stands in for
  the DAC and sweep outputs, and the top's timing views are written from
  sign-off's extraction (runs/013_dac_correlation.rst).

| figure | release 1.0 (run 56) | release 1.1 (run 80) |
|---|---|---|
| partition setup SS / hold FF | +18.4 / +11.5 ps | +19.4 / +11.5 ps |
| top setup SS / hold FF | +13.4 / +11.6 ps | +14.2 / +9.2 ps |
| ADC setup SS / hold FF | +14.7 / +13.2 ps | +14.2 / +11.3 ps |
| DAC and sweep outputs, flat setup SS | +8.8 ps | +27.1 ps |
| flat setup SS / hold FF | +8.8 / +11.2 ps | +11.0 / +9.1 ps |
| clock insertion / skew | 576.1 / 69.9 ps | 582.3 / 41.4 ps |
| worst clock pin, partition / top (SS) | 44.1 / 40.1 ps | 41.5 / 36.6 ps |
| logic cells, partition / top | 49,605 / 47,179 | 49,145 / 39,693, and 520 / 460 spare cells |
| power, partition / all | 45.2 / 279.8 mW | 45.4 / 281.2 mW |
| IR drop | 0.283% + 2.316% | 0.306% + 2.324% |

## Targets and measured results

Figures are release 1.3's, from `make signoff` on a clean checkout of
5f68bd4 (run 98), which gave them after release 1.2's two sign-off runs
and checks, from `signoff run signoff/csu_channel_lowleak.toml --record`,
`signoff run signoff/shendi_csu_lowleak.toml --record`, `make
checks-lowleak`, the scan shift and `make handoff`. Runs 102 (5937cf7)
and 105 (15d9f83) gave them again. The clock trunk layers' figures come from this tree's report
on run 102's final databases. Release 1.2's figures, which run 98 gave
again, are those of run 90 in runs/reports. Timing is at SS with the
grade (5% OCV, 7% aging late, 21 ps uncertainty), hold at FF too.

| target | specification | measured | from |
|---|---|---|---|
| core clock, partition | 709 ps | setup +6.0 ps (SS), hold +11.8 ps (FF), every corner and mode; 19.1 ps spread among its registers in flat timing | sign-off, `make check-clock-insertion` |
| core clock, top | 709 ps | setup +6.1 ps (SS), hold +9.2 ps (FF), every corner and mode; ADC inputs +8.3 ps setup and +15.1 ps hold; clock latency L 507.8 ps; 27.8 ps spread among the top's own registers | sign-off, `make check-clock-insertion` |
| flat timing across both levels | 709 ps, 5 ps kept | setup +6.0 ps, hold +27.8 ps (SS) and +9.1 ps (FF), both modes; ADC inputs +6.7 ps setup (SS) and +17.0 ps hold (FF); DAC and sweep outputs +12.0 ps setup (SS) and +38.4 ps hold (FF) | `make check-flat-timing` |
| clock insertion | 646 ps from the southwest corner (636 aimed at) | 582.3 ps | `make check-clock-insertion` |
| clock skew | 120 ps over all registers | 41.4 ps | `make check-clock-insertion` |
| clock transition | 45 ps (42 aimed at) | at every clock pin: 41.5 ps (partition) and 36.6 ps (top) at SS, at most 37.3 ps at TT and FF; 18.4 and 20.8 ps at the registers' clock pins at TT (sign-off's clock slew) | `make check-clock-transition`, sign-off |
| clock trunk layers | M5-M6 (partition), M6-M7 (top), only leaf routes lower | not met: 15.1 um of trunk wire off M5-M6 in the partition (M2 7.1, M3 1.6, M4 6.4) and 60.1 um off M6-M7 at the top (M2 7.6, M3 9.4, M4 21.9, M5 21.2), on release 1.3's final databases (run 102); listed in signoff/pending | `make check-clock-layers` |
| update length | at most 1,128 cycles | 1,060 (partition), 1,059 (top) | bench workload |
| cross-channel latency | at most 20 cycles | 19 | top bench workload |
| partition utilization | 63% | 62.6% | `make check-utilization` |
| plain top channels | at most 12 um | 6.48 um between partitions | `make check-top-channels` |
| SLVT share | at most 28% of cells | 3.9% (partition), 3.3% (top), 3.8% over the chip (15.3%, 10.6% and 14.7% in release 1.2) | `make check-slvt` |
| static IR drop | 3% (0.5% partition, 2.5% top) | 0.303% + 2.269% = 2.572% | `make check-ir-drop` |
| size | 322,000 placed cells | 49,145 logic cells and 520 spare cells a partition, 39,693 and 460 at the top; 338,143 in all, 3,580 of them spares | `make check-slvt`, spare lists |
| spare cells | (about 1% of each level's logic cells) | 520 a partition, 460 at the top; every register within 11.3 um (partition) and 15.6 um (top) of a group | placement log, `make handoff` |
| power on the workload | (estimate, SRAMs at 3 mW) | 44.3 mW a partition, 274.4 mW in all (45.4 and 281.2 mW in release 1.2) | sign-off |
| leakage at SS (release 1.3) | the cells that may be swapped 40% lower at each level | 47.0% lower in the partition (900.6 to 477.4 uW), 43.9% in the strip (587.8 to 329.6 uW), 46.7% over the chip; all leakage 1.536 mW a partition, 0.378 mW in the strip, 9.59 mW over the chip (12.39 mW in release 1.2) | sign-off's power check, `make lowleak-leakage` |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.9% | sign-off |
| mutants | 85% (70% in control logic) | partition 93.3% and 80%, top 100% and 95%; of the seven survivors the equivalence checker proves M7 and M11 from reset under the interface's rules, and M5, M6, M8, M9 and M10 stay argued, undecided within 300 s and again within 1,800 s (doc/design_review.rst) | sign-off, `tools/mutant_proof/prove.sh` |
| sign-off | SIGNOFF PASS at both levels | release 1.3: SIGNOFF PASS at both levels (28 and 29 checks, `[frozen]` included), and `--release` passed at both (30 and 31 checks); release 1.2 as before: partition SIGNOFF PASS, top SIGNOFF OPEN on the frozen check alone (signoff/pending, `tool:`) | runs 98 and 99; runs 90 and 91 |
| metal-only change | the top's layout and the partition's base layers those of release 1.1 | partition: no cell added, removed, moved or resized, V3 and above unchanged, only M1 to M3, V1 and V2 changed (sign-off's frozen check, `scripts/route_diff.py`); top: DEF and netlists equal to release 1.1's (`make check-top-unchanged`) | sign-off, own check |
| threshold swap (release 1.3) | every metal and via layer of both levels release 1.2's | no cell added, removed, moved or resized, logic, placement, pins, outline, ports and clock tree kept, every layer from V0 to Pad unchanged (sign-off's frozen check at both levels); of the GDS layers only the SLVT and LVT implants (97/0, 98/0) differ (`scripts/gds_layers.py`); every pair used equal in the kit's LEFs but for its implants (`scripts/vt_twins.py`) | sign-off, own checks |

## Open items

- The requirements' clock-routing condition is not met, so the job that
  the requirements set is not done although both levels sign off. Both
  levels have trunk wire off the trunk layers (the target table above
  gives it by layer). Most of it is short pieces where the via stacks from
  the trunk land on the lower layers on their way to the clock buffers'
  M1 pins; the rest is short runs beside those pins and, in the partition,
  the nets from the SRAMs' clock gates to their clock buffers, which the
  flow does not hold to the trunk layers (doc/integration.rst, Clock
  routing by layer). `make check-clock-layers` fails on any such wire.
  signoff/pending lists the miss under `clock_layers` with each level's
  figure, and the check lets a level end open only within it.
- The top's `[frozen]` check, in signoff/pending with a reason starting
  `tool:`. Sign-off stops with "frozen.start is the final layout itself"
  when the start DEF equals the final one byte for byte, which is exactly
  what release 1.2 asks of the top. A copy of the start differing by one
  comment line ran the check and passed all five items, but is not used.
  `make check-top-unchanged` stands in (SHA-256 of the top's DEF, layout
  netlist and synthesized netlist against release 1.1's), and the top
  signs off OPEN, so its `--release` run fails on that row.

These are the limits of what was shown:

- The layout tool's timer adds delay where two inputs of a gate switch
  together, which sign-off's does not. Flat timing, which runs in the
  layout tool, reads some paths of partition copies 4 and 5 up to 14.6 ps
  slower than copies 0 to 3, and the partition keeps 62 cells at their
  old flavour for it; those cells were found against release 1.2's top,
  and flat timing of both release 1.3 levels then read +6.0 ps
  (runs/018_release_1_3.rst).
- The ADC inputs keep +8.3 ps of setup in sign-off and +6.7 ps in flat
  timing at SS (+14.2 and +11.0 ps in release 1.2), since their paths were
  swapped down to 10 ps in the layout tool, which reads them 1.8 ps kinder
  than sign-off after the swap.
- No clock gate or register was swapped. Over the chip they leak 0.92 and
  1.06 mW at SS, 1.39 mW of it in SLVT cells, which a swap that holds the
  clock figures could still take.
- The SRAM `fakeram_256x64` has one typical Liberty view and an empty
  layout, so SRAM timing, power and IR drop are estimates, and the SoC's
  merge must put the real SRAM into the GDS (doc/integration.rst).
- Seven mutants survive, six of the partition and one of the top. The
  equivalence checker proves two (M7 and M11) for every cycle after an
  interface-length reset; the other five ended undecided within 300 s each,
  and again within 1,800 s each with the checker's weaker setting for
  registers without reset, and rest on the arguments in
  doc/design_review.rst (Mutation runs).
- Sign-off's output setup figures for the DAC and sweep ports are about
  60 ps too kind (+88.5 ps in run 80), because its timer takes the clock of
  a reference-pin output budget late for setup and early for hold. It
  passes them, so no pending row can stand for it. Our flat check
  (`make check-flat-timing`) stands in for those ports and its figures are
  the ones to rely on (runs/013_dac_correlation.rst).
- The top's hold margin at FF is 9.2 ps in sign-off (11.6 ps in release
  1.0), on scan hops from the solver into fenced registers. Padding only
  the missed ends in the top's FF ECO stays off (runs/014_top_cells.rst).
- The worst clock pin of the partition, the buffer beside an SRAM's clock
  pin, keeps 0.5 ps under the 42 ps aimed at (41.5 ps at SS).
- The list of registers that the park alters comes from a comparison by
  65,536 random vectors (`scripts/cone_diff.py`), not a proof; the patch
  itself is proved by sign-off's equiv and rtl checks and by
  `make equiv-final-channel`.
- The patch's branches to old nets start from an old pin of the net, not
  from the nearest point of its wire, since the routing session reaches
  an old net only at its pins; its old nets grew by 114 um of wire, 13 um
  more than when the router could add branches anywhere, at the price of
  M4, M5, V3 and V4 (record 016).

## Delivery

| item (the requirements' Delivery section) | where |
|---|---|
| GDS, netlists and constraints of both levels | `make handoff` writes them to build/handoff (built, not committed); constraints/ |
| the grade set-up script | flow/grade/build_grade.tcl (`make grade`), copied into build/handoff |
| clock-routing report by layer from the final databases | `make check-clock-layers` (`make checks-lowleak` on release 1.3); its output on release 1.3's databases from run 102 in runs/reports/clock_layers.txt, which shows trunk wire off the required layers at both levels |
| test inputs written by the project | tests/cases/ (bad inputs for the clock-routing report, the layout netlist's equivalence, the spare list, the twin check and the GDS layer comparison) |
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
| flow/ | grade set-up, the partition's and the top's layout stages from floorplan to GDS, the GDS merge, the floorplan checks, the own sign-off checks (flow/checks) and release 1.3's threshold swaps (flow/lowleak, flow/lowleak.mk) |
| scripts/ | CI, layout pictures, the own checks in Python (scripts/checks), the patch and swap tools (twin check, GDS layer comparison, leakage table, timer correlation) |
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
and the four-state checks; then `make base`, which rebuilds release 1.1 at
both levels from its commit, with its floorplan, grade and bump checks;
sign-off's early run of the partition (`signoff run --early`: the
constraints, their exceptions and the taps in every mode and corner) on
release 1.1's placed partition (the constraints have not changed since
release 1.1); then the partition's patch: the scope of the change against
the comparison of netlists (and its bad input), the patched database, its
GDS and hand-off views, the sign-off's layout, timing, frozen, equiv and
rtl checks, the equivalence of the patched netlist with the RTL, a scan
shift through every chain and the spare list; then the top's early run on
release 1.1's placed top, with the patched partition's views; then the
top, which is release 1.1's, to its GDS on the patched partition, with the
sign-off's layout, timing and frozen checks (open on the pending row), the
equivalence of its synthesized and routed netlists and a scan shift; then
release 1.3: the twin check and the fault cases of the twin and GDS
checks, the swap of the partition with its kept cells, its layout, frozen
and equiv checks and views, the swap of the top with its layout and frozen
checks, the GDS layer comparison of both levels, the equivalence of both
swapped netlists with the RTL, their scan shift and their spare lists.
The tree must be a git clone with the history back to release 1.1 (commit
0404fc7).

The whole sign-off is `make signoff`: it rebuilds release 1.2's levels to
GDS, runs `signoff run signoff/csu_channel.toml --record` and then `signoff
run signoff/shendi_csu.toml --record` in the same tree, then `make checks`
and a scan shift through every chain of both routed netlists; then it swaps
the partition (`make lowleak-channel-layout`), runs `signoff run
signoff/csu_channel_lowleak.toml --record`, writes the partition's release
1.3 views, swaps the top (`make lowleak-top`), runs `signoff run
signoff/shendi_csu_lowleak.toml --record`, writes the top's views, and runs
`make checks-lowleak`, `make timer-correlation`, the scan shift of both
swapped netlists, `make lowleak-leakage` and `make handoff` on release
1.3. It stops at the first failure with a plain message. A level that ends
OPEN, with what failed in signoff/pending, and an own check whose miss
signoff/pending lists (`clock_layers`), are written down and the run goes
on. It writes what it saw, with the commit, to build/signoff/summary.txt
(87 minutes in run 105 alone). The release
runs follow it on the same tree: `signoff run
signoff/csu_channel_lowleak.toml --release`, then the same for
signoff/shendi_csu_lowleak.toml; release 1.2's configurations stay as
they were for release 1.2.

Make targets by stage: `place-channel`, `cts-channel`, `route-channel`,
`finish-channel`, `gds-channel`, `views` for the partition; `place-top`,
`cts-top`, `route-top`, `finish-top`, `gds-top`, `views-top` for the top;
`scan-channel`, `scan-top`, `equiv-final-channel`, `equiv-final-top`,
`checks`, `port-latency` (the clock latency at the port registers for the
integration notes) and `pictures`; `base`, `patch-scope`, `patch-channel`
and `picture-patch` for the metal-only change (doc/plan.rst, Metal-only
changes). From release 1.2, `finish-channel` and the partition's final
database come from the patch, and the top's final database is release
1.1's; `CHANNEL_LAYOUT=flow` and `TOP_LAYOUT=flow` give the full flow back.
For release 1.3 (flow/lowleak.mk; doc/plan.rst, Threshold swaps):
`twins`, `lowleak-channel-layout`, `lowleak-channel`, `lowleak-top`,
`lowleak-top-views`, `checks-lowleak`, `equiv-final-lowleak`,
`scan-lowleak`, `lowleak-leakage` and `timer-correlation`; they read
release 1.2's sign-off runs under build/signoff. `make
check-clock-layers-fault`, `make equiv-final-channel-fault`, `make
equiv-patch-fault`, `make patch-scope-fault`, `make
check-top-unchanged-fault`, `make spare-list-fault`, `make twins-fault`,
`make gds-layers-fault` and `make lowleak-leakage-fault` run own checks on
bad inputs, which they must fail.

`make handoff` gathers what the SoC takes of both levels of release 1.3
(`HANDOFF_RELEASE=1.2` for release 1.2's) in build/handoff:
for each level its GDS, abstract and routed netlist, its spare-cell list, a
Liberty view and a SPEF at SS, TT and FF, and the SDC of the func and shift
modes, with the grade set-up that the SDCs source. The top's views need a
sign-off run of the top first, since they rest on its extraction. build/handoff/MANIFEST.txt gives the
size and SHA-256 of every file and the commit they were built at. The
integrator's view of the block is in doc/integration.rst.
