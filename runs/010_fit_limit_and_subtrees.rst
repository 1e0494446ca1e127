Runs 45 to 49: the RTL without the fit's limit, and the strip's sub-trees
=========================================================================

The review of the landed work found that the fit's 24-bit limit can never
act, since 16-bit record words keep both fits within +-3,182,981 (the
design plan, Least-squares fit). Commit 8dc536b takes it out of the RTL,
states the bound and the solver's (10,363 on a delta) in the plan and
checks both in the model. Both levels were laid out again from a clean
clone of 8dc536b (run 45), and the top from its tree stage on for runs 46
to 49. The partition's sign-off slack on the new RTL is +23.5 ps setup at
SS and +12.6 ps hold at FF (run 45). Figures are sign-off's slack and
electrical checks of the top and ``make check-clock-transition``'s worst
clock pin, in ps.

===  ================================================  ========  ========  ==========  ===========  =============
run  change                                            setup SS  hold FF   transition  strip late   other
===  ================================================  ========  ========  ==========  ===========  =============
45   new RTL, flow of runs 41 to 44                    +12.1     +11.1     46.1        up to 41     \-
46   sub-trees of BUFx12f and stronger only            +12.1     +11.4     46.6        up to 12     port slew 80
47   drivers over 35 ps grow, port nets held in hold   +4.4      +11.7     44.6        up to 11     \-
48   final threshold swaps below 8 ps (were 2)         +11.7     +11.7     44.6        up to 11     \-
49   a BUFx24 of the sub-trees may take its SLVT twin  +13.1     +11.6     42.0        up to 8      \-
===  ================================================  ========  ========  ==========  ===========  =============

Cause and fix, in short.

Run 45 placed the strip a little differently, and the tree builder then
made the strip's regions deeper than the partitions (up to 41 ps later
than the partitions' registers at the tree stage, where the balance only
adds delay) and drove one of its
nets with a BUFx8 over 80 um, 46.1 ps at SS. With only BUFx12f and stronger
cells in the sub-trees the regions came within 12 ps (run 46), but a
leaf buffer at the end of a BUFx24's net of ten leaf buffers read 46.6 ps.
The tree stage now grows every tree buffer or gate whose net ends over
35 ps of estimated transition at SS by one size, and a BUFx24 to its SLVT
twin (run 49); sign-off's parasitics read these pins about 18% slower
than the tree stage's estimates.

Run 46 also failed sign-off's electrical check: the FF hold repair had put
a BUFx2 between the port buffer and ``sweep_sync``, where it drove the
board's 10 fF at 80 ps of slew. The port nets are now held during hold
repair, so the padding goes ahead of the port buffer.

Run 47 kept +4.4 ps of setup at SS on a solver path. The final threshold
swaps worked only on paths under 2 ps; they now take every path under 8 ps
(349 swaps in run 49), and the solver keeps +11.7 ps.

Not run on runs 45 to 49: the whole sign-off and the flat checks, which the
release run that follows does on the same flow.
