Runs 41 to 44: the converter window with margin, and a trunk within 45 ps
=========================================================================

RTL at 641ae3d, partition of run 40 unchanged. Run 40 signed off both
levels, but two of the closure aims were missed at the top: the ADC inputs
kept +3.7 ps of setup at SS and +0.2 ps of hold at FF, and the clock
transition inside the top's trunk reached 66.1 ps at SS in sign-off's
parasitics against the grade's 45 ps. Sign-off passed that pin because its
clock check judges the registers' clock pins at TT, and its electrical
check holds the tree's own pins to the data limit of 70 ps. The new
``make check-clock-transition`` holds every pin of each level's clock
network to 45 ps at SS, TT and FF on sign-off's parasitics; on run 40 it
fails the top with 28 pins over 45 ps (worst 66.1 ps at
``clk_west_adc_delay_6/A``, the same pin and figure as sign-off's worst
slew) and passes the partition (41.5 ps at SS).

Runs 41 to 44 are the top's layout from the tree stage or the hold ECO on,
with sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) and the clock-transition check on its parasitics.
Figures in ps.

===  ==============================================  ========  ========  ==========  ==========  ==========  ============
run  change                                          setup SS  hold FF   ADC setup   ADC hold    transition  flat insertion
===  ==============================================  ========  ========  ==========  ==========  ==========  ============
40   (make signoff at ce42088)                       +3.7      +0.2      +3.7        +0.2        66.1        522.4
41   ECO: twins before removals, no final swaps      +11.2     +11.5     +11.2       +11.5       66.1        \-
42   trunk runs of 58 um, four runs an arm           \-        \-        \-          \-          \-          606 (flow)
43   runs of at most 100 um, one load at each end    +13.1     +11.6     +15.2       +11.6       49.2        541 (flow)
44   middle arm forks at an output, 50 um sub-trees  +7.0      +11.3     +12.6       +11.3       42.0        573.0
===  ==============================================  ========  ========  ==========  ==========  ==========  ============

Cause and fix, in short.

The converter window. On run 40 the SS ECO had left ``adc_capture[11]``
at its FF floor of 10 ps (37.4 ps after the hold stage, two hold buffers
taken off), and then the final stage's threshold swaps, which take every
cell of a path under 2 ps of setup to its faster twin, swapped five hold
buffers, the input buffer and the capture register on that path. That
spent 15 ps of FF hold that the SS session cannot see, so sign-off read
+0.2 ps. The final swaps now leave paths from input ports alone. The ECO
also takes the faster twin of each hold buffer before it removes any:
from RVT to LVT a BUFx4 gains about 11 ps at SS for 2.5 ps at FF, where a
removal gains 43 for 16. The FF cost of each twin is measured in the FF
hold stage (the ``twin`` lines of 12_eco_hold_ff.txt) rather than scaled
from SS. Run 41 is run 40's tree with these two changes: every ADC bit
keeps at least 11.2 ps of setup and 11.5 ps of hold.

The trunk. A run of 113 um on the narrow M6 wire ended at 38 to 43 ps at
SS in the flow with one buffer at its end, and at 46 to 59 ps with three
or four, which sign-off read up to 66 ps. Halving the runs (run 42, 25
trunk buffers) put 90 ps on the partitions' pins, since a SLVT BUFx24 takes
about 25 ps at SS by itself and the wire's share of a 113 um run is only
about 22 ps. Run 43 keeps runs of at most 100 um (four to the root, three
in each arm) and gives each run one load at its end: the outer strip
regions hang on the output of their pair buffer instead of its input. That
cost 24 ps of insertion. Four pins were still over 45 ps in sign-off's
parasitics at SS: the west arm's first run, which ended at both the west
arm's next buffer and the middle arm's first (45.3 ps), and three buffers
of the strip's sub-trees at the end of 76 um wires (46.6 to 49.2 ps). In
run 44 the middle arm forks at the output of that west arm buffer, and the
tree builder keeps every sub-tree wire under 50 um; gated trees aim at
20 ps at their registers. The worst clock pin is then 42.0 ps at SS.
The west strip region comes out 13 ps behind the partitions, since the
balance only adds delay, which moves the latest register to 573.0 ps and
the skew to 61.3 ps, within the 636 ps aimed at and the 120 ps limit.

What was not run on runs 41 to 44: the whole sign-off (the release run that
follows is), and the flat hold check. The flow's own worst setup at the top
reads -123 ps throughout; it is the flow mode's scan_en path, which sign-off
holds constant in both modes. The commit of the trunk change (7511e77)
names its run as 43; its figures are those of run 44.
