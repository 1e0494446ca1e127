Runs 69 to 81: spare cells, clock transition and release 1.1
=============================================================

Release 1.1 adds spare cells to both levels, holds every clock pin to
42 ps, and takes the top's leaner flow of record 014. This record covers the
trials that led there and the release runs.

Partition trunk (runs 69 to 75)
-------------------------------

In release 1.0 the north column buffers of the partition sat at the end of
74 um of M5 from the spine's north repeater and saw 44.1 ps at SS. Runs 58
and 59 showed that neither a stronger driver nor a wider wire brings that
edge down. A survey of both trees on run 56's sign-off parasitics found
the two spine runs (77.5 and 76.5 um, 44.1 and 40.8 ps at SS) as the only
trunk nets near the limit, and at the top nothing over 40.1 ps.

Each trial below starts from release 1.0's placed partition, and is judged
by sign-off's slack and electrical checks and by ``make
check-clock-transition`` on their parasitics. The cap is the largest load
slew at which the balance step may still swap a cell to a slower twin.

===  ==============================================  ==================  =============
run  change                                          worst pin (ps)      setup SS /
                                                     SS, TT, FF          hold FF (ps)
===  ==============================================  ==================  =============
69   a relay inside each half                        41.8, 36.9, 36.4    +22.3 / +10.9
70   69, the south relay RVT, cap 37 ps              41.2, 36.1, 36.3    +19.9 / +11.7
71   69, cap 36 ps                                   40.4, 37.6, 38.0    +27.7 / +10.9
72   71, the north columns at their old height       40.7, 35.9, 36.0    +21.4 / +11.8
73   one relay halfway up the spine                  40.3, 36.1, 36.3    +19.8 / +7.7
74   73, cap 40 ps                                   41.9, 36.0, 36.2    +21.8 / +10.0
75   one relay 60 um up the spine, cap 36 ps         40.1, 36.0, 36.2    +22.8 / +11.9
===  ==============================================  ==================  =============

Run 75 is kept. The relay sits ahead of the split, so both halves pass the
same stages and their column inputs arrive within 0.6 ps of each other, and
every trunk run is 43 to 60 um long (worst trunk pin 31.5 ps at SS). Halfway
up the spine (run 73) the relay shared a pair of rails with the south column
buffers, which the script already avoids for static drop, and the hold at
FF fell to +7.7 ps. With the old cap of 40 ps, ``clk_mid_east1_4`` took
LVT and read 41.9 ps. The relay makes the partition's registers about 11 ps
later (mean at SS alone 226.7 ps against 215.6 ps). The worst pin left is
an SRAM's clock buffer output (``clk_sram_2/Y``, 40.1 ps), the same as in
release 1.0.

Spare cells and integration (runs 76 to 79)
-------------------------------------------

The spare groups are described in the plan (Spare cells). Run 76 laid the
partition with spares out from release 1.0's stitched placement (four
threads) and passed the whole sign-off (SIGNOFF PASS, 29 checks, setup
+27.1 ps SS and hold +10.7 ps FF). Its routed netlist is equivalent to the
RTL, its four chains shift (7,905 flops), and the spare list refuses a copy
with a floating spare input. Run 77 placed the top's spares on release 1.0's
flow and kept sign-off's slack (+14.1 / +10.6 ps).

Run 78 joined everything: the partition with spares and the relay (setup
+19.4 ps, hold +11.5 ps) and its new views, and the top with spares and
record 014's flow from global placement on. The top kept sign-off's slack
(+14.6 / +8.5 ps), but two of its clock pins failed the new 42 ps target.
Both are loads of the last trunk run to the root, whose route grew from 90
to 93 um and whose capacitance from 11.1 to 12.8 fF in sign-off's
extraction, once the strip was placed without the placer's buffers::

    clk_arm_east_0195403/A                             45.0 ps
    clk_arm_west_0195400/A                             44.4 ps

Run 79 gave the top's trunk runs of at most 80 um, five of 68 um from the
corner to the root, one buffer more on every clock path.

========================================  =========  =========
figure (ps)                               run 78     run 79
========================================  =========  =========
top setup SS / hold FF, sign-off          +14.6,     +14.2,
                                          +8.5       +8.9
worst clock pin, top SS / TT / FF         45.0,      36.5,
                                          43.2,      33.7,
                                          44.0       33.6
worst clock pin, partition SS / TT / FF   41.5,      41.5,
                                          37.0,      37.0,
                                          37.3       37.3
clock insertion / skew, flat              573.0,     587.2,
                                          48.0       48.5
flat setup SS / hold FF                   +14.4,     +14.3,
                                          +8.4       +8.9
========================================  =========  =========

The worst partition pin in runs 78 and 79 is ``clk_sram_1/Y``, the buffer
beside an SRAM's clock pin.

Release runs (80 and 81)
------------------------

Run 80 is ``make signoff`` on a clean checkout of 95bdb28, pinned to eight
cores (42 minutes). Both levels gave SIGNOFF PASS, every own check passed,
both scan shifts passed (4 chains, 3,954 shifts; 26 chains, 8,730 shifts)
and ``make handoff`` wrote 25 files. The top placed 46 spare groups, two
fewer than on release 1.0's placement, since the grid point gets a group
only where the registers of that placement are near.

==================================  ===============  ===============
figure                              run 56 (1.0)     run 80 (1.1)
==================================  ===============  ===============
partition setup SS / hold FF (ps)   +18.4 / +11.5    +19.4 / +11.5
top setup SS / hold FF (ps)         +13.4 / +11.6    +14.2 / +9.2
ADC setup SS / hold FF (ps)         +14.7 / +13.2    +14.2 / +11.3
flat setup SS / hold FF (ps)        +8.8 / +11.2     +11.0 / +9.1
flat DAC and sweep setup SS (ps)    +8.8             +27.1
insertion / skew (ps)               576.1 / 69.9     582.3 / 41.4
worst clock pin SS, partition/top   44.1 / 40.1      41.5 / 36.6
logic cells, partition / top        49,605 / 47,179  49,145 / 39,693
spare cells, partition / top        \-               520 / 460
L at SS (ps)                        486.8            507.8
==================================  ===============  ===============

The worst clock pin of the partition is ``clk_sram_1/Y``, 0.5 ps under the
42 ps aimed at. The top's hold at FF (+9.2 ps) is on a scan hop from the
solver into a fenced register, as in record 014.

Run 81 is ``signoff run --release`` of both levels on run 80's tree, and
passed at both (29 and 30 checks). The top's first release run went beside
the partition's and failed two checks, ``levels`` (no run of the
partition's own had judged its GDS) and ``record`` (power 8.7 mW against
281.2 mW), because the top's sign-off reads the partition's run, whose
folder the partition's release run had just emptied. Run alone after it,
the top passed.

The continuous-integration run on a clean checkout of 95bdb28 failed one
step: the partition's floorplan check counted the 52 spare flops as plain
flops. Commit 0404fc7 counts a DFF named as a spare apart while its clock
is on a tie cell, and the check then passes on run 80's placement and fails
on a copy whose spare flop has its clock on a net of its own.

``.ci/run`` on a clean checkout of 0404fc7 with an empty home folder then
passed all 28 steps, the two spare-list steps among them (about 33 minutes
of steps, on seven cores beside the release runs).
