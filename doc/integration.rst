Integration notes
=================

Shendi-CSU is delivered as one hard block, ``shendi_csu``, of 679.752 by
243.000 um on ASAP7. It holds six copies of the channel partition
``csu_channel`` in a row above a strip along the south edge. The core runs
on ``clk`` at 709 ps (1.41 GHz) and the register port on ``reg_clk`` at
10 ns (100 MHz), which is asynchronous to it. Sign-off figures are from
run 56, which is ``make signoff`` at commit 08fefee (release 1.0), where
both levels gave SIGNOFF PASS. Figures marked as our own measurement were
taken on the build of run 56, with sign-off's netlists and parasitics.

Clocks
------

``clk`` enters at the southwest corner, on an M7 pin at x = 0.976 um on the
south edge, and ``reg_clk`` on the west edge on M4. Sign-off drives both
ports with a BUFx4_ASAP7_75t_L, so the SoC's clock must arrive with no
slower an edge than that cell gives into the port's load.

======  ===============  ====================  ===============  ======================
Corner  clk load (fF)    clk transition (ps)   reg_clk load     reg_clk transition (ps)
======  ===============  ====================  ===============  ======================
SS      5.08 to 5.65     24.3 to 25.7          4.21 to 4.80     21.6 to 23.5
TT      5.29 to 5.85     16.9 to 17.8          4.40 to 4.98     15.2 to 16.4
FF      5.58 to 6.15     13.0 to 13.8          4.66 to 5.25     11.9 to 12.6
======  ===============  ====================  ===============  ======================

The ranges are the timer's early and late values for the rising edge, our
own measurement on run 56 with ``make port-latency`` in the flat session of
``make checks``. Inside the block the grade asks 45 ps at every clock pin.
The worst is 44.1 ps, at the partition's north column buffers at SS, and
the registers' clock pins see at most 16.3 ps at the top and 18.5 ps in the
partition at TT (run 56).

Clock latency for the converters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ADC, DAC and sweep budgets count from the mean clock arrival at the
top's own registers, not from the ``clk`` port. The SDC names the register
nearest that mean as the reference pin of every port delay (the constraints
notes, section Top port budgets). So the SoC must clock its ADCs, DACs and
range processing with ``clk`` delayed by that mean latency L, which is
taken midway between the early and the late arrival with the grade's
derates.

======  =========================  ===========================
Corner  L, sign-off (run 56, ps)   L, our measurement (ps)
======  =========================  ===========================
SS      486.8                      486.7
TT      373.4                      373.3
FF      314.5                      314.4
======  =========================  ===========================

With its converter clocks at L, the SoC sees these windows at each corner:

- ADC data must not change until L after a rising edge of ``clk`` and must
  be stable 320 ps after that.
- The DAC codes and loads are stable in time to leave 355 ps of the cycle
  before the next edge at L, and the sweep outputs 390 ps. Neither changes
  before L after the edge that launches it, so the SoC's registers may need
  no hold time beyond their own clock edge.

Sign-off already counts our side of the spread and the derates inside
these budgets, so the SoC closes its side against L alone. Any offset
between L and the clock at the SoC's converters comes out of the SoC's own
share of the cycle. Note that a converter clock ahead of L takes its lead
off the ADC hold margin, which is 13.2 ps at FF (see Sign-off status).

The tolerance below is our own measurement on the run 56 build. It gives
the clock arrival at the port registers themselves: the 144 ADC capture
registers in the strip, the 102 DAC output registers in the partitions'
waveform players (``u_waveform_player.code`` and ``.load``), and the two
sweep output registers (``sync_east``, ``active_east``). "Mid" is the
midway arrival of each register, as L is taken, and the band runs from the
earliest register's early arrival to the latest register's late arrival,
with the grade's derates.

======  =====================  =====================  =====  =================  ============
Corner  ADC mid, mean (range)  DAC mid, mean (range)  Sweep  Band of all three  Band about L
======  =====================  =====================  =====  =================  ============
SS      476.1 (473.0, 479.8)   490.9 (485.7, 501.4)   480.4  429.3 to 551.0     -57.4, +64.3
TT      371.9 (367.4, 376.8)   391.4 (386.5, 401.0)   375.3  343.3 to 430.6     -30.0, +57.3
FF      319.3 (313.1, 324.9)   342.0 (337.2, 351.4)   321.5  287.4 to 382.2     -27.0, +67.8
======  =====================  =====================  =====  =================  ============

All figures are in ps from the ``clk`` port. The registers themselves
spread by 7 to 12 ps among the ADC capture registers and by 14 to 16 ps
among the DAC registers, which sit in six partitions. The rest of the band
is the derates, and also the timer's early and late loads, which differ
even without derates. At SS the band without derates is 451.9 to 499.8 ps.
Note that the ADC capture registers lie 10.6 ps ahead of L at SS, 1.4 ps
ahead of it at TT and 4.9 ps behind it at FF.

The figures were taken with ``make port-latency``
(flow/checks/port_latency.tcl), which opens the flat timing session of both
levels of ``make checks`` with sign-off's netlists and per-corner SPEF,
reads the SDC in the ``func`` mode with the grade, finds the port registers
at the far ends of the port paths and reports their early and late arrivals
at one corner, with the transition and load of the ``clk`` and ``reg_clk``
ports. It writes build/checks/port_latency_CORNER.txt, in about ten
seconds a corner on four threads.

``reg_clk`` is published the same way: its mean latency at the register
port's registers is 91.6 ps at SS, 65.9 ps at TT and 52.0 ps at FF
(sign-off, run 56). With 4,000 ps budgets on a 10 ns clock it needs no matching.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next transfer.
``reg_rdata`` is valid while ``reg_ack`` is high after a read. An access
takes a few ``reg_clk`` cycles for the two synchronizers, and longer when it
waits for an SRAM port. ``reg_addr[15:13]`` selects the top's registers (0)
or a channel (1 to 6). The register map and the order of conflicting
requests are in the interface specification, sections Register port,
Top registers and Channel registers.

Every register port input and output has 4,000 ps of the 10 ns cycle,
counted from the mean arrival of ``reg_clk`` at the port's registers, with
a minimum of 0.

Resets
------

Both resets are active low and asynchronous, and each belongs to its own
clock. Sign-off bounds them from the port to their synchronizers by one
core cycle (709 ps) without a hold check, so the SoC may drive them from
any clock or none.

========== ========== ================================== =========================
Reset      Pin        Behaviour                          Minimum length
========== ========== ================================== =========================
rst_n      S, M5      core reset asserts 64 clk cycles   100 clk cycles (71 ns)
                      after the fall, releases two
                      cycles after the rise
reg_rst_n  W, M4      asserts at once, releases after    3 reg_clk cycles (30 ns)
                      two reg_clk edges
========== ========== ================================== =========================

``clk`` must run while ``rst_n`` is low, since the core reset is taken
through clocked flops, and ``reg_clk`` must run for ``reg_rst_n`` to
release. The two resets are independent, so they can be released in either
order. At power-up we hold both low together, each for at least its minimum,
as the top's testbench does. ``rst_n`` blocks new acknowledges on the
register port within three ``reg_clk`` cycles, before the core reset starts,
and a transfer caught by it is executed again after the reset. The full
behaviour is in the interface specification, section Resets. ``test_mode``
bypasses both reset synchronizers and must be 0 in functional operation.

Ports
-----

The table gives the ports by edge with the budgets as sign-off times them
and the worst slack of each group in the top's sign-off of run 56, setup at
SS and hold at FF, which are the worst corners for every group. The slacks
are those of the ``func`` mode, and of the ``shift`` mode for the scan
ports. Delays of the ``clk`` ports count from L, and those of the
``reg_clk`` ports from that clock's mean arrival. Every input is driven by a
BUFx4_ASAP7_75t_L and every output sees 10 fF.

================================  ====  ===  ========  =========  ========  ===============
Ports                             Edge  Way  Clock     Max (ps)   Min (ps)  Slack (ps)
================================  ====  ===  ========  =========  ========  ===============
``clk``                           S     in   \-        \-         \-        \-
``rst_n``                         S     in   \-        709 [1]_   \-        +198.6
``adc0_data`` to ``adc5_data``    S     in   clk       320        0         +14.7, +13.2
``dac0_code`` ... ``dac5_load``   N     out  clk       355        0         +64.8, +92.8
``sweep_sync``, ``sweep_active``  E     out  clk       390        0         +90.1, +80.9
``reg_clk``                       W     in   \-        \-         \-        \-
``reg_rst_n``                     W     in   \-        709 [1]_   \-        +664.2
``reg_req``, ``reg_write``,       W     in   reg_clk   4,000      0         +5,735.4, +14.6
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``        W     out  reg_clk   4,000      0         +5,699.2, +70.7
``scan_en``, ``test_mode``        W     in   \-        held [2]_  \-        \-
``scan_in``                       W     in   clk [3]_  4,000      0         +4,287.1, +18.6
``scan_out``                      W     out  clk [3]_  4,000      0         +4,197.9, +86.4
================================  ====  ===  ========  =========  ========  ===============

.. [1] a bound from the port to the synchronizer, ignoring clock latency
.. [2] held at 0 in ``func`` and at 1 in ``shift`` by case analysis
.. [3] clk for bits 0 to 24 and reg_clk for bit 25, in ``shift`` only

The ADC pins lie on the south edge under the matching pins of their
partition, and the DAC pins on the north edge over them, all on M5. The
sweep outputs are on the east edge on M4 at y = 10.0 and 10.4 um, at the
strip's height. The west pins run on M4 from y = 1.2 um at a 0.384 um pitch
in this order: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``. The LEF gives every pin's shape.

Scan
----

Full scan uses mux-D flops, stitched by location in 26 chains, each with
its own ``scan_in`` and ``scan_out`` pin. The lengths are those of the
scan stitch of the run 56 build.

========  ==============================  ========  ==========================
Chains    Flops of                        Clock     Length (flops)
========  ==============================  ========  ==========================
0 to 23   channel K, chain J is 4K + J    clk       1,976, and 1,977 for J = 3
24        the strip                       clk       4,365
25        the register port               reg_clk   87
========  ==============================  ========  ==========================

The scan flops have only an inverted output, so a chain can hand its data
out inverted. The polarity of each chain is traced from the final netlist
by tb/scan/chains.py, and ``make scan-top`` shifts a pattern through every
chain of the laid-out netlist in simulation.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and
``reg_clk`` at 10 ns (100 MHz). That is the ``shift`` mode that sign-off
times, with 4,000 ps on every clocked port. A faster shift is not signed
off. The longest chain takes 4,365 cycles, 43.7 us at 100 MHz. Sign-off
holds ``scan_en`` and ``test_mode`` constant in each mode, so no path from
them is signed off. The layout gives them two core cycles (1,418 ps), so
the tester should change them only between shift clocks.

Power
-----

The block draws its supply from bumps on its own M9. The top's grid has
M1 and M2 rails in the strip and the band, M7 strap pairs every 10.8 um
that land on the partitions' M6 pins, M8 straps 1.6 um wide on a 10.8 um
pitch and M9 straps 1.6 um wide on a 10.0 um pitch. Inside a partition the
grid is M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um,
which carry its pins (the design plan, section Floorplan and power).

The bump plan has 135 bumps of 16 um, 70 for VDD and 65 for VSS, each
standing on an M9 strap of its own net. Each net's bumps are 50 um apart in
x and y, and the VSS rows lie halfway between the VDD rows, shifted by
25 um. The first row, over the strip, holds both nets.

========  ==============================  ===================
Net       Rows (y, um)                    Columns (x, um)
========  ==============================  ===================
VDD       20, 70, 120, 170, 220           14.2 + 50 n, n = 0 to 13
VSS       20, 45, 95, 145, 195            39.2 + 50 n, n = 0 to 12
========  ==============================  ===================

Sign-off feeds each bump as five points 3 um apart along its strap, which
are listed in the sign-off configuration's ``[power]`` table. They are
generated by flow/top/grid.tcl, ``make bumps`` copies them there and
``make check-bumps`` compares the two. A package whose bumps stand
elsewhere needs its own IR analysis.

The power and static IR drop below are sign-off's figures of run 56, at SS
in the ``func`` mode, on the testbench's ``workload`` test with ``clk`` at
709 ps and ``reg_clk`` at 10 ns. The static drop of 3% is shared out as
0.5% inside a partition, fed over its M6 pins, and 2.5% at the top, fed
from the bump points.

============  ==========  =================  =====================  ======
Level         Power (mW)  of which SRAMs     IR drop                Share
============  ==========  =================  =====================  ======
csu_channel   45.2        26.1 (eight)       0.28% (1.78 mV, VSS)   0.5%
shendi_csu    279.8       \-                 2.32% (14.6 mV, VSS)   2.5%
============  ==========  =================  =====================  ======

The top's figure counts each partition with the 45.2 mW of its own run, so
the six come to 271.5 mW and the top's own logic to 8.3 mW. The two drops
add to 2.60% of the supply against 3% (``make check-ir-drop``). Each SRAM
is taken at 3 mW, on top of the 0.24 to 0.28 mW that its Liberty view
gives. The activity comes from a simulation without cell delays, so glitch
power is left out.

The grade set-up script
-----------------------

The automotive long-life grade is one Tcl file, which every timing session
of ours sources right after its clocks. ``make grade`` builds it as
build/grade/grade.tcl by running ``tclsh flow/grade/build_grade.tcl
build/grade/grade.tcl``, with ``FLOW_HOME`` pointing at the flow whose
platforms/asap7 holds the kit. From the kit it checks that every standard
cell group (AO, INVBUF, OA, SIMPLE, SEQ) has a Liberty view at SS, TT and
FF in each of LVT, RVT and SLVT. It finds the SRAM's Liberty view and
stops if that view is not typical or if an SS or FF view exists, since the
SRAM derate would then count twice. It reads the routing layers from the
technology LEF and stops if a clock or signal layer of either level is
missing.

The file it writes sets these derates (early / late) for the session's
corner.

========= ============== ============== ==================
Corner    Cells          Nets           SRAM
========= ============== ============== ==================
SS        0.95 / 1.12    0.95 / 1.05    0.90 / 1.17
TT        0.95 / 1.05    0.95 / 1.05    0.90 / 1.10
FF        0.91 / 1.05    0.95 / 1.05    0.86 / 1.10
========= ============== ============== ==================

They are 5% OCV, with 7% end-of-life aging late at SS and 4% early at FF,
and the typical-only SRAM starts from 10% in place of the 5%. The file also
sets a maximum transition of 70 ps on data and 45 ps on the clock paths of
every clock, and in a layout session the clock layers of the level (M5 and
M6 in the partition, M6 and M7 at the top). It takes the corner from
``grade_role``, ``SIGNOFF_ROLE`` or the loaded libraries. A session that
holds several corners must set ``grade_role`` to slow, typical or fast
before sourcing it. Note that the derates and limits then apply to the whole
design of the session, so at the SoC it should be sourced only where the
grade is meant to hold. ``make check-grade`` measures the derates on the
timer's own arcs (the constraints notes, section The grade).

Delivered views
---------------

``make handoff`` writes the views of each level into build/handoff/LEVEL/,
and is part of ``make signoff``:

========================  ==================================================
file                      contents
========================  ==================================================
LEVEL.gds                 the layout, the partitions' own layouts included
LEVEL.lef                 the abstract, every layer blocked over the outline
LEVEL_SS.lib (TT, FF)     the timing view of one corner, each written in a
                          session with that corner alone, from the SDC
                          without its driving cells
LEVEL.v                   the final netlist
LEVEL_SS.spef (TT, FF)    the extracted parasitics of one corner
LEVEL_func.sdc            the functional mode as sign-off reads it
LEVEL_shift.sdc           the scan shift mode
========================  ==================================================

The grade set-up script (grade.tcl), which the SDC files source, lies
beside the two folders, with MANIFEST.txt, which gives each file's size
and SHA-256 and the commit they were built at. The mode SDC files keep the
driving cells and the SS derates and port budgets, as sign-off reads them.
``make handoff`` alone writes the views again from the routed databases of
an earlier build.

The timing views leave out exceptions given with ``-to`` or ``-through``
(the false path to ``scan_out`` and the bounds between ``clk`` and
``reg_clk``), so the top's view is stricter there than its sign-off. The
top's abstract has its supply pins where the grid meets the die's edge (the
M8 strap ends and the rail ends); the M9 mesh under the bumps is not a pin
of it.

The GDS holds ``fakeram_256x64`` as an empty cell, since the kit's SRAM
model has no layout. The SoC's merge must put the real SRAM in it, and
DRC and LVS took the SRAMs as black boxes at their LEF pins. The kit has
one set of extraction rules, so the SPEF of the three corners hold the
same parasitics, and the corners differ only in their libraries and
derates.

Clock routing by layer
~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-layers`` reports the clock wiring of each level's final
database by layer, for trunk and leaf nets, and fails on trunk wire outside
M5-M6 in the partition and M6-M7 at the top. The clock network is traced
from ``clk`` and ``reg_clk`` through buffers, inverters and clock gates. A
net is leaf when it drives the clock pin of a register, an SRAM or a clock
gate, and trunk when it drives only buffers, inverters and partition clock
pins. A trunk net may run up to 1.5 um a pin off its layers, which covers
the via stack down to a cell's M1 pin and the landing beside it (a pin
stub). The report of the release run is in runs/reports/clock_layers.txt:
25 trunk and 1,037 leaf nets in the partition and 240 and 347 at the top,
every trunk net within its layers. The same report fails a copy of the
partition whose longest trunk net runs 20 um on M4 (``make
check-clock-layers-fault``).

Figures that are estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM ``fakeram_256x64`` has a single typical Liberty view, which the
grade derates at every corner in place of corner views. These figures rest
on it and are therefore estimates:

- setup and hold of every path into and out of an SRAM, at every corner,
  and the partition's Liberty views, which carry those paths,
- the power of both levels (45.2 and 279.8 mW), since the SRAMs are taken
  at 3 mW each,
- both IR drops, which are fed by that power.

No port path passes through an SRAM, so the port budgets, the slacks in
the port table and the clock latency do not rest on that model.

Sign-off status
---------------

Release 1.0 is commit 08fefee. ``make signoff`` on a clean checkout of it
(run 56) gave SIGNOFF PASS at both levels, passed every check of ``make
checks``, shifted every scan chain of both routed netlists and wrote the
views above, and ``signoff run --release`` then passed at both levels
(run 57). Nothing is signed off with a miss. The ADC inputs keep at least
14.7 ps of setup at SS and 13.2 ps of hold at FF, so the SoC can take the
ADC window as given above with that margin on our side. Every pin of both
levels' clock networks stays under the grade's 45 ps at every corner
(44.1 ps at most, ``make check-clock-transition``), with 0.9 ps to spare
at the partition's north column buffers.

The DAC outputs keep +64.8 ps of setup at SS in the top's sign-off, but
+8.8 ps in our flat timing of both levels (``make check-flat-timing``) and
+5.3 ps in the top's own layout session on the partition's SS view; the
cause of the difference was not found, and the SoC should take the lower
figures as our side's margin on the DAC window.

=================================  ===========================  ===========================
Figure                             Run 50 (62d5c10)             Run 56, release (08fefee)
=================================  ===========================  ===========================
sign-off, partition and top        SIGNOFF PASS, SIGNOFF PASS   SIGNOFF PASS, SIGNOFF PASS
ADC setup at SS, worst bit         +14.0 ps                     +14.7 ps
ADC hold at FF, worst bit          +14.7 ps                     +13.2 ps
L at SS, TT and FF                 485.6, 372.5, 314.0 ps       486.8, 373.4, 314.5 ps
worst clock pin at SS              43.0 ps                      44.1 ps
power, partition and top           45.7, 282.3 mW               45.2, 279.8 mW
IR drop, partition and top         0.28%, 2.34%                 0.28%, 2.32%
logic cells, partition and top     50,533, 48,089               49,605, 47,179
=================================  ===========================  ===========================

Run 56 differs from run 50 in the partition's hold repair, which pads only
the ends under its margins (runs/012_hold_padding.rst).
