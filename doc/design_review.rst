Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it, in two rounds. They worked concrete cases through it and reported the
faults they could show. The table keeps each finding, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``csu_channel_tb`` for the partition bench, ``shendi_csu_tb``
for the top bench).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The lanes added the shapes of the phase fit to a waveform that sets
       frequency, so a laser with a rate error kept it and the good lasers
       got a curve they did not need.
     - high
     - The lanes take the smoothed slope of the phase error and add
       Δrate·m[n] + Δoffset; the fit gives the frequency slope and the
       mid-sweep offset.
     - ``csu_channel_tb`` closed_loop; ``shendi_csu_tb`` converge
   * - O2
     - A register-port read of a whole record takes longer than five sweeps,
       so the host gets points of several sweeps.
     - medium
     - Record hold bit and a record sequence number in STATUS.
     - ``csu_channel_tb`` record_hold; ``shendi_csu_tb`` record (all six
       channels held, the record read through sweeps and updates)
   * - O3
     - The front end's tail did not fit the retrace at two lanes
       (1,161 > 1,128 cycles).
     - medium
     - Edge guard E = 12; the fit closes at the sweep's end; 1,068 cycles at
       two lanes.
     - UPDATE_CYCLES checked in every run with an update, at LANES = 2
       (1,059 cycles at the top, 1,060 in the partition); ``csu_channel_tb``
       workload and conflicts check from DELTA_LATENCY that point 2,035
       enters the fit by sweep cycle 16,383
   * - O4
     - Swapping at every sweep start played a never-written buffer with the
       loop off.
     - medium
     - Swap only to a complete, pending buffer.
     - ``csu_channel_tb`` power_up and commit
   * - L1
     - The kit's SRAM model ORs a write into the old word.
     - high
     - The project's own model of the macro, named at both levels.
     - ``csu_channel_tb`` commit (a word overwritten with its complement)
   * - L2
     - The player could play an unwritten or half-written buffer (power-up,
       reset during an update, a late init).
     - high
     - Complete and pending flags, idle code until a complete buffer is
       active.
     - ``csu_channel_tb`` power_up (power-up, late init) and reset_mid (reset during an update)
   * - L3
     - Clock gates swallowed the synchronous reset.
     - medium
     - Reset forces every gate open.
     - the four-state checks of both levels (tools/sim)
   * - L4
     - reg_ack with torn data while the core enters reset.
     - medium
     - The read data held for the port is not cleared by rst_n, and new
       acknowledges are blocked while the core is in reset (see case 6).
     - ``shendi_csu_tb`` ack_reset
   * - L5
     - The lanes applied the previous sweep's record, an undamped loop at a
       gain of one.
     - medium
     - The lanes read the half that this sweep wrote (see case 1).
     - ``csu_channel_tb`` closed_loop; ``shendi_csu_tb`` workload
   * - B1
     - Clock insertion left about 35 ps, not 146.
     - high
     - Strongest low-Vt trunk buffers, one gate level on far leaves, about
       330 ps to a partition pin and 280 ps inside.
     - ``make check-clock-insertion`` on the sign-off parasitics of both
       levels: 522.4 ps at the latest register against 646 ps, skew 38.8 ps
       (run 40, make signoff at ce42088), with trees laid out from the
       floorplan at both levels (doc/plan.rst, Clocks; runs 27 and 28 to 40)
   * - B2
     - The locked sizes allowed three times the plan.
     - high
     - Cells capped at twice the estimates in the locked limits.
     - the size check of the sign-off command
   * - B3
     - SRAM power counted twice, and the drop split the wrong way round.
     - medium
     - SRAM clocks gated to their accesses; 0.5% in the partition and 2.5%
       at the top.
     - sign-off ir at both levels and ``make check-ir-drop`` for their sum:
       0.47% in the partition (run 8) and 2.25% at the top (run 17), 2.72%
       together against 3%
   * - B4
     - No top rows for the DAC port buffers.
     - medium
     - A top band along the north, west and east edges.
     - sign-off electrical check at the top, which asks for a buffer at
       every switching port (passed, runs 15 and 17); the top floorplan check
   * - B5
     - The lock could not state the grade's clock transition and aging.
     - medium
     - The SDC sets 45 ps on clocks; the SRAM derated 17% late at SS and 14%
       early at FF; a check of the grade in every timing session.
     - ``make check-grade`` in CI

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The lanes started before the halves changed over, so at six lanes the
       first 438 points used the previous sweep's errors.
     - high
     - The lanes read the half that this sweep wrote, whatever the hold bit
       says. The last point they need (2,035) is written before the sweep
       ends, and the tail writes wait for a free port cycle.
     - ``csu_channel_tb`` sweep_cases and closed_loop, with sweeps that differ
   * - 2
     - The 16-bit error saturated on an arbitrary constant phase, and the
       loop then saw no error.
     - high
     - Every point is taken relative to the first valid point (points before
       it to point 0), and ERR_SHIFT scales the record.
     - ``csu_channel_tb`` sweep_cases
   * - 3
     - With the loop on, an update overwrote a pending init or committed
       waveform, and uninitialised SRAM could play.
     - high
     - An update starts only if the active buffer is complete, the inactive
       one is not pending and no init is running.
     - ``csu_channel_tb`` sweep_cases
   * - 4
     - Holding the phase error at the ends gave zero slope, so the end codes
       never moved.
     - medium
     - The smoother clamps its centre, so an end point uses the slope of the
       nearest point whose taps are valid.
     - ``csu_channel_tb`` closed_loop
   * - 5
     - The DAC and sweep output budgets had no reference edge and could not
       be met from the clk port, and the SoC was never told the latency.
     - medium
     - Port budgets against the mean clock arrival at the registers, and the
       latency published in the constraints notes.
     - the sign-off command's sdc and clocks checks
   * - 6
     - A core reset changed reg_ack asynchronously to reg_clk.
     - medium
     - rst_n passes two plain reg_clk flops and blocks only new
       acknowledges; the core reset is delayed on the fall and reaches the
       channels after the block is in force.
     - ``shendi_csu_tb`` ack_reset and reset_steps; regmap (back-to-back
       transfers, acknowledges at least six reg_clk cycles apart)

Mutation runs
-------------

The mutant runs of the sign-off command plant one fault at a time in the
RTL. At the top they left faults that the top bench did not catch, and each
of those that can show at a port now has a test there. The RTL was right in
every case.

Seven faults survive both benches because no input that the interface
allows can bring them to a port (M5 to M11). The sign-off command could not
prove them equivalent within its time, so we give the argument from the RTL
in each row. Two of them (M7 and M11) do show after a partition reset of a
single cycle, which is shorter than the interface allows.

We then ran each through the equivalence checker against the RTL of
a520a53, sequentially from a reset of 8 cycles
(``tools/mutant_proof/prove.sh``). The unit is the module that holds the
fault, or the partition where its readers lie in other modules. Its inputs
are free but for ``scan_en``, held at 0, and the interface's rules (Resets;
Channel partition ports): every later reset lasts at least 8 cycles, and
the configuration bus carries one access at a time, its fields held to the
cycle after ``cfg_ack``. A proof on a module therefore holds at the
partition's ports, and one on the partition at the top's. For M5 and M6 the
SRAMs are read through a model whose array is the same in both designs and
whose idle clock edges may give any word. The checker proved M7 and M11 for
all cycles after the reset. M5, M6, M8, M9 and M10 stayed undecided within
300 s each, and again with 1,800 s each and the checker's suggestion that
registers without reset take their values once the reset is seen (a
weaker claim): INCONCLUSIVE after 1,368 to 1,688 s, with no relation
between the registers found; partition mutant 92 was still found there.
Their arguments stand alone. Without the reset rule the
checker shows M7 and M11 after a one-cycle reset. Without the bus rule it
reports M5 at ``cfg_rdata``, with a master that changes ``cfg_addr`` during
an access, though its trace of that is incomplete. The same setup finds
partition mutant 92, which the bench caught (the mixer's ``first_rows``
reset to 1), at ``first_out`` two cycles after the reset.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A register port that starts a transfer while the completion of the
       last one is still seen high went unseen. With a master that answers
       reg_ack within the cycle it brings the acknowledge one reg_clk cycle
       early.
     - low
     - No change to the RTL. The bench has a master that answers within the
       cycle and checks the spacing of acknowledges.
     - ``shendi_csu_tb`` regmap
   * - M2
     - The top never used a negative smoothing coefficient, so a fault in
       the sign of a coefficient's top digit went unseen.
     - low
     - No change to the RTL. One closed-loop start has the smoothing
       coefficients and the loop gain negated.
     - ``shendi_csu_tb`` both_resets
   * - M3
     - The ideal phase stayed below 2^40 in every top run, so a fault that
       holds its top byte went unseen.
     - low
     - No change to the RTL. The register-map sweep uses a ramp step of
       2,200, which takes the ideal phase past 2^40 near the sweep's end.
     - ``shendi_csu_tb`` regmap
   * - M4
     - A record window read that waits for the lanes or the record writer
       was only made in one channel, and the register-map reads returned
       zero words, so a fault in a record RAM's enable went unseen.
     - low
     - No change to the RTL. The held record is read from all six channels
       through sweeps and updates, and the register-map sweep runs with
       plant errors.
     - ``shendi_csu_tb`` record and regmap
   * - M5
     - In the partition, the player and lane terms of a waveform RAM's chip
       enable stuck at 1, so the RAM reads in every cycle. Its write enable
       is unchanged, so the contents stay the same, and only the read output
       of idle cycles differs. The player's word register, the lanes'
       active-buffer word and the register window each load the read output
       only in the cycle after their own read of that RAM. The lanes' word
       also loads while in reset, but group 0 of every update reloads both
       active-buffer words before its first old code is taken.
     - none
     - No change. The fault only costs power.
     - equivalent (argument); the equivalence checker on ``csu_channel``
       with the SRAM model: undecided after 292 s, and after 1,457 s with
       registers without reset set after the reset
   * - M6
     - The clock gate of the second RAM of waveform buffer A held open. The
       macro then sees a clock edge in idle cycles and its read output is
       unknown there. As for M5, no user loads the read output of a cycle
       without its own read of that RAM.
     - none
     - No change. The fault only costs power.
     - equivalent (argument); the equivalence checker on ``csu_channel``
       with the SRAM model: undecided after 291 s, and after 1,537 s with
       registers without reset set after the reset
   * - M7
     - The mixer's ``first_phase`` lost its reset. It then takes
       ``first_input`` at the first reset edge, and is zero from the second
       edge on, since ``first_input`` is reset too. Its only load,
       ``first_table``, is reset at that second edge, so a reset of two or
       more cycles hides the fault. A one-cycle reset right after
       ``sweep_start`` would start a sweep in the front end and give a
       ``fit_valid`` pulse with no sweep.
     - none
     - No change. The interface holds a partition's reset for at least 8
       cycles, and the core reset's minimum length gives the channels
       longer.
     - proved by the equivalence checker on ``nco_mixer`` for all cycles
       after the reset (130 s); with one-cycle resets allowed it differs
       at ``first_out`` four cycles after one
   * - M8
     - In the Q decimator, segment 0 of ``delay4`` loads in every cycle
       except that of ``step[3]``, instead of only in it. The segment is read
       only in the cycle of ``step[3]``, which follows the write of
       ``comb3``'s low segment by one cycle and the previous ``step[3]`` by
       at least eight, since slot ends are eight cycles apart. The fault
       takes ``comb3`` in the cycle before, which still holds the value that
       the design stored at the previous ``step[3]``. A slot cut by a reset
       is followed by the first slot of a sweep, whose delays read as zero.
     - none
     - No change.
     - equivalent (argument); the equivalence checker on
       ``cic_decimator``: undecided after 275 s, and after 1,368 s with
       registers without reset set after the reset
   * - M9
     - The channel registers' ``run_abandoned`` never set. The flag is set
       by a ``sweep_start`` that meets an update, and the same
       ``sweep_start`` aborts the lanes, which clears their last write, or
       comes after the lanes have already made it. No ``last_write`` follows
       before the next start, which clears the flag, and a last write in the
       cycle of ``sweep_start`` itself is refused by its own term. The flags
       and UPDATE_CYCLES therefore come out the same.
     - none
     - No change. The flag is redundant with the abort.
     - equivalent (argument); the equivalence checker on ``csu_channel``:
       undecided after 292 s, and after 1,437 s with registers without
       reset set after the reset
   * - M10
     - The lanes' ``old_step`` without its terms ``token_valid[7]`` and
       ``~is_init``. The comparison ``old_word == old_next`` can hold only
       for a valid update group at depth 7. ``old_next`` is cleared by a
       start, an abort and the reset, and ``old_word`` is never 0. In an
       update it counts from 1 at group 0's read of word 0, and group 1,023
       leaves it at 257, above any ``old_word``. An init never moves it from
       0. So the signal itself never changes.
     - none
     - No change.
     - equivalent (argument); the equivalence checker on
       ``update_lanes``: undecided after 288 s, and after 1,688 s with
       registers without reset set after the reset
   * - M11
     - The fit's ``product_last`` lost its reset. As for M7, it can differ
       only after the first reset edge, and its only load, ``sums_last``, is
       reset at the second. A one-cycle reset six cycles before
       ``fit_valid`` would let the pulse through.
     - none
     - No change. The reset lengths are as for M7.
     - proved by the equivalence checker on ``lsq_fit`` for all cycles
       after the reset (50 s); with one-cycle resets allowed it gives a
       ``fit_valid`` pulse four cycles after one

Review of release 1.0
---------------------

Release 1.0 was reviewed against its sign-off and layout reports before
release 1.1. The findings concern the implementation and the hand-off, not
the RTL, which stays that of 8dc536b.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top's sign-off read ``u_channel0/dac_code[2]`` to
       ``dac0_code[2]`` at +64.8 ps, the top's own layout session at
       +5.3 ps and the flat check at +8.8 ps, which put the top's Liberty
       view in doubt for the DAC pins.
     - high
     - Sign-off's timer takes the clock of a reference-pin output budget at
       its late arrival for setup, with no reconvergence credit, about 60 ps
       kinder than the layout tool on the same inputs. The flat check now
       holds every path, the converter ports included, to the 5 ps release
       margin and is the figure given for the DAC and sweep outputs. The
       top's view was also 11 ps short on its port arcs, because it rested on
       the flow's extraction. The top's views now come from sign-off's.
     - record 013; ``make check-flat-timing`` (fails with a 10 ps margin on
       run 56); run 80
   * - R2
     - The partition's north column buffers saw 44.1 ps of clock transition
       at SS against 45 ps, at the end of 74 um of M5.
     - medium
     - A relay 60 um up the partition's spine, so no trunk run is longer
       than about 60 um. The top's trunk runs are at most 80 um. Every clock
       pin of both levels is held to 42 ps at SS, TT and FF.
     - ``make check-clock-transition`` (42 ps); record 015; run 80
   * - R3
     - The top grew from 21,704 synthesized cells to 47,179 placed logic
       cells, never broken down, and padding only the ends under the hold
       margin had failed there in run 54.
     - medium
     - Broken down by stage in record 014 (``scripts/top_cells.py``). The
       placer no longer buffers the strip, the clk chain is stitched a clock
       region at a time, and only the SS stages pad the missed ends. Run 54
       failed because the final threshold swaps and sign-off's extraction
       moved scan hops between clock regions under the margin, after the
       last FF session.
     - record 014; run 80
   * - R4
     - The README named a tag ``v1.0`` that the repository does not hold.
     - low
     - Releases are named by commit.
     - README

Risks of release 1.2
--------------------

Release 1.2 makes the retrace park in metal on release 1.1's partition
(record 016). These are the risks of such a change and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Spare reach: the change's gates lie between the channel registers
       and the player, about 35 um apart, and a spare group holds one gate
       of each function, so long wires and slow selects could break timing
       or the 70 ps slew limit. The first plan missed setup by 84 ps and
       reached 193 ps of slew.
     - high
     - The flop sits by the player, three spare buffers carry its value and
       its next state across, the idle select comes from cycle_count[14]
       rather than the load slot, and nets near their slew limit take one
       load at most. Setup and hold are those of release 1.1.
     - record 016; sign-off's slack and electrical checks, run 84 and the
       release runs
   * - C2
     - Scan: the spare flop has no scan input, so the new register would be
       untestable, and a chain through it must still shift.
     - medium
     - A spare AO22 with scan_en as its select (a spare AOI21 gives the
       inverted select) puts it on chain 3 in front of
       ``u_update_lanes.old_arrive``. The scan trace follows such a
       multiplexer, and chain 3 is 1,978 flops long.
     - ``make scan-channel`` and ``make scan-top`` (shift of every chain);
       ``tb/scan/spare_splice.py`` for the trace's refusals
   * - C3
     - Clock sink: the spare flop's clock was tied low, and a clock pin
       joined to the tree in metal adds a sink that the tree builder never
       balanced.
     - medium
     - Its clock pin joins the leaf ``clk_leaf_east2_3_out``, whose nearest
       register is 10.7 um away. The leaf gains 15 um of wire, on M2 and M3. Sign-off's
       frozen check names no clock sink, since it keeps the layers and the
       placement and not the tree, and its clock checks pass.
     - sign-off's clocks and slack checks; ``make check-clock-insertion``
       and ``make check-clock-transition``
   * - C4
     - The metal masks: the router re-routes a net whole when it is held
       below its old wire, and moves neighbours to make room, so a patch
       can spread over every metal layer.
     - medium
     - The new connections are routed with every old wire held as fixed
       wiring, on M2 and M3 alone, and spliced into the database; an old
       net gains its pins through a branch from its nearest reachable old
       pin. The patch changes M1 to M3, V1 and V2, no other net's wire
       moves, and sign-off's frozen check holds V3 and above and every
       cell unchanged. Two weak-driver nets keep double spacing to stay
       under the slew limit on those layers.
     - ``[frozen]`` in ``signoff/csu_channel.toml``;
       ``scripts/route_diff.py``; sign-off's electrical, routing and drc
       checks; record 016

Risks of release 1.3
--------------------

Release 1.3 swaps cells of both routed levels to twins of a higher
threshold (record 018). These are the risks of such a change and what
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Near-critical paths: a power recovery fills the slack, so many
       endpoints end near the margin, and a hold-padding path may become
       setup-critical.
     - high
     - Each level keeps 6 ps in the layout tool's timer, which reads
       within 0.1 ps of sign-off's worst path at both levels on sign-off's
       extraction; the top's port paths keep 10 ps. The endpoints within
       10 and 20 ps and the hold buffers that came under 20 ps are
       reported before and after.
     - ``reports/swap_before.txt``, ``swap_after.txt`` of each level;
       ``make lowleak-leakage``; sign-off's slack checks; record 018
   * - D2
     - The clock sinks' load: a register's or clock gate's flavour moves
       its clock pin's load and the tree's leaves, and with it insertion,
       skew and clock transition.
     - medium
     - No clock gate, register or clock-tree cell is swapped; sign-off's
       frozen check holds the clock tree, and the clock figures are
       release 1.2's.
     - sign-off's frozen (clock_tree) and clocks checks; ``make
       check-clock-insertion`` and ``make check-clock-transition`` on
       release 1.3 (``make checks-lowleak``)
   * - D3
     - Correlation of the three timers: the swap stage, sign-off and the
       flat check time paths differently, so a swap judged safe in one
       fails in another. The layout tool adds delay where a gate's inputs
       switch together, which sign-off does not, and flat timing sees the
       top's arrival times at the partitions' pins: partition copies 4
       and 5 read one path 14.6 ps slower than copies 0 to 3. The
       partition's views from the flow's own extraction gave a minimum
       period of 712.6 ps against 709 ps.
     - high
     - The partition's swap is repeated with the cells of flat paths under
       6 ps kept (62 cells), the partition's views take sign-off's
       extraction, and the correlation of worst paths and 20 worst
       endpoints is reported before and after at both levels.
     - ``make timer-correlation``; ``make check-flat-timing`` on release
       1.3; sign-off's slack (min_period) check at the top; record 018
   * - D4
     - LEF equality: a twin whose size, pins or obstructions differ would
       need new wiring or short to a neighbour.
     - medium
     - Every pair used is compared in the kit's three LEFs with the
       implant layers set aside; the swap stage refuses pairs not found
       equal. Every metal and via layer of both GDS files equals release
       1.2's.
     - ``scripts/vt_twins.py`` (``make twins-fault`` shows it refuse a
       moved pin); ``scripts/gds_layers.py`` (``make gds-layers-fault``);
       sign-off's frozen check of every metal and via layer, drc and lvs
   * - D5
     - Release 1.2's views kept apart: a release 1.3 build that writes
       into release 1.2's folders would change release 1.2's sign-off.
     - low
     - Release 1.3 builds under ``build/csu_channel_lowleak`` and
       ``build/shendi_csu_lowleak`` with configurations of its own;
       ``make signoff`` signs off release 1.2 first on its own views.
     - ``make signoff`` (four configurations, run 98); ``flow/lowleak.mk``
