Runs 28 to 40: the designed clock structure of the top, and make signoff
=========================================================================

RTL at 641ae3d. The stock tree builder took the top's clock through eight
levels to the far partition's pin, 338 ps on sign-off parasitics, and the
strip's registers sat at about 560 ps. flow/top/cts.tcl now lays the trunk
out from the floorplan (doc/plan.rst, Clocks): a trunk in the halo above the
strip to a root between the outer partition pins, two runs of 113 um to each
outer pair, a middle arm that doubles back, and the strip cut into three
regions whose trees hang beside the pair buffers. The partition's own tree
is that of run 27 (runs/007), with the column buffers set apart and denser
M5 straps (run 28). Figures are sign-off's unless a row says otherwise.

===  ===================================================  ===========  =============  =============  ======
run  change                                               far pin      setup (SS)     hold (FF)      other
===  ===================================================  ===========  =============  =============  ======
28   partition: column buffers ten rows apart, M5 2.7 um  \-           +20.4          +14.0          IR 0.30% (was 0.63%)
29   top trunk, 0.16 um wide, in the halo, 113 um runs    275-281 ps   +2.9           +3.7           \-
30   hold buffers off by the FF stage's figures           \-           \-             -10.3          wide wire: flow reads FF clock 45 ps early
31   narrow trunk, double spacing, middle arm doubled     279-288 ps   +8.2           +4.6           stock partition
32   ECO hold to 10 ps at FF                              \-           +7.8           +7.1           stock partition
33   run 27's partition, middle region on the west arm    276-296 ps   +10.7          -2.4           flat 545 ps, skew 84 ps
34   trunk nets typed as clock nets (estimates)           \-           +41.6          -12.2          tree stage 536, routed 509 ps
35   converter inputs padded at FF only                   \-           -46.6 to +1.4  -12.2 to +8.3  several trials
36   ADC capture trees 15 ps ahead of the mean            \-           -27.2          +0.1           \-
37   pad edits counted from path delays, input paths      \-           +5.5           +0.9           \-
38   make signoff at 8cfe17e                              \-           passed         passed         top IR 2.62% (limit 2.5%)
39   root cells set apart, hold floor 10 ps               \-           +3.7           +0.2           \-
40   make signoff at ce42088, SIGNOFF PASS both levels    \-           +3.7           +0.2           flat insertion 522.4 ps, skew 38.8 ps
===  ===================================================  ===========  =============  =============  ======

Cause and fix, in short.

The trunk. A 113 um run of M6 costs about 45 ps at SS with the grade and
ends at 40 to 55 ps of transition. The first trunk ran in the strip's
middle row, where the grid's M2-to-M7 vias at every strap made the wide
wire jog at each strap (750 ohms in 110 um); in the halo above the top row
it runs straight. Sign-off's extraction takes the 0.16 um wire at the
narrow wire's resistance (1,500 against 440 ohms per run), so run 29's
gain over the narrow wire was only its lower capacitance, while the flow's
own extraction read the clock 45 ps earlier at FF than sign-off and its
hold repair worked on the wrong figures (run 30). The trunk went back to
the narrow wire with double spacing (run 31). The far partition pin came to
276 to 296 ps against 338 ps with the stock tree.

Estimates. insert_buffer makes signal nets, which the estimates priced at
the signal wire's 32 ohm/um (3,624 ohms for a 111 um run) and the
trunk-layer rule left alone, so the tree stage read the pins at 460 ps
where routing read 280 ps and the region balance worked on that. Typing
the trunk nets as clock nets (run 34) brought the tree stage's flat check
(``make check-clock-insertion-tree``) to 536 ps against 509 ps routed.

The converter window. With the strip at about 490 ps instead of 560 ps
the sum of setup and hold slack on an ADC bit is 50 to 85 ps, but each ps of
hold padding at FF costs about three of setup at SS, and the padding came
from stages that work on estimates. The inputs are now padded at FF only
(run 35), the capture registers are clocked 15 ps ahead of the mean
(run 36), and the SS ECO takes buffers off or swaps them to a faster twin
by counted delays, keeping a floor of FF hold by the hold stage's figures
(run 37). The flow's FF and sign-off's FF readings of these paths still
differ by up to 10 ps from bit to bit, west of the root most, so the
margin stays below the 5 ps aimed at on a few bits:

::

   run 39, sign-off:  by setup  3.7 ps (hold 23.4)  adc_capture[102]
                      by hold   0.2 ps (setup 66.1) adc_capture[11]

A last hold ECO at FF after the SS ECO was tried: the repair added 441
buffers and some 50 ps of FF hold where 5 were asked, and setup failed by
122 ps on 129 ADC bits. It was taken out.

IR. The first make signoff (run 38) failed only the top's static drop,
2.62% at VDD, at the root, where the arms' first buffers, the middle
region's head and its delay buffers stood packed in one row. They now
stand up to 8 um apart.

Run 40 is ``make signoff`` on a clean checkout of ce42088 (runs/make_signoff.txt):
SIGNOFF PASS at both levels and every own check passed, in 29 minutes.

What failed or stays open: the project's own equivalence of the routed
partition (make equiv-final-channel) ends INCONCLUSIVE with 1,359
registers without partner, after folding the tree's 367 gate copies back;
sign-off's equiv check passes on the same netlist. The ADC margin is under
5 ps on a few bits. The trunk's internal transitions reach 55 ps at SS,
under the 70 ps that sign-off holds those pins to; the registers' clock
pins stay under 35 ps.
