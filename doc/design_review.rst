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
       acknowledges; the core reset starts 64 cycles later, after the block
       is in force.
     - ``shendi_csu_tb`` ack_reset and reset_steps; regmap (back-to-back
       transfers, acknowledges at least six reg_clk cycles apart)

Mutation runs
-------------

The mutant runs of the sign-off command plant one fault at a time in the
RTL. At the top they left faults that the top bench did not catch, and each
of those that can show at a port now has a test there. The RTL was right in
every case.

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
