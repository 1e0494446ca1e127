Runs 19 to 27: a clock tree laid out from the partition's floorplan
====================================================================

RTL at 641ae3d, LANES = 2. The stock tree builder took the partition's clock
through nine or ten buffers and two clock gates to the latest flop, 305 ps
from the clk pin at SS with the grade, and the top's budget needs less. The
tree is now laid out by flow/channel/cts.tcl from the floorplan, in six
levels of buffers below the pin:

=====  ==============================  ===========================  ================
level  cells (run 27)                  where                        thresholds
=====  ==============================  ===========================  ================
6      pin buffer, BUFx16f             at the clk pin               SLVT
5      2 spine repeaters, BUFx16f      75 um up the spine on M5     SLVT
4      4 column buffers, BUFx24        middle of each half          SLVT north,
                                                                    RVT south
3      22 taps, BUFx16f                a third of the way from      13 SLVT, 8 LVT,
                                       their mids to the column     1 RVT
2      76 mids, BUFx16f, and the       middle of up to 12 leaf      43 SLVT, 30 LVT,
       SRAMs' gates                    cells                        3 RVT
1      109 leaf buffers, BUFx12f,      middle of their flops        LVT and RVT;
       and the other 845 gates, ICGx4                               gates 606 SLVT
=====  ==============================  ===========================  ================

The trunk buffers are SLVT, the fastest cells, since they are few and carry
the long wires. The leaf buffers are LVT, the twin that comes out level with
the SLVT gates at SS. A balance pass then gives each cell that is early
against nine in ten of its level its LVT or RVT twin, which moves nothing.
The south half is reached by some 50 um less of spine, so its column
buffers end up RVT. Every gate drives its own flops without a buffer: a gate is grown to
ICGx4 and copied until each copy drives at most eight flops within 12 um or
four nested gates. The SRAMs' gates get a buffer beside the SRAM's 25 fF
clock pin and stand at level 2, so the SRAMs are clocked with the flops
around them.

The tree has 222 buffers and 853 gates, where the stock tree had 956
buffers and 484 gates.

The tree stage now foretells the routed tree. In this layout tool the
estimates of clock trunks take the clock layers' own resistance and
capacitance, not set_wire_rc -clock, so the 51 ohm/um of the platform never
applied. The M5 and M6 figures are now fitted to the extraction of the
routed trunk, whose nets keep three times the least spacing.

Figures at SS with the grade on extracted wires, late arrivals at the
flops and SRAMs. "Tree stage" is 8_cts_arrival with the SDC's driving cell
on clk, "routed" the same in the final session; "from pin" is without the
driving cell, as the hand-off views are written.

===  =============================  ===========  ===========  ========  ======  ============  ============  ======  =====
run  tree                           tree stage   routed       from pin  clock   setup (SS)    hold (FF)     cells   SLVT
                                    (ps)         (ps)         (ps)      slew    sign-off      sign-off
===  =============================  ===========  ===========  ========  ======  ============  ============  ======  =====
8    stock builder                  306 to 325   290 to 314   281-305   \-      +20.3         +7.5          50,642  14.5%
19   first layout, SLVT leaves      185 to 229   184 to 227   \-        46.5    +2.3          +5.5          49,150  14.6%
20   LVT leaves                     190 to 226   190 to 225   \-        46.2    -6.3          +4.3          48,955  15.5%
21   balance pass, margins          209 to 230   209 to 229   \-        44.8    +14.0         +11.0         51,283  16.9%
22   trunk spacing                  200 to 219   206 to 227   \-        43.2    +10.7         +11.0         50,639  14.3%
23   fitted estimates, taps pulled  199 to 220   200 to 224   \-        46.9    +12.5         +11.6         50,609  13.5%
24   taps of six mids               199 to 218   201 to 221   \-        45.0    +18.4         +10.3         51,150  14.9%
25   north columns lower            198 to 220   198 to 222   \-        40.6    +12.6         +13.0         50,585  14.3%
26   as 25, hold stage estimates    198 to 220   199 to 223   191-214   41.1    +14.5         +11.1         51,389  12.8%
27   as 26, nets renamed            198 to 220   199 to 223   191-214   41.1    +19.6         +12.2         51,389  12.8%
===  =============================  ===========  ===========  ========  ======  ============  ============  ======  =====

The routed view's max_clock_tree_path, without the derates, went from 274 to
288 ps (at 0 to 69 ps of input slew) to 194 to 206 ps in run 27. Run 27 is
run 26 with the tree's nets named apart from the buffers that drive them:
sign-off's netlist reader refused that of run 26, where a net and its
driver shared a name, so its equiv check could not start. On run 27 it passes, and
the layout and the flow's figures are those of run 26. The spread of the
flops at SS is 24 ps, as before, and at FF 30 ps against 13.

Cause and fix, in short. Runs 19 and 20 missed sign-off's setup between the
halves of the tree, whose registers share only the pin buffer and the spine,
so the grade's derates fall on nearly all of the insertion. The balance pass
and a setup target of 12 ps in the routed repair mended that. Hold at FF is
repaired to 13 ps on extracted wires, so that sign-off reads 10 ps or more.
Spacing the trunk took a third off its capacitance but only a few ps off its
slew, since most of the M5 delay is resistance. The slew limit set the
shape of the trunk: about 80 um of M5 with two loads is as far as a
repeater reaches, so the north's column buffers stand 8 um short of the
middle of their half and each tap is pulled toward its column buffer.

Tried and dropped, each at the tree stage or through routing: the tree
builder on a tap net for each region (its own root buffer added a level,
277 ps); four times the spacing on the trunk (no gain over three, and the
estimate 10 ps short); twice the width (the routed resistance stayed at
19 ohm/um on M5); one column buffer for each region (55 ps of slew on the
spine); and the gates in LVT, or BUFx8 leaf buffers, to even the levels out
at FF too (each left 26 ps of spread at FF and more at SS).

What failed or stays open:

- The project's own equivalence of the routed netlist (make
  equiv-final-channel, which CI runs) ends INCONCLUSIVE on runs 26 and 27,
  after 11 minutes, with 6,319 registers without a partner, where the stock
  tree's netlist is proved in a few. Each copy of a clock gate adds a latch.
  Naming the reset (rst_n at 0) in the job did not help: the search ran out
  at 1,236 s.
  Sign-off's equiv, which proves clock gates as enables, passes on run 27.
  A tree without copies of the gates, in which each large gate gets levels
  of its own, put two gates on the spine and broke its slew limit (84 ps at
  the tree stage), and was not routed.
- Hold at FF took 3,287 hold cells against 2,430, for the larger margins
  and the wider spread at FF: a threshold that evens a wire out at SS does
  not at FF.
- The whole sign-off, the flat timing with the top and the top's clock
  insertion check were not run on this tree.
