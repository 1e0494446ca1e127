Constraints
===========

Shendi-CSU runs on the core clock ``clk`` at 709 ps and on the register
port clock ``reg_clk`` at 10 ns, which is asynchronous to it. Each level has
one constraint file, ``constraints/csu_channel.sdc`` and
``constraints/shendi_csu.sdc``, in ps and fF. The file reads the mode from
``SIGNOFF_MODE``. Sign-off runs it as ``func`` and as ``shift``, and the
layout flow leaves the variable unset, which times the functional clock with
the test controls free.

Clocks and modes
----------------

======== ============ ============= ================================================
Clock    func         shift         Notes
======== ============ ============= ================================================
clk      709 ps       10,000 ps     enters at the top's southwest corner
reg_clk  10,000 ps    10,000 ps     top only, asynchronous to clk
======== ============ ============= ================================================

Every clock has 21 ps of setup and 8 ps of hold uncertainty. In ``func``
``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in
``shift`` at 1. The flow times them as inputs instead, so that the shift
paths get hold repair and both nets get a buffer tree.

The grade
---------

The automotive long-life grade is built from the installed kit by
``flow/grade/build_grade.tcl`` into ``build/grade/grade.tcl``, which both
constraint files source right after their clocks, so every timing session
holds it. The corner comes from sign-off's ``SIGNOFF_ROLE``, or from the
loaded libraries.

========= ============== ============== ==================
Corner    cells          nets           SRAM
========= ============== ============== ==================
SS        0.95 / 1.12    0.95 / 1.05    0.90 / 1.17
TT        0.95 / 1.05    0.95 / 1.05    0.90 / 1.10
FF        0.91 / 1.05    0.95 / 1.05    0.86 / 1.10
========= ============== ============== ==================

The figures are early / late. They add the end-of-life derates (7% late at
SS, 4% early at FF) to the 5% OCV, and the SRAM, whose view is typical-only,
starts from 10%. The file also sets the maximum transition to 70 ps on data
and 45 ps on clock paths of every clock, so each corner is held to it, and
gives the clock trunk layers (M5 and M6 in the partition, M6 and M7 at the
top) to the layout's clock estimates and router settings.

``flow/grade/check_grade.tcl`` confirms the grade in a timing session. It
measures the derates on the timer's own arcs (the arrival an inverter, a
wire or an SRAM read adds, over that arc's delay in the library) and reads
the transition limits back from the constraints that the timer holds.
``make check-grade`` runs it on the placed partition. Here is the session
with plain 5% OCV and no grade, and then with the grade:

.. code-block:: text

   grade: FAIL  cell late: 1.0500 to 1.0500 over 20 arcs, want 1.12
   grade: FAIL  fakeram_256x64 late: 1.0500 to 1.0500 over 8 arcs, want 1.17
   grade: FAIL  max transition on clock_path of clk (none, want 45)
   grade: 3 passed, 8 failed

   grade: pass  cell late: 1.1200 to 1.1200 over 20 arcs, want 1.12
   grade: pass  fakeram_256x64 early: 0.9000 to 0.9000 over 8 arcs, want 0.90
   grade: pass  max transition on clock_path of clk (45.0, want 45)
   grade: 11 passed, 0 failed

Top port budgets
----------------

The budgets of the core ports count from the mean clock arrival at the
top's registers, through signoff's ``at_mean_arrival`` procedure. Before the
clock tree that is the clock's edge. After it, the delays name the register
nearest the mean as their reference pin at every corner.

================================== ====== =========== =========== ==========
Ports                              Way    Clock       Max (ps)    Min (ps)
================================== ====== =========== =========== ==========
``adc0_data`` to ``adc5_data``     in     clk         320         0
``dac0_code`` ... ``dac5_load``    out    clk         355         0
``sweep_sync``, ``sweep_active``   out    clk         390         0
``reg_req``, ``reg_write``,        in     reg_clk     4,000       0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``         out    reg_clk     4,000       0
``scan_in[24:0]``, ``scan_out``    in/out clk         4,000       0
``scan_in[25]``, ``scan_out[25]``  in/out reg_clk     4,000       0
================================== ====== =========== =========== ==========

The scan budgets hold in ``shift`` only. In shift mode every clk port
budget is 4,000 ps, 40% of the period.

Clock latency published to the SoC
----------------------------------

Because the converter and sweep budgets count from the clock at our
registers, the SoC must clock its DACs, ADCs and range processing with
``clk`` delayed by the same latency, the mean insertion delay from the
southwest corner to the top's registers. The latency is measured as
``mean_clock_arrival clk`` in the timing session of each corner of the
routed top, with the SDC read and clocks propagated, which is the same mean
that ``at_mean_arrival`` references. On the routed top of run 40 (make
signoff at ce42088) sign-off reads 456.8 ps at SS and 298.4 ps at FF,
with the grade.

Converter window
----------------

The ADC inputs have 320 ps of the 709 ps period and a minimum of 0. The
reference of the budget is the register nearest the mean clock arrival,
and the timer gives an input no credit for the clock path that this
register shares with the capture register (the sign-off reports show a
clock reconvergence pessimism of 0 on these paths). So the derates fall on
the whole insertion of both registers. With a reference latency R and a
capture latency C at SS, and R' and C' at FF:

::

   setup (SS) = 709 - 320 - 21 - t_setup - d_max(SS) + (0.95 C - 1.12 R)
   hold  (FF) = d_min(FF) - 8 - t_hold - (1.05 C' - 0.91 R')

where 21 and 8 ps are the clock uncertainties, 5% OCV and the 7% late
aging at SS or 4% early aging at FF make the derates on cells (5% on nets),
and t_setup and t_hold are the capture flop's own (about 18 ps and 5 ps).
With R = C = 560 ps, as the stock tree gave, the derates alone took about
95 ps of setup at SS and 45 ps of hold at FF. The hold padding that closes
the FF side costs about three times its FF delay at SS, which left a window
of a few ps (runs 17 and 18). The designed tree brings the strip's
registers to about 540 ps, and the ADC capture registers are clocked 15 ps
ahead of the mean (C = R - 15), which takes 16 ps off the hold need at FF
and about 48 ps of padding off setup at SS for 14 ps of clock.

The rest is the kind of padding. A hold buffer's delay at SS is about three
times its delay at FF in RVT, and less in the faster thresholds: from RVT
to LVT a BUFx4 gains about 11 ps at SS for 2.5 ps at FF, where taking it
off gains 43 ps for 16. The SS ECO therefore first moves the hold buffers
of an input path under 12 ps of setup to their faster twins, with each
twin's delay measured at FF in the hold stage, and only then takes buffers
off, while the path keeps 10 ps of FF hold by those figures. No later step
touches a path from an input port. Every ADC bit then keeps at least
12.6 ps of setup at SS and 11.3 ps of hold at FF in sign-off (run 44).

The flow pads these inputs for hold only in its FF stages, on extracted
wires, with the data taken 10 ps sooner than the budget says: the flow's
extraction reads their hold at FF some 9 ps better than sign-off's. Before
routing, estimates overstated their need, and every surplus buffer costs
33 ps of setup at SS.

Partition budgets
-----------------

Every path between a partition and the strip is registered on both sides,
and the strip keeps a boundary register for each channel directly under
it. The partition's budget is the time the top needs outside the pin,
counted from the mean arrival at the registers as at the top. We give the
top 300 ps of the 688 ps that remain after uncertainty. That covers the
boundary register's clock-to-output of about 60 ps at SS with the grade,
about 70 um of buffered wire from the strip to the south edge (about 60 ps),
20 ps for the arrival difference between the strip's and the partition's
registers, and the rest as margin for the top. The partition keeps 388 ps
from its pin to its own register, or from its register to its pin.

The DAC outputs go straight to the top's ports on the north edge. The
partition budget is the top's 355 ps plus 40 ps for the port buffer in the
top's north band and its few um of M7, and the skew allowance, so 395 ps.
That leaves 293 ps for the output register in the waveform player, at the
north end, and its wire to the pin.

=================================================== ====== ========== ==========
Ports                                               Way    Max (ps)   Min (ps)
=================================================== ====== ========== ==========
``adc_data``                                        in     300        0
``sweep_start``, ``rst_n``                          in     300        0
``delta_valid``, ``delta_rate``, ``delta_offset``   in     300        0
``cfg_req``, ``cfg_write``, ``cfg_addr``,           in     300        0
``cfg_wdata``
``fit_valid``, ``fit_rate``, ``fit_offset``         out    300        0
``cfg_ack``, ``cfg_rdata``                          out    300        0
``dac_code``, ``dac_load``                          out    395        0
``scan_in``, ``scan_out``                           in/out 300        0
``scan_en`` (layout flow only)                      in     355        0
=================================================== ====== ========== ==========

In shift mode every partition port gets 4,000 ps. The partition's sign-off
configuration carries the same figures as its ``[[timing.port]]`` entries,
with the driver and load below.

Drivers and loads
-----------------

====================== ===================== ==========
Level                  Inputs driven by      Output load
====================== ===================== ==========
``csu_channel``        BUFx4_ASAP7_75t_L     6 fF
``shendi_csu``         BUFx4_ASAP7_75t_L     10 fF
====================== ===================== ==========

A partition's input is driven by a repeater of the strip, and its output
sees a top buffer and some 30 um of wire. The top's ports see the SoC's own
cells. The clock ports take the same driver. With
``CONSTRAINTS_NO_DRIVERS`` set the driving cells are left out, for the
partition's timing views.

Exceptions
----------

======================================== ======================================================
Exception                                Reason
======================================== ======================================================
case analysis on ``scan_en``,            fixes the mode in sign-off
``test_mode``
``set_max_delay -ignore_clock_latency``  the register port's request and completion cross by
709 ps, reg_clk to clk and back,         two-flop synchronizers and its words are held stable,
with ``set_false_path -hold``            so each crossing must settle within one core cycle
``set_max_delay -ignore_clock_latency``  the raw resets enter their synchronizers only
709 ps from ``rst_n``, ``reg_rst_n``,
with ``set_false_path -hold``
false paths from ``scan_in``, to         outside shift mode no flop captures SI, and scan_out
``scan_out`` at the top, in func         repeats a chain's last flop; the partition's timing view
                                         keeps these arcs whatever scan_en is
``set_false_path -setup`` on the same    layout flow only: the flow times scan_en free at 709 ps,
ports                                    where no chain shifts; their hold checks stay for shift
``set_multicycle_path 2`` from           layout flow only: both are held in both sign-off modes,
``scan_en`` (both levels) and            so two cycles let repair build their trees without
``test_mode`` (top), hold 1              taking the functional paths' area
``set_max_delay -ignore_clock_latency``  layout flow only: behind the clock tree both count from
1,418 ps from ``scan_en`` and            the mean arrival of clk, some 450 ps after reg_clk reaches
``test_mode`` to reg_clk                 its registers, beyond the bound of one core cycle
======================================== ======================================================

There are no clock groups and no false paths between clocks.
