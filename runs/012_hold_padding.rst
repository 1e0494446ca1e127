Runs 52 to 59: hold padding of the partition, and release 1.0
==============================================================

Record 011 found that 2,227 of the 3,063 hold buffers of run 50's
partition pad scan inputs, 1,053 of them in the FF ECO on the routed
database. These runs ask whether the padding serves a timing need, and
recover what does not. Runs 52 and 53 start from run 50's databases (the
routed and the placed partition), runs 54 and 55 lay out the top on run
53's partition views. Figures are sign-off's slack and electrical checks
(``signoff run ... --only slack,electrical``), in ps.

Scan inputs at FF
-----------------

``flow/scan_hold_report.tcl`` on run 50's tree stage (``REPORT_STAGE=8_cts``),
summarized by ``scripts/scan_hold_summary.py``: of 7,148 scan inputs that a
register drives, 1,198 keep less than 13 ps of hold at FF on placement
estimates and 46 miss hold. The launching and capturing registers' clocks
arrive within 7.4 ps of each other, at those 1,198 as at all. So the
padding does not come from skew between neighbours on a chain, and
stitching the chains again by clock arrival would not remove it: a scan
flop's own clock-to-output at FF, less the scan input's hold time, leaves
19 ps on average and -6.9 ps at the least, and the margins ask 10 to 13.

Runs
----

===  ===============================================  ========  ========  ======================  =============
run  change                                           setup SS  hold FF   hold buffers            logic cells
===  ===============================================  ========  ========  ======================  =============
52   partition, FF ECO margin 10 ps (was 13)          +23.5     +11.9     1,063 in the ECO        \-
53   partition, hold repair pads only the ends under  +18.4     +11.5     1,683 (was 3,152)       49,605 (was
     its margin, at every stage, margins as before                                                50,533)
54   top as well, on run 53's views                   +0.6      -2.5      \-                      44,054 (was
                                                                                                  48,089)
55   top as in run 50, on run 53's views              +13.4     +11.6     \-                      \-
===  ===============================================  ========  ========  ======================  =============

Run 52 lowered the ECO's margin. The repair found one end under 10 ps and
still added 1,063 buffers, and the flow's worst hold after it was 12.1 ps,
above the margin asked. The router's hold repair by default also pads ends
that meet the margin narrowly, and it can be told to pad only the ends
under it (tools/README.rst, Layout). That padding is not asked for by any
limit or by the 5 ps aimed at, so run 53 keeps every margin (5 ps in the
tree stage, 10 ps behind it, 3 and 12 ps at global routing, 13 ps in the
FF ECO) and pads only the ends under them. Hold buffers by stage, from
``scripts/hold_buffers.py``:

==========================  ========  ========
stage                       run 50    run 53
==========================  ========  ========
tree stage                  84        51
behind the tree             1,065     1,050
global routing [a]_         5         -18
hold at global routing      758       385
FF ECO                      1,240     215
in the routed partition     3,152     1,683
==========================  ========  ========

.. [a] the global-routing stage's own repair; in run 53 its setup repair
   took out 18 hold buffers

The partition keeps +11.5 ps of hold at FF in sign-off (run 50: +12.6 ps),
and the flow's worst hold after the ECO is 13.0 ps, as before. Setup at SS
is +18.4 ps against +23.5 ps: global routing began 5.1 ps short on one path
(run 50: 4.8 ps) and its setup repair took one round of buffering more, 878
buffers that run 50 did not have. So the logic cells fall by 928, not by
the 1,469 hold buffers saved.

Run 54 made the same change at the top. Its hold ECO then reached 10.1 ps
in the flow, but sign-off found one scan input of the solver 2.5 ps short
at FF (``gain_mean_q[13]`` to ``fit_offset_b[45]/SI``) and the ADC inputs'
setup at +0.6 ps. The top therefore keeps its padding (run 55: +13.4 ps
setup, +11.6 ps hold at FF, the ADC inputs at +14.7 ps setup and +13.2 ps
hold), and only the partition pads the missed ends
(``set_hold_padding missed`` in flow/channel/setup.tcl). Commit 08fefee
makes that change.

Not tried: a lower hold margin in the partition. With run 53 the padding
that remains is what the margins ask.

Release run (runs 56 and 57)
----------------------------

``make signoff`` on a clean checkout of 08fefee (run 56, 36 minutes,
runs/make_signoff.txt) rebuilt both levels to GDS and gave SIGNOFF PASS for
the partition (28 checks) and the top (29 checks); every own check and the
scan shift of both routed netlists passed, and the hand-off views were
written. Its layouts are those of runs 53 and 55 byte for byte (the same
final DEF of each level), which shows the flow repeats at its pinned
thread count. ``signoff run --release`` then passed at both levels on the
same tree (run 57, 29 and 30 checks).

=====================================  ================  ================
figure                                 run 50 (62d5c10)  run 56 (08fefee)
=====================================  ================  ================
partition setup SS / hold FF (ps)      +23.5 / +12.6     +18.4 / +11.5
top setup SS / hold FF (ps)            +13.1 / +11.6     +13.4 / +11.6
ADC setup SS / hold FF, worst bit      +14.0 / +14.7     +14.7 / +13.2
flat setup SS / hold FF (ps)           +13.0 / +11.6     +8.8 / +11.2
clock insertion / skew (ps)            568.7 / 64.2      576.1 / 69.9
worst clock pin, partition / top (ps)  43.0 / 42.0       44.1 / 40.1
logic cells, partition / top           50,533 / 48,089   49,605 / 47,179
logic cells over the chip              351,287           344,809
power, partition / all (mW)            45.7 / 282.3      45.2 / 279.8
IR drop, partition + top               0.283% + 2.337%   0.283% + 2.316%
=====================================  ================  ================

The flat check's worst setup path is now a DAC output of a partition
(``u_channel0/u_waveform_player.code[2]`` to ``dac0_code[2]``, +8.8 ps); in
run 50 the worst path crossing a partition's pin kept +18.0 ps. The top's
own layout session on the partition's SS view reads the same path at
+5.3 ps (a scratch session: final.odb, sign-off's SS parasitics, the SDC,
``report_checks -to dac0_code[2]``), and the view's arc from ``clk`` to
``dac_code[2]``, 444.6 ps, is within 4 ps of the flat path through the
partition's netlist. The top's sign-off reads this path at +64.8 ps
(output_setup at SS); the cause of that difference was not found.

Clock transition of the partition's trunk (runs 58 and 59)
----------------------------------------------------------

In run 56 the worst clock pin of the partition is the north column
buffers' input (``clk_trunk_north_east/A``), 44.1 ps at SS against 45 ps,
at the end of the 74 um of M5 from the spine's north repeater (run 50:
43.0 ps). Two trials from the tree stage on, each on run 56's placed
partition, judged by ``make check-clock-transition`` on their sign-off
parasitics (SS, TT, FF):

===  ==========================================  ==================  ================
run  change                                      worst pin (ps)      setup / hold
===  ==========================================  ==================  ================
58   north spine repeater BUFx24 (was BUFx16f)   44.4, 43.1, 44.3    +23.2 / +11.0
59   trunk wires twice as wide on M5 and M6      46.2, 44.9, 45.8    +23.8 / +10.5
===  ==========================================  ==================  ================

A stronger driver does not help, since the wire's own resistance and
capacitance set the edge, and the wider wire is slower in extraction, with
more capacitance for its lower resistance. Neither was kept; the release
keeps 0.9 ps of margin at that pin.
