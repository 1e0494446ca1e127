Integration notes
=================

Shendi-CSU is delivered as one hard block, ``shendi_csu``, of 679.752 by
243.000 um on ASAP7. It holds six copies of the channel partition
``csu_channel`` in a row above a strip along the south edge. The core runs
on ``clk`` at 709 ps (1.41 GHz) and the register port on ``reg_clk`` at
10 ns (100 MHz), which is asynchronous to it. Sign-off figures are from
run 80, which is ``make signoff`` at commit 95bdb28 (release 1.1), where
both levels gave SIGNOFF PASS. Figures marked as our own measurement were
taken on the build of run 80, with sign-off's netlists and parasitics.

Clocks
------

``clk`` enters at the southwest corner, on an M7 pin at x = 0.976 um on the
south edge, and ``reg_clk`` on the west edge on M4. Sign-off drives both
ports with a BUFx4_ASAP7_75t_L, so the SoC's clock must arrive with no
slower an edge than that cell gives into the port's load.

======  ===============  ====================  ===============  ======================
Corner  clk load (fF)    clk transition (ps)   reg_clk load     reg_clk transition (ps)
======  ===============  ====================  ===============  ======================
SS      4.44 to 5.02     22.5 to 24.2          1.70 to 2.29     14.0 to 15.5
TT      4.65 to 5.21     15.9 to 16.9          1.89 to 2.47     9.9 to 10.9
FF      4.94 to 5.51     12.3 to 13.0          2.15 to 2.74     7.9 to 8.6
======  ===============  ====================  ===============  ======================

The ranges are the timer's early and late values for the rising edge, our
own measurement on run 80 with ``make port-latency`` in the flat session of
``make checks``. Inside the block the grade asks 45 ps at every clock pin,
and both trees aim at 42 ps. The worst is 41.5 ps, at the buffer beside an
SRAM's clock pin in the partition at SS, and the registers' clock pins see
at most 20.8 ps at the top and 18.4 ps in the partition at TT (run 80).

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
Corner  L, sign-off (run 80, ps)   L, our measurement (ps)
======  =========================  ===========================
SS      507.8                      507.7
TT      388.6                      388.5
FF      327.1                      327.0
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
off the ADC hold margin, which is 11.3 ps at FF (see Sign-off status).

The tolerance below is our own measurement on the run 80 build. It gives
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
SS      501.0 (495.2, 503.9)   515.6 (505.5, 524.5)   513.9  449.5 to 576.4     -58.2, +68.7
TT      389.8 (387.5, 393.0)   407.8 (399.2, 415.0)   400.1  362.3 to 445.1     -26.2, +56.6
FF      333.8 (330.2, 338.5)   354.3 (346.5, 360.7)   342.6  303.3 to 392.2     -23.7, +65.2
======  =====================  =====================  =====  =================  ============

All figures are in ps from the ``clk`` port. The registers themselves
spread by 6 to 9 ps among the ADC capture registers and by 14 to 19 ps
among the DAC registers, which sit in six partitions. The rest of the band
is the derates, and also the timer's early and late loads, which differ
even without derates. At SS the band without derates is 473.1 to 521.6 ps.
Note that the ADC capture registers lie 6.7 ps ahead of L at SS, 1.3 ps
behind it at TT and 6.8 ps behind it at FF.

The figures were taken with ``make port-latency``
(flow/checks/port_latency.tcl), which opens the flat timing session of both
levels of ``make checks`` with sign-off's netlists and per-corner SPEF,
reads the SDC in the ``func`` mode with the grade, finds the port registers
at the far ends of the port paths and reports their early and late arrivals
at one corner, with the transition and load of the ``clk`` and ``reg_clk``
ports. It writes build/checks/port_latency_CORNER.txt, in about ten
seconds a corner on four threads.

``reg_clk`` is published the same way: its mean latency at the register
port's registers is 104.9 ps at SS, 75.6 ps at TT and 59.9 ps at FF
(sign-off, run 80). With 4,000 ps budgets on a 10 ns clock it needs no matching.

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
rst_n      S, M5      synchronized into clk, and         100 clk cycles (71 ns)
                      delayed on the fall before it
                      reaches the channels
reg_rst_n  W, M4      asserts at once, releases after    3 reg_clk cycles (30 ns)
                      two reg_clk edges
========== ========== ================================== =========================

``clk`` must run while ``rst_n`` is low, since the core reset is taken
through clocked flops, and ``reg_clk`` must run for ``reg_rst_n`` to
release. The two resets are independent, so they can be released in either
order. At power-up we hold both low together, each for at least its minimum,
as the top's testbench does. ``rst_n`` blocks new acknowledges on the
register port within three ``reg_clk`` cycles, before the core reset
reaches the channels, and a transfer caught by it is executed again after
the reset. The full behaviour, with its cycle counts, is in the interface
specification, section Resets. ``test_mode`` bypasses both reset
synchronizers and must be 0 in functional operation.

Ports
-----

The table gives the ports by edge with the budgets as sign-off times them
and the worst slack of each group in the top's sign-off of run 80, setup at
SS and hold at FF, which are the worst corners for every group. The slacks
are those of the ``func`` mode, and of the ``shift`` mode for the scan
ports. For the DAC and sweep outputs sign-off's setup figure is too kind
(see Sign-off status), and our flat timing's worst over both groups is
given in brackets. Delays of the ``clk`` ports count from L, and those of the
``reg_clk`` ports from that clock's mean arrival. Every input is driven by a
BUFx4_ASAP7_75t_L and every output sees 10 fF.

================================  ====  ===  ========  =========  ========  ===============
Ports                             Edge  Way  Clock     Max (ps)   Min (ps)  Slack (ps)
================================  ====  ===  ========  =========  ========  ===============
``clk``                           S     in   \-        \-         \-        \-
``rst_n``                         S     in   \-        709 [1]_   \-        +291.8
``adc0_data`` to ``adc5_data``    S     in   clk       320        0         +14.2, +11.3
``dac0_code`` ... ``dac5_load``   N     out  clk       355        0         (+27.1), +92.5
``sweep_sync``, ``sweep_active``  E     out  clk       390        0         (+27.1), +72.4
``reg_clk``                       W     in   \-        \-         \-        \-
``reg_rst_n``                     W     in   \-        709 [1]_   \-        +670.0
``reg_req``, ``reg_write``,       W     in   reg_clk   4,000      0         +5,761.5, +13.9
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``        W     out  reg_clk   4,000      0         +5,807.1, +40.1
``scan_en``, ``test_mode``        W     in   \-        held [2]_  \-        \-
``scan_in``                       W     in   clk [3]_  4,000      0         +4,901.5, +17.0
``scan_out``                      W     out  clk [3]_  4,000      0         +4,945.9, +72.0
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
scan stitch of the run 80 build. The strip's chain 24 is stitched one clock
region at a time, so that few of its hops cross between the strip's trees.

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

The power and static IR drop below are sign-off's figures of run 80, at SS
in the ``func`` mode, on the testbench's ``workload`` test with ``clk`` at
709 ps and ``reg_clk`` at 10 ns. The static drop of 3% is shared out as
0.5% inside a partition, fed over its M6 pins, and 2.5% at the top, fed
from the bump points.

============  ==========  =================  =====================  ======
Level         Power (mW)  of which SRAMs     IR drop                Share
============  ==========  =================  =====================  ======
csu_channel   45.4        26.1 (eight)       0.31% (1.93 mV, VSS)   0.5%
shendi_csu    281.2       \-                 2.32% (14.6 mV, VSS)   2.5%
============  ==========  =================  =====================  ======

The top's figure counts each partition with the 45.4 mW of its own run, so
the six come to 272.4 mW and the top's own logic to 8.8 mW. The two drops
add to 2.63% of the supply against 3% (``make check-ir-drop``). Each SRAM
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
LEVEL_spares.csv          the spare cells (see Spare cells)
LEVEL_SS.spef (TT, FF)    the extracted parasitics of one corner, at the
                          top sign-off's own
LEVEL_func.sdc            the functional mode as sign-off reads it
LEVEL_shift.sdc           the scan shift mode
========================  ==================================================

The grade set-up script (grade.tcl), which the SDC files source, lies
beside the two folders, with MANIFEST.txt, which gives each file's size
and SHA-256 and the commit they were built at. The mode SDC files keep the
driving cells and the SS derates and port budgets, as sign-off reads them.
``make handoff`` alone writes the views again from the routed databases of
an earlier build. The top's timing views are written on sign-off's
extraction, so they need a sign-off run of the top first. On the flow's own
extraction the top's trunk read about 11 ps faster, and so did every port
arc through a partition (runs/013_dac_correlation.rst).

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
database by layer, for trunk and leaf nets, and fails on any trunk wire
outside M5-M6 in the partition and M6-M7 at the top. The clock network is
traced from ``clk`` and ``reg_clk`` through buffers, inverters and clock
gates. A net is leaf when it drives the clock pin of a register, an SRAM or
a clock gate, and trunk when it drives only buffers, inverters and
partition clock pins.

The requirements' clock-routing condition is not met at either level.
Release 1.3's final databases have trunk wire off the trunk layers, as
below (um, from ``make signoff`` at 5937cf7, run 102; the report is in
runs/reports/clock_layers.txt), and signoff/pending lists the miss under
``clock_layers``:

============  ============  =====  =====  =====  =====  =====
level         trunk layers  M2     M3     M4     M5     all
============  ============  =====  =====  =====  =====  =====
csu_channel   M5-M6         7.1    1.6    6.4    \-     15.1
shendi_csu    M6-M7         7.6    9.4    21.9   21.2   60.1
============  ============  =====  =====  =====  =====  =====

Every trunk net ends on the M1 input pins of clock buffers. The router
lands each via stack from the trunk down to such a pin with short pieces of
wire on every layer that it passes, and offsets some stacks by a short run
beside the pin. At the top, 19.5 um of the 21.2 um on M5 are such pieces.
In the partition the eight nets from the SRAMs' clock gates to their clock
buffers also count as trunk, since each drives one buffer, but the flow
holds only nets marked as clock nets to M5-M6, and these are not marked,
so they run on M2 and M3.

============  ====================  =====================  =====================
level         pieces up to 0.05 um  runs near a pin        runs away from pins
============  ====================  =====================  =====================
csu_channel   490, 4.7 um           38, 5.5 um             7, 5.0 um
shendi_csu    4,882, 56.4 um        47, 3.8 um             none
============  ====================  =====================  =====================

A run is near a pin when its middle lies within 0.25 um of a pin of its
net. The longest run near a pin is 0.33 um, on M4 of the partition, and the
runs away from pins are those of the SRAM clock nets. A new layout could
hold the SRAM clock nets to M5-M6 and route the stacks without offsets.
Every stack down to an M1 pin passes M2 to M4 (and M5 at the top), though,
and the router adds the pieces there, so we do not expect a new route to
remove them. No such layout was tried. ``make check-clock-layers`` fails
on any trunk wire off the trunk layers, and lets a level end open only
while its report gives no more than signoff/pending lists. It fails a copy
of the partition whose longest trunk net runs 20 um on M4 (``make
check-clock-layers-fault``).

Figures that are estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM ``fakeram_256x64`` has a single typical Liberty view, which the
grade derates at every corner in place of corner views. These figures rest
on it and are therefore estimates:

- setup and hold of every path into and out of an SRAM, at every corner,
  and the partition's Liberty views, which carry those paths,
- the power of both levels (45.4 and 281.2 mW), since the SRAMs are taken
  at 3 mW each,
- both IR drops, which are fed by that power.

No port path passes through an SRAM, so the port budgets, the slacks in
the port table and the clock latency do not rest on that model.

Spare cells
-----------

Both levels carry groups of spare cells for a metal-only fix after
tape-out. A group holds two INVx1, a NAND2x1, a NOR2x1, an AOI21x1, an
OAI21x1, an AO22x1 (with an inverter, a two-input multiplexer), a DFFHQNx1
and a BUFx4f, all RVT, and the TIELOx1 that holds all their inputs low.
Their outputs are open. The groups stand fixed on a staggered grid over the
logic, 20 by 16 um in the partition and 30 by 13 um in the strip, so that
every register lies within about 20 um of one (the design plan, section
Spare cells).

===========  ======  ===========  ===========================
Level        Groups  Spare cells  Farthest register (um)
===========  ======  ===========  ===========================
csu_channel  52      520          11.3
shendi_csu   46      460          15.6
===========  ======  ===========  ===========================

Each partition copy holds its own 520, so the block holds 3,580 spare cells
in all. ``make handoff`` writes LEVEL_spares.csv beside the other views
from each level's final database, one row a cell: instance, cell, location
in um, orientation and state (free while its inputs are tied and its
outputs open). The spare flops are not on the scan chains and their clock
pin is tied low, so they are neither clock sinks nor registers of ``clk``.
A fix that uses them must connect them by ECO routing and repeat the
sign-off.

Release 1.2: the retrace park
------------------------------

Release 1.2 adds one bit to the channel register map. Nothing else of the
interface changes, and the top's registers are as before.

=======  ========  ====  =====  =============================================
address  name      dir   reset  bits
=======  ========  ====  =====  =============================================
0x000    CONTROL   RW    0      [0] loop_enable, [1] record_hold,
                                [2] retrace_park (new in release 1.2)
=======  ========  ====  =====  =============================================

With retrace_park set and a complete buffer active, ``dacK_load`` strobes
every retrace slot n from 2,048 on, 8n + 4 cycles after ``sweep_sync``,
with IDLE_CODE on ``dacK_code``, until the next sweep or slot 4,095 (the
interface, Sample and sweep timing). With it clear the port is as in
release 1.1.

The change is made in metal on release 1.1's partition. Every cell, its
place and size, the fill and taps, the pins, the abstract's outline and the
top's whole layout are release 1.1's. These masks change, in the partition
only:

=========  =================================================================
mask       change
=========  =================================================================
M1, V1     landings on the pins of the used spares and the moved pins (67
           vias added, 40 gone)
M2, V2     most of the new wiring (169.9 um added, 5.8 um gone)
M3         new wiring (124.8 um added, 4.8 um gone)
=========  =================================================================

V3 and every layer above it, and all base layers, are unchanged, as
sign-off's frozen check holds, and ``scripts/route_diff.py`` finds no wire
moved of a net that the patch does not touch. The SoC's GDS merge takes the new partition
GDS six times, as before.

The change uses 17 of the partition's 520 spare cells, in three groups next
to the channel registers and the player. The spare list after the change
(``csu_channel_spares.csv`` in the hand-off) marks them used:

===============  =========  ===================  ======================================
group            place      used                 function
===============  =========  ===================  ======================================
``spare_026_*``  47, 106    AO22, AOI21, BUFx4f, CONTROL bit 2's next state, its
                            two INVx1, NAND2,    write strobe and its read-back
                            NOR2, OAI21
``spare_031_*``  60, 122    BUFx4f               the register's value to the registers
``spare_032_*``  79, 122    DFFHQNx1, AO22,      the register, its scan multiplexer,
                            AOI21, BUFx4f, two   the player's strobe and idle select
                            INVx1, NAND2, NOR2
===============  =========  ===================  ======================================

The partition's inverter ``_43058_``, whose place on the read path the
change took, now has its input on ``spare_026``'s tie cell and its output
open; it is not in the spare list, which holds the ``spare_*`` cells alone.
503 spare cells stay free in each partition. The new register is on scan
chain 3, which is now 1,978 flops long, and its clock pin is on the leaf
``clk_leaf_east2_3_out`` of the partition's tree.

Release 1.3: threshold swaps
----------------------------

Release 1.3 changes no function, port, register, timing budget or
constraint. On release 1.2's routed databases of both levels, cells of the
logic and hold buffers with slack to spare take the twin of the same
function and drive with a higher threshold (SLVT to LVT or RVT, LVT to
RVT), and the fillers beside them follow (the design plan, section
Threshold swaps). No cell is added, removed, moved or resized, and no wire
or via moves. The clock trunks and trees, clock gates, registers, spares
and ties keep their flavour, so the clock figures are release 1.2's.

=========  =================================================================
mask       change
=========  =================================================================
SLVT, LVT  the implant layers (GDS 97/0 and 98/0) of both levels; RVT cells
implants   carry no implant layer of their own
=========  =================================================================

Every metal and via layer and every other layer of both GDS files equals
release 1.2's (``scripts/gds_layers.py``, sign-off's frozen check of V0 to
Pad), and the partition's abstract equals release 1.2's (run 98); the
top's was not compared, and is written from a database whose outline,
pins and metal are release 1.2's. The SoC's merge takes the new
partition GDS six times and the new top GDS, as before.

The Liberty views of release 1.3 are new at both levels, since their arcs
and the partition's minimum period move with the swap: the partition's are
written from sign-off's extraction of the swapped partition, each corner in
a session of its own, as the top's always were. The spare lists are
unchanged: a spare keeps its place and flavour.

Power and leakage at SS of release 1.3, from sign-off's power check on the
workload (run 98), against release 1.2's (run 90; run 98 gave the same):

============  ==================  ==================  ============  =========
level         power, 1.2 / 1.3    leakage, 1.2 / 1.3  IR drop, 1.3  share
============  ==================  ==================  ============  =========
csu_channel   45.41 / 44.35 mW    1.959 / 1.536 mW    0.303%        0.5%
shendi_csu    281.18 / 274.45 mW  0.637 / 0.378 mW    2.269%        2.5%
chip          281.18 / 274.45 mW  12.39 / 9.59 mW     2.572%        3.0%
============  ==================  ==================  ============  =========

The top's power counts each partition with its own run's total, so it is
the chip's; its leakage covers the strip alone, and the chip's leakage is
six partitions and the strip. The SRAMs' share is their typical Liberty
leakage (1.03 mW a partition). Sign-off's setup at SS is +6.0 ps in the
partition and +6.1 ps at the top (+19.4 and +14.2 ps in release 1.2); hold
at FF is +11.8 and +9.2 ps, as before. The ADC inputs keep +8.3 ps of setup
at SS and +15.1 ps of hold at FF in sign-off, and +6.7 and +17.0 ps in flat
timing; the DAC and sweep outputs +12.0 ps of setup and +38.4 ps of hold in
flat timing. Those are the margins on our side of the converter windows
from release 1.3 on.

Sign-off status
---------------

Release 1.3 is commit 5f68bd4. ``make signoff`` on a clean checkout of it
(run 98) rebuilt release 1.1 and 1.2 and signed off release 1.2 as below,
then swapped both levels and gave SIGNOFF PASS for both release 1.3
configurations, ``[frozen]`` included, passed every own check on release
1.3 (``make checks-lowleak``), shifted every scan chain of both swapped
netlists and wrote release 1.3's views, which ``make handoff`` now
delivers. ``signoff run --release`` then passed for both (run 99). The
clock figures of the table below hold for release 1.3 too; its timing,
power and IR figures are in the section Release 1.3 above.

Release 1.2 is commit 2a55de9. ``make signoff`` on a clean checkout of it
(run 90) rebuilt release 1.1, patched the partition, gave SIGNOFF PASS for
the partition and SIGNOFF OPEN for the top, passed every check of ``make
checks``, shifted every scan chain of both routed netlists and wrote the
views above. The top is open on sign-off's frozen check alone, which
refuses a start equal to the final layout, and the top's layout is release
1.1's byte for byte (``make check-top-unchanged``; README, Open items).
``signoff run --release`` then passed for the partition and failed for
the top on that row alone (run 91). Every figure of the table below is release
1.1's but the partition's hold at FF, +11.8 ps against +11.5 ps. The ADC
inputs keep at least 14.2 ps of setup at SS and 11.3 ps of hold at FF,
so the SoC can take the ADC window as given above with that margin on our
side. Every pin of both levels' clock networks stays at 42 ps or under at
every corner (41.5 ps at most, ``make check-clock-transition``).

Sign-off's timer reads the DAC and sweep outputs too kindly. It takes the
clock at the reference register of an output budget at its late arrival
for setup, where the early one is the bound, so its output setup figures
(+88.5 ps at SS in runs 80 and 86) are about 60 ps better than the layout tool's on
the same inputs (runs/013_dac_correlation.rst). Our flat timing of both
levels (``make check-flat-timing``) stands in for those ports. It holds
every path to 5 ps and reads the DAC and sweep outputs at +27.1 ps of setup
at SS and +35.0 ps of hold at FF, and those are the figures to take as our
side's margin on the DAC window.

=================================  ===========================  ===========================
Figure                             Run 56, release 1.0          Runs 80 and 86, 1.1 and 1.2
=================================  ===========================  ===========================
sign-off, partition and top        SIGNOFF PASS, SIGNOFF PASS   1.1: PASS, PASS; 1.2: PASS,
                                                                OPEN (frozen, pending)
ADC setup at SS, worst bit         +14.7 ps                     +14.2 ps
ADC hold at FF, worst bit          +13.2 ps                     +11.3 ps
DAC and sweep setup at SS, flat    +8.8 ps                      +27.1 ps
L at SS, TT and FF                 486.8, 373.4, 314.5 ps       507.8, 388.6, 327.1 ps
worst clock pin at SS              44.1 ps                      41.5 ps
power, partition and top           45.2, 279.8 mW               45.4, 281.2 mW
IR drop, partition and top         0.28%, 2.32%                 0.31%, 2.32%
logic cells, partition and top     49,605, 47,179               49,145, 39,693
spare cells, partition and top     none                         520, 460
=================================  ===========================  ===========================

Release 1.1 adds the spare cells, a relay on the partition's clock spine
and one more trunk buffer at the top (so L is about 20 ps later), and
places the strip without the placer's own buffers (runs/014_top_cells.rst
and runs/015_release_1_1.rst).
