DAC output correlation on run 56
================================

Record 012 left one path unexplained. From ``u_channel0/dac_code[2]`` to
``dac0_code[2]`` the top's sign-off read +64.8 ps of setup at SS, the top's
own layout session on the same partition view +5.3 ps, and the flat check
+8.8 ps. We compared the reports term by term on run 56's databases,
sign-off parasitics and views, with no layout changed.

Same inputs, two timers
-----------------------

We read sign-off's own inputs for the top at SS (its Liberty list with the
partition's routed SS view, the routed netlist, its SS SPEF and
constraints/shendi_csu.sdc in func mode, clocks propagated) once in the
timer that sign-off runs and once in the layout tool, and reported the path
with its clock paths expanded. Launch, view arc, port load and derates agree
to the tenth of a picosecond. The whole difference is in the required time.

=====================================  ======================  ======================
term (ps)                              sign-off's timer        layout tool
=====================================  ======================  ======================
clock at ``u_channel0/clk``            334.2                   334.2
partition view, clk to dac_code[2]     444.6                   444.6
port buffer and wire                   22.9                    22.9
data arrival                           801.7                   801.7
reference pin of the output delay      delta_offset_mid[30]    fit_offset_mid[36]
capture clock at the reference pin     533.5 (late)            440.0 (early)
clock reconvergence pessimism          0.0                     +34.0
uncertainty, output delay              -21.0, -355.0           -21.0, -355.0
slack                                  +64.8                   +5.3
=====================================  ======================  ======================

The budget is ``set_output_delay -reference_pin`` at the mean clock
arrival of the top's registers. For a setup check the capture clock at that
pin should be its early arrival, with the common part of the two clock
paths credited back. The layout tool does that. Sign-off's timer takes the
reference pin's late arrival, the same delays as the launch, so the common
part needs no credit and the required time is later by the late-to-early
spread of the pin's clock path (93.4 ps) less the credit (34 ps). That is
59.4 ps of the 59.5 ps between the two slacks. The two timers also pick
different registers as the reference pin (both within a picosecond of the
mean), which changes nothing here.

For hold the same timer takes the reference pin's early arrival (440.1 ps
at SS), where the late one would be the bound. Both errors make the output
budgets look better than they are, and only at the output ports. Input
budgets use the launch side, where late for setup and early for hold is
correct.

The flat check runs in the layout tool and times the same path through the
partition's netlist at +8.8 ps. The 3.5 ps to the top's session comes from
the partition view against its netlist and from the choice of reference
register.

The top's timing view
---------------------

The top's SS Liberty view (``shendi_csu_SS.lib``) has two arcs from ``clk``
to ``dac0_code[2]``, the early and the late. At an ideal clock edge and
10 fF we compared its late rising arc with the flat path, with the grade's
derates off as in the view:

===============================================  ============
late rising arrival at ``dac0_code[2]``          ps
===============================================  ============
view of run 56                                   695.1
the top's view session (the flow's extraction)   694.8
flat, the flow's extraction of the top           694.5
flat, sign-off's extraction of the top           706.2
view written from sign-off's extraction          706.7
===============================================  ============

The view matched its own session, but that session rests on the flow's
extraction, which reads the top's clock trunk lighter than sign-off's does.
Each of its eight stages on M6 comes out about 1.4 ps slower in sign-off's
extraction (wire 9.6 against 8.4 ps, buffer 27.1 against 26.2 ps), so the
partition's clock pin is reached at 289.2 ps instead of 277.9 ps, and every
port arc of the view through a partition was 11 ps short. The partition's
own view matches its netlist on sign-off's extraction within half a
picosecond, so only
the top's nets differ. The top's views are now written from sign-off's
extraction of each corner, which is also the SPEF handed off, and the arc
then agrees with the flat path within a picosecond. The views hold no
derate, and the SoC applies its own.

Outcome
-------

The 60 ps lies in how the sign-off command's timer places a clock-pin
referenced output budget, not in the project's SDC or views. Sign-off's
output figures are therefore optimistic by up to the reference clock's
late-to-early spread less the common path, about 60 ps at SS. The flat check
stands in for the output ports. It now fails below 5 ps of setup at SS and
of hold at SS and FF, and prints the worst converter port paths, and its
figure is the one the README and the integration notes give for the DAC and
sweep outputs. On run 56 it reads the outputs at +8.8 ps of setup (SS) and
+42.7 ps of hold (FF), and fails as it should with a 10 ps margin. Sign-off's
output check itself passes, so no pending row can stand for it.

The 11 ps between the top's view and the flat path lay in the views, and
the top's views now come from sign-off's extraction.
