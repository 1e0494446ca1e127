Runs 9 to 14: the top from placement to sign-off
=================================================

RTL at 641ae3d. The top was laid out on the partition's routed views (run
8): its abstract, and timing views written one corner a session from an SDC
without driving cells, which give 274 to 288 ps of insertion inside the
partition at SS. The die follows from the partition's outline: 679.752 by
243.000 um, with partitions 112.32 um apart and 6.48 um channels.

Hold padding at the ADC inputs
------------------------------

The first routed top (run 9) failed setup only on the ADC inputs, by up to
71.5 ps, each path carrying a chain of hold buffers:

::

   adc1_data[22] -> input23314 -> hold46120 -> hold46338 -> hold35034 ... hold43841
       -> adc_capture[46]/D                                     slack -71.5 ps (SS)
   the same path at FF, hold                                      slack +45.0 ps

Hold at FF had 45 ps to spare, so the padding was not needed. The buffers
came from the hold repairs at the tree and at global routing. On global-route
estimates the capture registers' clock read 713 ps late, 70 ps later than
extraction gives it, so each repair padded the inputs against a hold miss
that the extracted layout doesn't have. The ADC inputs are the tightest
ports of the top: their budget is 320 ps of 709, and the OCV derates on
about 640 ps of insertion cost some 100 ps on each side of the window.

Trials on a copy of the flow, each from the tree to the final database:

===  ====================================================  =========  ==========
run  change                                                WNS (ps)   hold FF
===  ====================================================  =========  ==========
9    hold at SS after the tree and global route, and at    -71.5      +2.0
     FF on global routes and extracted wires
10   the same, without holding trunk nets to M6-M7          -69.6      \-
11   no hold repair after the tree                          -73.7      \-
12   hold repaired on extracted wires only                  -83.9      \-
13   no FF hold on global routes                            -90.6      +8.3
14   hold margin of -30 ps before routing                   -82.0      +49 (ADC)
===  ====================================================  =========  ==========

None of these changes removed the cause, since every repair that ran on
estimates padded the inputs. The ECO at SS therefore first takes hold
buffers off each failing setup path, one at a time, while the endpoint
keeps 30 ps of hold at SS (a hold buffer here is about 2.4 times slower at
SS than at FF). It took 330 buffers off, and the top ended at WNS -0.7 ps,
hold +10.3 ps at SS and +2.0 ps at FF.

Sign-off of that layout (run 15) passed everything but two things, DRC,
LVS, IR drop, crossings and the partition's level check among the rest.
Hold in shift mode missed by 70 ps from ``scan_in[24]`` to the first flop of
the top's clk chain, because the flow cut every path from the scan ports;
the flow now cuts only their setup. And its exceptions check reported that
the func-mode false paths on the scan ports match no path. Taking them out
(run 16) made the slack check fail func setup by 1.57 ns from ``scan_in[21]``
into ``u_channel5/scan_in[1]`` and from its ``scan_out[1]``, which it times
through the partition's Liberty view, where case analysis on scan_en cannot
reach. The false paths are back. In run 17, on the layout below and with the same
false paths in func, the exceptions check passed; why it reported no match
in run 15 is not known. ``make check-scan-ports`` stays as the project's own
check of these exceptions: flat across both levels it finds no func path
from scan_in and 26 to scan_out, which the false path cuts, and it fails in
shift mode.

Clock insertion
---------------

The flat insertion check read 680.9 ps at the latest register (a
partition's) against the plan's 646 ps, with the partition pins at 350 to
367 ps, some 30 ps over the 330 budgeted. With BUFx16f and BUFx24 in the
tree and the wider rule on its upper half, the pins came to 317 to 325 ps
and every register to 622 ps at most, with 31 ps of spread. WNS was then
+1.3 ps on the clk paths and hold +0.1 ps at FF in the flow.

Sign-off
--------

Run 17 is ``signoff run signoff/shendi_csu.toml --record`` on the layout of
ef7d43d (flow) with the partition of run 8:

::

   SIGNOFF PASS shendi_csu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns=0.000295 hold_slack_ns=0.00557 power_mw=270.48 ir_drop_pct=2.248
   clock_latency_ns=0.578 clock_skew_ns=0.025 clock_slew_ps=22.9 drc_violations=0

Setup is met by 0.3 ps at SS, hold by 5.6 ps at FF. The flat checks on both
levels' sign-off parasitics read setup +0.9 ps and hold +16.7 ps at SS and
+4.8 ps at FF in both modes, skew 47.2 ps over the 51,915 registers, and
656.9 ps of insertion at the latest register, 11 ps over the plan's 646 ps.
The static drop of both levels adds up to 2.72% (0.47% and 2.25%). DRC
passed on the windows that the deck draws (the whole top took 54 minutes),
with 276,762 markers in the rules that stock blocks break too.

Run 18 is the same sign-off on the top as the committed flow rebuilds it
(CI's build of d54006d, with the partition of run 8). The only difference
from run 17 lies in synthesis: at a612995 the SDC had no false paths on the
scan ports in func, so synthesis worked on the scan paths into the
partitions, and its netlist differs. The rebuilt layout misses the ADC
window by a few ps:

::

   fail setup/func/SS: -1.6 ps, adc3_data[14] to adc_capture[86]; 1 of 9575 endpoints
   fail hold/func/FF:  -1.2 ps, adc1_data[4] to adc_capture[28]; 4 of 9520 endpoints

The ADC inputs leave the narrowest window of the top, their 320 ps budget
against the OCV derates on some 600 ps of insertion. A trial with 35 ps of
SS hold kept by the ECO's unpadding and a 3 ps setup margin for its repair
gave -0.5 ps of setup and +0.8 ps of FF hold in the flow, so neither side
had room. Both misses stand in signoff/pending. Widening the window means
less insertion at the ADC capture registers or the strip as a whole, which
is left for the next pass.

Run 18 ended in SIGNOFF FAIL with 27 checks passed, DRC and LVS among them,
and slack open as listed. Two failures came from how this run was staged:
the partition's sign-off folder was copied in from run 8 rather than run in
the same tree, so ``levels`` found no run of the partition's own on this
GDS, and without it the partitions' power was left out (6.8 mW against the
270.5 mW recorded), which failed ``record``. Neither was seen in run 17.
