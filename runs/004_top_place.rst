Run 5: the top placed on the restructured RTL
=============================================

RTL at 7a8fcfc (top) with the partition at LANES = 2, whose abstract and
slow timing view were written from its placed database (run 2). The top was
synthesized by the project's script and placed through make, with its own
scan chains (24 on clk, 25 on reg_clk) swapped and stitched.

The strip holds 41,107 cells and 4,776 taps (5,328 um2 of cells in 21,382
um2 of rows, 24.9%). SLVT is 13.0% of the cells. At SS with the grade:

==================  ===========  ======================================================
group               worst (ps)   path
==================  ===========  ======================================================
solver              +12.4        mean to the gain product, 8 um
cfg bus             +67.6        relay 1 to relay 2, 221 um
resets              +88.4        last reset copy to the sweep timer, 311 um
sweep outputs       +180.0       halfway register to the east-edge register, 166 um
ports               +38.2        test_mode to the reset copies, 222 um
==================  ===========  ======================================================

WNS +12.4 ps, TNS 0, hold +21.8 ps with ideal clocks. Against run 4 (-215 ps)
the split products brought the solver from -190 ps to +12 ps, and every hop
across the strip now stays under about 310 um with slack to spare.

Still open: 14 pins over the 70 ps data transition, the worst at 81 ps, on
nets that repair left long; the partition's view rests on its placed
database and the planned 280 ps insertion, not on a clock tree.

Run 6 repeated it from a clean clone, as CI does, after the scan ports got
delays in every mode (the false paths still cut them). The strip then held
41,335 cells, WNS +23.5 ps, TNS 0, hold +20.8 ps, SLVT 7.3% of the cells.
