Runs 60 to 68: where the top's placed cells come from
=====================================================

The top synthesizes to 21,704 cells and places 47,179 logic cells in run 56,
more than twice as many. Record 011 broke the partition's growth down, the
top's never. Here we count the top's cells stage by stage from the stage
databases of run 56, find why run 54's hold padding failed at the top, and
take out what serves no timing or electrical need. Every layout run starts
from run 56's databases at the stage it changes, runs the top's stage
scripts on 4 threads and streams the GDS. Its figures are sign-off's slack
and electrical checks (``signoff run signoff/shendi_csu.toml --only
slack,electrical``) on the partition's views of run 53, in ps.

``scripts/top_cells.py build/shendi_csu PARTITION.lef`` reads the DEF of
every stage, gives each instance the stage that first holds it and a kind by
its name or cell, and prints what each stage added and removed, the final
layout by kind, and what the hold buffers drive. ``--regions`` adds the scan
hops between clock regions.

Run 56 by stage
---------------

======================================  =========  =====  ====================================================
kind                                    cells      share  added at
======================================  =========  =====  ====================================================
synthesized logic and registers         19,976     42.3%  synthesis (21,704, of which repair replaced 1,728)
placer's and setup repair's buffers     17,116     36.3%  11,338 global placement, 5,292 placement, 76 tree
(rebuffer)                                                stage, 410 global routing
logic rebuilt by setup repair (remap)   2,847      6.0%   1,051 placement, 768 tree stage, 1,028 global routing
slew and load repair (load_slew)        626        1.3%   597 placement, 5 tree stage, 24 global routing
hold buffers (hold)                     5,702      12.1%  864 tree stage, 1,331 global routing, 3,507 FF ECO
clock tree builder (clkbuf)             512        1.1%   tree stage
clock trunk and balance delays (clk)    39         0.1%   tree stage
port buffers, input and output          197, 163   0.8%   placement (buffer_ports)
tie cells                               2          \-     one of synthesis, one added at placement
all logic cells                         47,179     100%
taps and end caps (not counted)         4,896      \-     tapcell, 1,512 taps and 3,384 end caps
======================================  =========  =====  ====================================================

The largest part after the logic is not slew repair, as in the partition,
but the placer's own repair. Global placement with timing put 15,016
buffers into the strip's 21,704 cells, all named ``rebuffer``, and its log
gives them 45.8% of the cell area before placement (the excerpts of runs 56
to 68 are with the tool's logs in tools/). The partition's global placement runs with ``-skip_io``, which turns timing
off, and adds none. The names do not tell the placer's buffers from those of
setup repair. At placement setup repair inserted 660 and removed 807, so
most of the 5,549 ``rebuffer`` cells added there come from the incremental
placement's own passes, which added 6.2% of area. The
``remap`` cells replace synthesized cells, so logic and rebuilt logic
together are 22,823 cells, 1,119 more than synthesis gave. Sizing and
threshold swaps keep a cell's name and are not counted.

Hold buffers by what their chain drives and where their path starts, in the
final layout:

==========================  ==========  ==============  ======  =====
load                        tree stage  global routing  FF ECO  all
==========================  ==========  ==============  ======  =====
scan flop SI                833         1,218           2,113   4,164
scan flop D                 15          68              1,324   1,407
other cells                 7           37              68      112
SE, scan_en and scan_in     9           6               2       17
output ports                0           2               0       2
of these, from ADC inputs   0           0               1,061   1,061
of these, from registers    837         1,243           2,173   4,253
==========================  ==========  ==============  ======  =====

The ECO put in 3,564 and the SS ECO took 57 of them off input paths. So 73%
of the hold buffers pad scan inputs, and 1,061 pad the ADC inputs at FF.

The scan inputs split by the clock regions of the tree stage (west, middle,
east, and the ADC capture registers of each):

===============  =====  ======  ============
scan hop         hops   padded  hold buffers
===============  =====  ======  ============
across regions   544    446     1,834
within a region  3,906  1,182   2,408
===============  =====  ======  ============

The chain is stitched by location alone, so 12% of its hops cross from one
region's tree into another's and carry 43% of the scan padding, 3.4 buffers
a hop against 0.6. Most run from the middle region, whose solver registers
sit behind their clock gates, into the west or east region (1,360 buffers).

Why run 54 failed
-----------------

Run 61 repeats run 54 from run 56's placement (``set_hold_padding missed``
in every stage of the top). It reaches run 54's 44,054 cells and its
sign-off figures, +0.6 ps setup and -2.5 ps hold at FF. Its three ends
under 5 ps are all scan hops from the solver into fenced registers
(``fit_offset_b[45]``, ``relay2_wdata[29]``, ``delta_rate_b[72]``). The
worst one in sign-off at FF::

    0.2765 ^ u_xchan_solver.g_quantity[1].gain_mean_q[13]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.3601 v fit_offset_b[45]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.3688 ^ fit_offset_b[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0025   slack (VIOLATED)

The launch is in the middle region, behind the solver's compute gate, and
the capture in the west region, 92 ps later, so the hop leans on five hold
buffers. We timed this end at FF in the flow after each stage:

==================================  =====================
stage                               hold at FF (ps)
==================================  =====================
FF ECO, default padding (run 60)    +50.2
FF ECO, missed ends only            +12.8
SS ECO                              +12.8
final (threshold swaps)             +2.7
sign-off                            -2.5
==================================  =====================

The final stage swaps cells of setup paths under 8 ps to faster twins. Here
it made the launching flop and ``rebuffer3321`` SLVT and three of the ECO's
hold buffers LVT. They sit on the stem that the hop shares with a solver
path, and no FF session follows to see what that costs. The last 5 ps are
extraction. With sign-off's FF parasitics read into a flow session on the
final database the same end reads -2.4 ps. The launch clock then comes
6.8 ps later and the capture clock, net of the common path, 11.4 ps later,
so the gap is in the trunk's arrivals, not in the timer. Run 62's weakest
hop shows the same, +10.2 ps on the flow's parasitics and +3.5 ps on
sign-off's. With the default padding the hops kept some 50 ps after the
ECO, which hid both.

The ADC setup of +0.6 ps (``adc4_data[19]`` to ``adc_capture[115]``, five
hold buffers) has a second cause. The ECO left the ADC ends at 13.2 ps and
more at FF (default padding: 28.4 ps and more), so the SS ECO, which trades
hold buffers for faster twins only down to its 10 ps floor, made 610 swaps
and 2 removals where run 60 made 2,044 and 57. RVT padding sized to the FF
need costs the most setup at SS.

Runs
----

===  =================================================  ======  =======  ======  ======  ===========
run  change from run 56, at the stage it touches        setup   hold FF  ADC     ADC     logic cells
                                                        SS               setup   hold
===  =================================================  ======  =======  ======  ======  ===========
60   none, 4 threads from the tree stage                +13.4   +11.6    +14.7   +13.2   47,179 [a]_
61   run 54 again, missed ends only in every stage      +0.6    -2.5     +0.6    +10.5   44,054
62   placer leaves the netlist alone                    +10.7   +3.5     +10.7   +15.4   40,831
63   chain stitched a clock region at a time            +12.7   +11.6    +12.7   +12.3   46,372
64   63, and missed ends only in every stage            +9.8    +3.9     +9.8    +15.3   44,185
65   62 and 63                                          +12.4   +7.5     +12.4   +8.1    40,023 [b]_
66   65, ECO slew 3% under its limit                    +11.8   +7.5     +11.8   +8.1    \- [b]_
67   65, ECO slew 10% under its limit                   +12.4   +7.5     +12.4   +8.1    40,042
68   67, tree stage and global routing pad missed ends  +14.9   +7.9     +15.2   +9.2    39,272
===  =================================================  ======  =======  ======  ======  ===========

.. [a] the same final DEF as run 56, byte for byte
.. [b] electrical failed at SS, two pins of one net at 71.6 and 71.0 ps
   against 70

Run 62 shows what the placer's buffers were for. Without them repair_design
after placement found 6,064 nets over the slew limit (186 in run 56) and buffered 5,898 of them with 8,857 buffers, so some 8,900 of the
placer's 15,016 stood in for slew repair and the rest served nothing that
sign-off asks. Setup repair then rebuilt more logic (8,807 ``remap`` cells
against 2,847). Hold at FF fell to +3.5 ps, again on a hop from the solver
into a relay.

Run 63 stitches chain 24 a region at a time, east through the south half of
each region and back west through the north half, with each region's ADC
registers as a group of their own. Regions follow the tree stage's rule, by
the place of the register or of its clock gate on ``clk``. Cross-region hops
fell from 544 to 68 (some registers move over a boundary between the stitch
and the tree) and hold buffers from 5,702 to 3,908, with sign-off's margins
as in run 60. Run 64 shows that padding only the missed ends is still not
safe at the top with the chain by region. Hold at FF read +3.9 ps on one
of the hops that still cross, from the solver into a relay, and +4.4 ps on
a hop within the middle region, and the final swaps still work unseen by FF.

Run 65 joins 62 and 63. Two pins failed sign-off's slew limit, a BUFx2
driving 31 um, which read 65.7 ps in the flow and 71.6 ps with sign-off's
parasitics (9% more wire capacitance). The routed ECO's repair_design now
keeps slew 10% under the limit (run 67; 3% in run 66 was not enough) and
adds 30 buffers for it. Run 68 pads only the missed ends in the two SS
stages, on estimates, and keeps the default padding in the FF ECO, where
the parasitics are extracted. The SS stages put in 243 hold buffers against
1,206, the ECO 3,767 against 2,806, and global routing rebuilt no logic
(2,065 ``remap`` cells in run 67), so the layout lost 770 cells and setup
gained 2.5 ps.

Run 68 against run 56
---------------------

=========================  ====================  ====================
figure                     run 56                run 68
=========================  ====================  ====================
logic cells                47,179                39,272
rebuffer cells             17,116                0
slew and load buffers      626                   8,264
rebuilt logic              2,847                 7,685
hold buffers               5,702                 3,977
scan hops across regions   544 (1,834 buffers)   44 (114 buffers)
cell area (um2)            6,105.1               5,934.4
SLVT share                 9.4%                  7.0%
=========================  ====================  ====================

Sign-off's worst slack by mode and corner, ADC inputs and DAC and sweep
outputs apart:

==============  ======  ======  ======  ======  ======  ======  ======  ======
mode, corner    setup           hold            ADC setup       ADC hold
--------------  --------------  --------------  --------------  --------------
\               run 56  run 68  run 56  run 68  run 56  run 68  run 56  run 68
==============  ======  ======  ======  ======  ======  ======  ======  ======
func, SS        +13.4   +14.9   +31.7   +31.0   +14.7   +15.2   +46.4   +46.1
func, TT        +145.4  +147.6  +18.8   +19.4   +149.8  +147.6  +29.5   +27.3
func, FF        +177.9  +183.0  +11.6   +7.9    +189.0  +186.5  +13.2   +9.2
shift, SS       +198.7  +387.2  +31.7   +31.0   \-      \-      \-      \-
shift, TT       +369.4  +494.4  +18.8   +19.4   \-      \-      \-      \-
shift, FF       +445.0  +542.5  +11.6   +7.9    \-      \-      \-      \-
==============  ======  ======  ======  ======  ======  ======  ======  ======

In shift mode the ADC inputs read the same hold as in func, and their setup
has the shift budget. The DAC and sweep outputs keep +72.3 ps of setup (run
56: +64.8) and +75.0 ps of hold (+80.9). Every margin stays over the 5 ps
aimed at, but hold at FF falls from +11.6 to +7.9 ps and on the ADC inputs
from +13.2 to +9.2 ps. The worst hold end is still a hop from the solver into a fenced register
(``products[233]`` to ``fit_rate_mid[80]``). The electrical check passed at
every corner, the worst slew 62.1 ps at SS.

The top's own scan check passes on run 68's placed top. It now looks for a
chain's own scan output first, since chain 25 ended on
``u_reg_port.read_data[26]``, whose output also reaches ``reg_rdata[26]``
through an inverter. The scan shift passes through all 26 chains of the
routed netlist (8,730 shifts), and the routed netlist is equivalent to the
RTL (exit 0, scan inputs and enables held at 0).

Not checked
-----------

Only sign-off's slack and electrical checks ran. The whole sign-off (IR
drop, power, clocks, routing, DRC, LVS, gate-level simulation and the rest),
flat timing across both levels, clock insertion, skew and transition by the
own checks, and the views for hand-off were not run on run 68. Each setting
was tried on one placement. A trial seed or a small change elsewhere may move
the hold at FF, and with 7.9 ps in hand we would rerun sign-off after any
change to the top. The region rule in the stitch copies the tree stage's,
which reads places after the incremental placement, so 44 hops still cross.
Padding only the missed ends in the FF ECO stays off. It would need an FF
check after the final swaps, or a higher margin, which we did not try.

Release 1.1 takes run 68's flow. On the partition of release 1.1 the last
trunk run to the root then read 45 ps of clock transition, and the top's
trunk runs were shortened to 80 um (record 015).
