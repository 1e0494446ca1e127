Runs 94 to 100: release 1.3, threshold swaps at both levels
============================================================

Release 1.3 turns release 1.2's setup slack into leakage. Cells of the
routed, filled databases of both levels take the twin of the same function
and drive with a higher threshold, which differs from them in the implant
layers alone, so that every metal and via layer stays release 1.2's. The
RTL, the benches, the model and the constraints do not change. Record 017
holds the first trial on the partition, which stopped when the kit's
slow-corner Liberty of the LVT AO cells was lost; these runs were made on a
replaced machine with a whole kit.

Unless a run is named, the figures below are those of ``make signoff`` on a
clean checkout of 5f68bd4 (run 98), which rebuilt release 1.1 from its
commit, patched the partition for release 1.2, signed off both release 1.2
configurations and then built and signed off release 1.3.

Release 1.2 again (run 94)
--------------------------

``make signoff`` on a clean clone of 45bf7d8 on this machine gave every
verdict and figure of run 90 again: the partition SIGNOFF PASS, the top
SIGNOFF OPEN on the frozen row of signoff/pending alone, flat setup +11.0
ps and hold +9.1 ps at FF, clock insertion 582.3 ps and skew 41.4 ps
(41 minutes). Its build was the start of runs 95 to 97.

1. Where the leakage is, before any swap
----------------------------------------

``scripts/leakage_table.py`` joins sign-off's power report of each level
(SS, the workload, ``power/instances.tsv``) with the class, flavour and
worst setup slack at SS of every cell, which the swap stage writes from the
layout database before it swaps (``reports/cells_before.tsv``). The SRAMs'
figure is their Liberty leakage, a typical-only view. The top's report
covers its strip; the chip counts six partitions and the strip. The cells
that may be swapped are every standard cell but the clock tree, the spares
and the ties (clock gates, registers, hold buffers and other logic).

Partition (release 1.2), 1,958.8 uW, of which 900.6 uW may be swapped:

===========  ======  ========  =====  =======  ======  =======  ======  ======
class        cells   uW        SL     uW SL    L       uW L     R       uW R
===========  ======  ========  =====  =======  ======  =======  ======  ======
SRAM         8       1,031.2   \-     \-       \-      \-       \-      \-
clock tree   220     26.4      64     20.2     141     6.1      15      0.1
clock gates  846     152.9     483    137.5    346     15.4     17      0.1
registers    7,905   156.8     459    84.8     1,162   33.7     6,284   38.4
hold         1,793   2.4       0      0.0      3       0.0      1,790   2.3
logic        38,282  588.5     6,585  478.9    6,271   68.0     25,426  41.6
spares       520     0.6       0      0.0      0       0.0      520     0.6
ties         99      0.0       0      0.0      99      0.0      0       0.0
===========  ======  ========  =====  =======  ======  =======  ======  ======

Top strip (release 1.2), 636.6 uW, of which 587.8 uW may be swapped:

===========  ======  ========  =====  =======  ======  =======  ======  ======
class        cells   uW        SL     uW SL    L       uW L     R       uW R
===========  ======  ========  =====  =======  ======  =======  ======  ======
clock tree   532     48.3      47     15.4     485     32.8     0       0.0
clock gates  34      1.0       0      0.0      34      1.0      0       0.0
registers    4,454   122.3     248    61.0     1,377   45.6     2,829   15.7
hold         4,288   50.3      1,054  45.6     36      0.3      3,198   4.4
logic        30,383  414.1     2,905  216.3    14,248  162.8    13,230  35.0
spares       460     0.6       0      0.0      0       0.0      460     0.6
ties         2       0.0       0      0.0      2       0.0      0       0.0
===========  ======  ========  =====  =======  ======  =======  ======  ======

The chip (six partitions and the strip) leaks 12,389.7 uW at SS, 6,187.2
uW of it in the 48 SRAMs; 5,991.4 uW may be swapped. SLVT cells are 14.7%
of the chip's logic cells (49,800) and leak 4,666.0 uW, 78% of the standard
cells' leakage. By the means of the kit's Liberty (``scripts/vt_twins.py``)
an SLVT cell leaks 6.4 times its LVT twin at SS and an LVT cell 6.8 times
its RVT twin, and the twins are 1.2 and 1.3 times slower.

Worst setup slack at SS of each cell (ps), release 1.2:

===========  =====  ==  ===  ====  =====  ======  ======  =======  ======  =======
level        class  <0  0-5  5-10  10-20  20-50   50-100  100-200  >=200   untimed
===========  =====  ==  ===  ====  =====  ======  ======  =======  ======  =======
partition    gates  0   0    0     1      62      135     216      432     0
partition    regs   0   0    0     1      184     819     1,406    5,495   0
partition    hold   0   0    0     1      4       11      188      1,589   0
partition    logic  0   0    0     18     1,818   10,394  13,588   12,463  1
top          gates  0   0    0     3      1       0       2        28      0
top          regs   0   0    0     17     435     972     543      2,487   0
top          hold   0   0    0     79     1,022   16      27       3,122   22
top          logic  0   0    0     276    6,084   10,524  4,536    8,006   957
===========  =====  ==  ===  ====  =====  ======  ======  =======  ======  =======

The chip's histogram is six times the partition's plus the strip's, and
stands in ``build/checks_lowleak/leakage.txt`` with every other table
(``make lowleak-leakage``).

The twins
~~~~~~~~~

``scripts/vt_twins.py`` reads the kit's SLVT, LVT and RVT LEFs and SS
Liberty and compares each macro with its twins once the implant layer
names are set aside: size, site, every pin's shapes and every obstruction.
All 636 pairs are equal. The swap stage takes only pairs that it finds
equal, and after each swap the script checks every pair that was used (140
at the partition, 131 at the top: 0 offending). ``make twins-fault`` gives
it a copy of the LVT LEF with one pin rectangle of INVx1 moved by 1 nm, and
it refuses both pairs that use it ("pin A: M1 rectangle 0.019 0.126 0.079
0.144 only in L", run 97).

2. The swap
-----------

``flow/lowleak/vt_swap.tcl`` starts from release 1.2's routed, filled
database of a level as make rebuilds it (the partition: the patched one;
the top: release 1.1's) with sign-off's SS extraction read in, and the
grade's derates, OCV and uncertainty. It swaps SLVT to LVT and then LVT to
RVT, each cell in order of leakage saved per ps that its twin adds (both
from the Liberty means), with the timing updated after every trial swap,
and keeps a swap only if

- every path through the cell and through the cells that drive it keeps
  the guard, and the level's worst path does too (the timer merges slews:
  a slower side input slows a gate's output transition and a setup time
  downstream, which put try 1 of run 92 at 4.3 ps);
- the nets around it stay under 65 ps of transition (the limit is 70 ps);
- the cell is logic or a hold buffer, is timed, and is not kept.

The layout tool's own power recovery was not used. Fillers next to a
swapped cell take its new flavour where they had its old one. The stage
writes its database, DEF, netlist and reports under
``build/LEVEL_lowleak``; ``flow/lowleak.mk`` then streams the GDS and
writes the views of each corner in a session of its own.

The guards
~~~~~~~~~~

The layout tool's timer reads release 1.2's worst setup path within 0.03
ps of sign-off at both levels on sign-off's extraction (below). Flat timing
reads the partition's own paths as sign-off does in copies 0 to 3, and the
top's ADC inputs 3.2 ps worse than sign-off (11.0 against 14.2 ps). So:

- the partition keeps 6 ps, and its port paths, whose budgets the top
  replaces in flat timing, keep their cells and lose at most 1 ps through
  the cells that drive into a swapped cell;
- the top keeps 6 ps, and its port paths may be swapped down to 10 ps,
  so that the ADC inputs keep 5 ps in flat timing with a 3.2 ps gap and
  1.8 ps to spare; the paths through the partitions' pins are timed
  against the swapped partition's views, as sign-off times them;
- every partition cell on a flat path under 6 ps keeps its flavour (below).

The top is timed in sign-off's functional mode, with scan_en and test_mode
held. In the flow's mode the swapped partition's view times scan_en into
every partition at one cycle, a path that no sign-off mode has (-110.5 ps
at u_channel5), which held the worst path and hid every other change of
it. The partition is timed in the flow's mode, which read its worst path
as sign-off does; its functional mode read one path 1.4 ps worse (below).

Attempts at the top (run 96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's swap of run 95 gave try 3's counts of record 017 again
(10,198 cells), and the whole sign-off of it passed but the record row,
which a run without ``--record`` can't pass. At the top:

==============================================  ============  ==========================
try                                             estimate      outcome
==============================================  ============  ==========================
a: flow mode, port paths kept                   \-            worst path held at -110.5
                                                              ps on scan_en; stopped
b: functional mode, port paths kept             39.8% lower   under the target: 1,053
                                                              SLVT hold buffers (45.6
                                                              uW) kept; 596 went in c
                                                              and d, on port paths
c: b, port paths swapped down to 10 ps          46.7% lower   sign-off failed: 59 pins
                                                              over 70 ps on scan_en
                                                              buffers; minimum period
                                                              712.6 ps in the
                                                              partition's view
d: c, untimed cells kept, the partition's       43.9% lower   sign-off passed at the
views from sign-off's extraction                              top but levels and
                                                              record; flat timing -4.3
                                                              ps in partition copy 4
==============================================  ============  ==========================

The estimates take each swapped cell's release 1.2 leakage by the ratio of
its pair's Liberty means. Try d failed levels because the partition's GDS
had been written again after the partition's run, and record because the
run had no ``--record``. In c, the timer gave the scan_en and test_mode
buffers, held constant in the functional mode, no slew, so the swap could
not see that their RVT twins broke the limit; untimed cells now keep their
flavour (25.0 uW of the strip's leakage, 14.4 uW of it SLVT). The
partition's views were written from the flow's own extraction, which
reads the swapped partition's worst path at -3.6 ps where sign-off's reads
+6.0 ps; the view's minimum period was 712.6 ps against the 709 ps clock.
Release 1.3's partition views take sign-off's extraction, as the top's
views do (minimum period 703.0 ps).

Flat timing and the kept cells (run 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After d, flat timing of both levels read -4.3 ps on
``u_phase_unwrap.step_down`` to ``unwrapped_high[15]`` in partition copy 4,
3.3 ps in copy 5, and 4.8 ps on ``ramp_product[27]`` in every copy. The
same path reads 10.4 ps in copies 0 to 3, and was 14.6 ps slower in copy 4
in release 1.2 too (49.6 against 64.2 ps), where the slack hid it. The
layout tool's timer adds delay where two inputs of a gate switch in the
same window, which sign-off's does not: in copy 4 the FA ``_42762_`` and
the AO22 after it take 7.8 and 6.5 ps more than in copy 0. The copies
differ only in when the top's clock and signals reach their pins, which
moves those windows; that is our reading of it, not traced further. In the functional
mode the held scan_en moves the windows too, which is why that mode read
``ramp_product[27]`` 1.4 ps under sign-off.

So the partition's swap runs again with every partition cell on a flat
path under 6 ps kept at release 1.2's flavour (``flow/lowleak/flat_keep.tcl``,
against release 1.2's top), until no new cell is kept. Pass 1 found 25
paths under 6 ps and kept 62 cells; pass 2 swapped 10,186 cells and left
no flat path under 6 ps. With the top swapped on these views, flat timing
read +6.0 ps of setup at SS (run 97).

What was swapped
~~~~~~~~~~~~~~~~

============  ==========  ======  =====  ======  =====  ==========  =======
level         cells       SL->L   SL->R  L->R    pairs  fillers     kept
============  ==========  ======  =====  ======  =====  ==========  =======
partition     10,186      2,823   2,836  4,527   140    23,552      62
top           11,440      2,198   717    8,525   131    39,271      \-
============  ==========  ======  =====  ======  =====  ==========  =======

At the partition 2 hold buffers and 10,184 logic cells changed; at the top
596 hold buffers and 10,844 logic cells. No clock gate, register,
clock-tree cell, spare or tie changed flavour. The partition's port paths
hold 1,635 cells, the top's 2,591.


The goals
~~~~~~~~~

The target is 40% less leakage at SS in the cells that may be swapped, at
each level. The goals of each release 1.3 configuration hold sign-off's
figures to the values that this gives, from the tables of item 1:

- partition: leakage_power_mw at most 1,958.8 - 0.4 x 900.6 = 1,598.6 uW,
  written 1.598 mW; power_mw at most 45.410 - 0.360 = 45.05 mW;
- top: leakage_power_mw at most 636.6 - 0.4 x 587.8 = 401.5 uW, written
  0.401 mW; power_mw, which counts each partition with its own run's total,
  at most 281.18 - 0.235 - 6 x 0.360 = 278.78 mW.

After the swap (run 98)
-----------------------

Sign-off of both release 1.3 configurations passed every check, with
``[frozen]`` holding logic, placement, pins, pin order, outline, ports,
clock tree and every metal and via layer from V0 to Pad against release
1.2's routed DEF of each level (27 items each; cells resized 10,186 and
11,440, added, removed and moved 0, nets rerouted 0). The lock check had no
lock beside the clean clone, so it was not applicable there; in the
release runs it passed (run 99).

==============================  ===============  ===============
figure (sign-off, SS)           release 1.2      release 1.3
==============================  ===============  ===============
partition setup SS / hold FF    +19.4 / +11.8    +6.0 / +11.8 ps
top setup SS / hold FF          +14.2 / +9.2     +6.1 / +9.2 ps
ADC setup SS / hold FF          +14.2 / +11.3    +8.3 / +15.1 ps
flat setup SS / hold FF         +11.0 / +9.1     +6.0 / +9.1 ps
flat ADC inputs, setup / hold   +11.0 / +11.3    +6.7 / +17.0 ps
flat DAC and sweep outputs      +27.1 / +35.0    +12.0 / +38.4 ps
partition leakage / power       1.959 / 45.41    1.536 / 44.35 mW
strip leakage                   0.637            0.378 mW
top power (six partitions in)   281.18           274.45 mW
chip leakage                    12.390           9.592 mW
IR drop, partition + top        2.630%           2.572%
SLVT share, partition / top /   15.3 / 10.6 /    3.9 / 3.3 /
chip                            14.7%            3.8%
clock insertion / skew          582.3 / 41.4     582.3 / 41.4 ps
worst clock pin, SS             41.5 ps          41.5 ps
==============================  ===============  ===============

Setup is at SS and hold at FF, every corner and mode; the flat figures are
``make check-flat-timing`` of both levels. Power is the workload's at SS,
SRAMs included at 3 mW each; the top's figure counts each partition with
its own run's total. The goals passed: 1.536 mW against 1.598 and 44.35
against 45.05 mW at the partition, 0.378 against 0.401 and 274.45 against
278.78 mW at the top.

Leakage of the cells that may be swapped (``scripts/leakage_table.py``):

===========  ==========  ==========  =======  ==============  ===========
level        before uW   after uW    lower    all before uW   all after
===========  ==========  ==========  =======  ==============  ===========
partition    900.6       477.4       47.0%    1,958.8         1,535.6
strip        587.8       329.6       43.9%    636.6           378.4
chip         5,991.4     3,193.7     46.7%    12,389.7        9,592.1
===========  ==========  ==========  =======  ==============  ===========

Cells of each flavour after, fill and taps aside: the partition 1,932 SLVT,
6,318 LVT and 41,415 RVT (309.1, 99.0 and 96.3 uW, the SRAMs' 1,031.2 uW
aside); the strip 1,339, 9,855 and 28,959 (143.8, 162.8 and 71.8 uW); the
chip 12,931, 47,763 and 277,449 (1,998.6, 756.7 and 649.5 uW). What leaks
now is the SRAMs (64.5% of the chip), the clock gates (918.5 uW over the
chip, 824.7 of it SLVT) and the registers (1,063.4 uW), none of which was
swapped, and the logic on paths that keep 6 ps (448.4 uW of SLVT logic
over the chip). ``runs/reports/leakage.txt`` holds every table after, with
the histograms.

Near-critical paths
~~~~~~~~~~~~~~~~~~~

Setup endpoints at SS in the layout tool (``reports/swap_before.txt`` and
``swap_after.txt``): the partition had 0 within 10 ps and 1 within 20 ps,
and has 450 and 867; the top had 0 and 23, and has 255 and 578. 16 hold
buffers of the partition and 1,037 of the strip came under 20 ps of setup
slack, the strip's on the ADC inputs, whose port paths were swapped down
to 10 ps; none is under 6 ps.

Correlation of the three timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timer-correlation`` (``runs/reports/timers.txt``): the layout tool
on sign-off's extraction, sign-off's timing tables and flat timing. At the
partition the flat column is the worst partition path that the flat check
lists; at the top, the flat check's worst.

=====================  ====================  ====================
worst, ps              release 1.2           release 1.3
                       tool / sign-off /     tool / sign-off /
                       flat                  flat
=====================  ====================  ====================
partition setup SS     19.42 / 19.44 / 19.4  6.01 / 6.00 / 6.0
partition hold FF      11.20 / 11.77 / 12.0  11.20 / 11.77 / 12.0
top setup SS           14.21 / 14.21 / 11.0  6.00 / 6.09 / 6.0
top hold FF            9.14 / 9.16 / 9.1     9.14 / 9.16 / 9.1
=====================  ====================  ====================

Over the layout tool's 20 worst setup endpoints, sign-off reads the
partition's -0.04 to +9.23 ps better after the swap (-0.06 to +15.74
before) and the top's +0.00 to +3.12 ps better (-0.09 to +5.54 before);
over the 20 worst hold endpoints the two agree within 0.61 ps at the
partition and 0.06 ps at the top. Where sign-off reads better, the
layout tool has found another, slower path to the same endpoint. The
partition's timer in the functional mode gives the same worst figures
after the keep (6.01 and 11.20 ps); before it, it read ``ramp_product[27]``
at 4.82 ps against sign-off's 6.20. The ADC inputs read 10.06 ps in the
layout tool, 8.25 ps in sign-off and 6.7 ps in flat timing; sign-off's
worst ADC path (``adc2_data[20]``) is not the layout tool's.

Own checks on release 1.3 (run 98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-lowleak`` passed: flat timing (above), scan ports, clock
insertion 582.3 ps and skew 41.4 ps, utilization, top channels, SLVT share,
the IR sum (0.303% + 2.269%), clock layers and clock transition (41.5 ps
at most) on release 1.3's databases and runs, and ``scripts/gds_layers.py``
at both levels: of 34 layers of the partition and 49 of the top, only 97/0
(SLVT) and 98/0 (LVT) differ from release 1.2's (56 and 397 s). The scan
shift passed through every chain of both swapped netlists (4 chains and
3,956 shifts, 26 chains and 8,730 shifts), and ``make handoff`` wrote
release 1.3's views. The equivalence of both swapped netlists with the RTL
(``make equiv-final-lowleak``) and the spare lists of both swapped levels
passed in CI (run 100) and in the working tree (run 97).
``make gds-layers-fault``, ``make twins-fault`` and
``make lowleak-leakage-fault`` (release 1.2's tables given as the release
after: 0.0% lower, which the table fails) show those checks fail on bad
inputs (run 97).

``make signoff`` took 102 minutes on a clean clone (12:54 to 14:36), with
CI beside it on the same machine: 44 for release 1.1 and 1.2 and 58 for
release 1.3, of which its two sign-off runs took 38 (13 and 25).

The swap ran again after sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 98 the steps that followed the release 1.3 sign-off runs made the
partition's views, the top's swap and then the partition's swap, views and
GDS of both levels again (14:22 to 14:36). Two rules of 5f68bd4 did it.
``make checks-lowleak`` sets SIGNOFF_CHANNEL and SIGNOFF_TOP to the release
1.3 runs for flow/checks.mk, and the swap's rules read release 1.2's runs
under the same names, so its inputs looked newer than its results. And the
views copied sign-off's SPEF with Tcl's ``file copy``, which keeps the
source's time to the second, so each copy stood a fraction of a second
older than its source and the views were always due.

The DEFs written again equal those that sign-off judged: the partition's
byte for byte, the top's but for the order of the members of its region
groups, which sign-off's copy of the first DEF had in another order too.
The GDS files were written again from them, and the GDS comparison, the
scan shift and the hand-off of run 98 ran on those. The release run of the
top then failed its levels check, since no run of the partition had judged
the partition GDS written again, and with it the power figure, which then
left the partitions out (below). d760b50 gives the swap's inputs names of
their own (SWAP_SIGNOFF_CHANNEL, SWAP_SIGNOFF_TOP) and copies the SPEFs with
``cp``. In CI's build, on d760b50, a second ``make lowleak-channel
lowleak-top`` had nothing to do, and ``make -n check-lowleak-gds`` with the
checks' settings would run the comparison alone. The whole chain at
d760b50 has not run from a clean checkout.

Release runs (run 99)
---------------------

The release runs ran from the working tree with run 98's build, so that
the lock check had the lock beside it. ``signoff run
signoff/csu_channel_lowleak.toml --release`` passed its 30 checks, lock
included, on the partition as run 98 left it (14:56 to 15:12). ``signoff
run signoff/shendi_csu_lowleak.toml --release --out
build/release/shendi_csu_lowleak`` then passed its 31 checks (15:12 to
15:28): levels found that run of the partition on the same GDS, and the
top's power, 274.45 mW, equalled the recorded figure.

A first pair of release runs had started at 14:22, while run 98 was still
writing the swapped levels again. The partition's passed (30 checks); the
top's failed levels ("no run of its own has judged this GDS") and, with
it, record, since its power then left the partitions out (8.38 against
274.45 mW). Its output is kept in
``runs/reports/shendi_csu_lowleak_release_first.txt``.

CI (run 100)
------------

``.ci/run`` on a clean clone of 27b606e passed its 32 steps in 59 minutes,
beside ``make signoff``; release 1.2's 22 steps took 41 minutes in run 90.
The ten steps of the swap (the twins and both fault cases, the swap and its
keep passes, the partition's layout, frozen and equiv checks, its views,
the top's swap, layout and frozen checks, the GDS comparison, the
equivalence, the scan shift and the spare lists) took 16 minutes. A first
CI run on 5f68bd4 failed those that followed the partition's layout
checks, whose make calls did not name the CI's layout runs; 27b606e names
them. ``.ci/run`` on a clean clone of 5316160, with d760b50's chain,
passed its 32 steps in 49 minutes with nothing beside it (run 101).

Weaknesses seen
---------------

- ``scripts/gds_layers.py`` fails on two equal GDS files of a single
  1 um square (its tiling processor stops on an empty tile), so a design
  smaller than one tile would read as changed; it failed, never passed,
  on such an input.
- The timer correlation lists the layout tool's 20 worst endpoints, and
  the flat check lists its 10 worst paths, so the flat column of that
  table is empty for most endpoints.
- The 62 kept cells were found against release 1.2's top; a swap of the
  top that moved the arrival windows at the partitions' pins further
  could move the slowest copy's paths. Flat timing of both release 1.3
  levels, which run 98 checks, read +6.0 ps.
- Record 017's closing line came in with 5f68bd4, whose message names
  only its change to CI.
