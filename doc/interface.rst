Shendi-CSU interface
====================

This is what the SoC sees of Shendi-CSU at its ports and registers, and what
the top sees of a channel partition. The arithmetic behind the values is in the
design plan (doc/plan.rst). All core-clock ports are sampled and driven at the
rising edge of ``clk``, the register port at the rising edge of ``reg_clk``.

Top ports
---------

=====================  ===  =======  ==========================================
port                   dir  edge     function
=====================  ===  =======  ==========================================
clk                    in   SW       core clock, 1.41 GHz
rst_n                  in   S, W     core reset, active low, asynchronous
adcK_data[23:0]        in   S        channel K's samples, two 12-bit a cycle, [11:0] first
dacK_code[15:0]        out  N        channel K's DAC code, unsigned
dacK_load              out  N        one-cycle strobe, a new code on dacK_code
sweep_sync             out  E        one-cycle pulse at the start of each sweep
sweep_active           out  E        high during the 16,384 cycles of each sweep
reg_clk                in   W        register port clock, 100 MHz, asynchronous to clk
reg_rst_n              in   W        register port reset, active low, asynchronous
reg_req                in   W        request, four-phase
reg_write              in   W        1 for a write
reg_addr[15:0]         in   W        word address
reg_wdata[31:0]        in   W        write data
reg_ack                out  W        acknowledge, four-phase
reg_rdata[31:0]        out  W        read data, valid while reg_ack is high after a read
scan_en                in   W        scan shift enable
test_mode              in   W        test mode: reset synchronizer bypassed
scan_in[25:0]          in   W        chains 0 to 23: channel K chain J is 4K+J; 24 the top's clk chain, 25 its reg_clk chain
scan_out[25:0]         out  W        chain outputs
=====================  ===  =======  ==========================================

K runs from 0 (west) to 5 (east). Port timing at the slow corner, against the
clock's mean arrival at the registers: ADC inputs 320 ps input delay, DAC
outputs 355 ps and sweep outputs 390 ps output delay, register port 4.0 ns in
and out of ``reg_clk``. The constraints notes (doc/constraints.rst) give the
clock latency that the SoC's converter and range-processing clocks must
match.

Sample and sweep timing
~~~~~~~~~~~~~~~~~~~~~~~

``sweep_sync`` and ``sweep_active`` rise in the same cycle. The sample pair at
``adcK_data`` in the cycle before ``sweep_sync`` is high is the first of slot
0 of that sweep, and slot n takes the eight pairs from there on that start 8n
cycles later. ``dacK_load`` for code n of a sweep is high 8n + 4 cycles after
``sweep_sync`` rises.

*Changed in release 1.2.* With the channel's CONTROL.retrace_park set and a
complete buffer active, the strobes go on past code 2,047. For every retrace
slot n from 2,048, ``dacK_code`` shows IDLE_CODE and ``dacK_load`` is high
8n + 4 cycles after ``sweep_sync`` rises, as for the codes of the sweep. So
the laser current moves to the park code when the retrace starts and settles
there before the next sweep's first code. With sweeps back to back this is
slots 2,048 to 2,188, and the last strobe comes 4 cycles before the next
``sweep_sync``. After the last sweep the strobes go on up to slot 4,095
(32,764 cycles after ``sweep_sync``), where the channel's sweep count stops,
and the code then holds. With the bit clear, or with no complete buffer
active, the port is as in release 1.1 and nothing is loaded in the retrace.

Register port
~~~~~~~~~~~~~

A transfer is four-phase. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack``. The
block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a
read. The master then lowers ``reg_req``, the block lowers ``reg_ack``, and the
master may start the next transfer once ``reg_ack`` is low. ``reg_rdata`` holds
its last value between reads. Each access takes a few ``reg_clk`` cycles for
the two crossings, plus any wait for an SRAM port.

``reg_addr[15:13]`` selects the block: 0 is the top's registers, 1 to 6 are
channels 0 to 5 (their ``cfg_addr`` is ``reg_addr[12:0]``), and 7 is unmapped.
An unmapped or unlisted address reads 0 and ignores writes, and is
acknowledged like any other.

Top registers (block 0)
~~~~~~~~~~~~~~~~~~~~~~~

=======  ==================  ====  ===========  ================================
address  name                dir   reset        bits
=======  ==================  ====  ===========  ================================
0x0000   ID                  RO    0x43535501   constant
0x0001   SWEEP_CONTROL       RW    0            [0] enable
0x0002   LASER_ENABLE        RW    0x3F         [5:0] channels that join the solver
0x0003   SOLVER_GAIN_OFFSET  RW    0            [15:0] signed
0x0004   SOLVER_GAIN_RATE    RW    0            [15:0] signed
0x0005   SWEEP_STATUS        RO    0            [0] running (a sweep or its retrace is in
                                                progress), [1] in retrace, [31:16] sweeps
                                                started
=======  ==================  ====  ===========  ================================

Setting SWEEP_CONTROL.enable starts the first sweep 2 to 4 cycles after the
write completes in the core. Sweeps then follow back to back. Clearing it lets
the current sweep and its retrace finish, and no sweep starts after that. If
it is set again before that retrace ends, the sweeps go on back to back.
LASER_ENABLE and the gains are read by the solver when the fits arrive, so a
write takes effect at the next sweep's solve.

Channel partition ports
-----------------------

All on the south edge except the DAC pins on the north edge. Every input is
registered at the boundary and every output comes from a register.

===================  ===  ====================================================
port                 dir  function
===================  ===  ====================================================
clk                  in   core clock, middle of the south edge
rst_n                in   synchronous reset, active low, from the top
scan_en              in   scan shift enable
scan_in[3:0]         in   scan chain inputs
scan_out[3:0]        out  scan chain outputs
adc_data[23:0]       in   two samples a cycle, [11:0] first
sweep_start          in   one-cycle pulse, cycle 0 of a sweep
fit_valid            out  one-cycle pulse with a new fit
fit_rate[23:0]       out  frequency slope error, LSB 2^-24 record LSB per point squared
fit_offset[23:0]     out  frequency error at mid-sweep, LSB 2^-16 record LSB per point
delta_valid          in   one-cycle pulse with new deltas
delta_rate[15:0]     in   rate delta, DAC codes at the sweep's ends
delta_offset[15:0]   in   offset delta, DAC codes
cfg_req              in   one-cycle request pulse
cfg_write            in   1 for a write
cfg_addr[12:0]       in   word address
cfg_wdata[31:0]      in   write data
cfg_ack              out  one-cycle acknowledge pulse
cfg_rdata[31:0]      out  read data in the cycle of cfg_ack, zero otherwise
dac_code[15:0]       out  DAC code
dac_load             out  one-cycle strobe, sweep cycle 8n + 4 for code n
===================  ===  ====================================================

The configuration bus carries one access at a time. The top raises
``cfg_req`` for one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``,
and holds those until the cycle after ``cfg_ack``. The channel answers with
``cfg_ack`` one or more cycles after the request, later when an SRAM window
must wait for its port. ``cfg_rdata`` is zero outside the acknowledge cycle,
so the top may OR the six buses together.

Channel registers
~~~~~~~~~~~~~~~~~

=======  ===============  ====  ======  ===========================================
address  name             dir   reset   bits
=======  ===============  ====  ======  ===========================================
0x000    CONTROL          RW    0       [0] loop_enable, [1] record_hold, [2] retrace_park
0x001    COMMAND          WO    \-      [0] init, [1] commit, [2] clear the refused flags
0x002    STATUS           RO    0       see below
0x003    NCO_FREQ         RW    0       [31:0] unsigned
0x004    START_FREQ       RW    0       [31:0] unsigned
0x005    CHIRP_RATE       RW    0       [31:0] signed
0x006    ERR_SHIFT        RW    0       [3:0]
0x007    LOOP_GAIN        RW    0       [15:0] signed
0x008    SMOOTH_A1        RW    0       [15:0] signed
0x009    SMOOTH_A2        RW    0       [15:0] signed
0x00A    SMOOTH_A3        RW    0       [15:0] signed
0x00B    RAMP_START       RW    0       [15:0] unsigned
0x00C    RAMP_STEP        RW    0       [15:0] signed
0x00D    IDLE_CODE        RW    0       [15:0] unsigned
0x00E    FIT_OFFSET       RO    0       last fit_offset, sign-extended
0x00F    FIT_RATE         RO    0       last fit_rate, sign-extended
0x010    DELTA_OFFSET     RO    0       last delta_offset, sign-extended
0x011    DELTA_RATE       RO    0       last delta_rate, sign-extended
0x012    UPDATE_CYCLES    RO    0       [15:0] last update's length, see the plan;
                                        an abandoned update leaves it unchanged
0x013    DELTA_LATENCY    RO    0       [7:0] cycles from the last valid point into the fit to delta_valid registered
0x800    RECORD window    RO    \-      0x800 + i, i = 0 .. 1023: {e[2i+1], e[2i]} of the last complete half
0x1000   WAVE_A window    RW    \-      0x1000 + j, j = 0 .. 1023: {code 2j+1, code 2j} of buffer A
0x1400   WAVE_B window    RW    \-      0x1400 + j: the same for buffer B
=======  ===============  ====  ======  ===========================================

STATUS bits: [0] active buffer (0 A, 1 B), [1] A complete, [2] A pending, [3] B
complete, [4] B pending, [5] update running, [6] init running (from the
command, also while it waits for an update to end), [7] last complete record
half, [8] commit refused, [9] wave write refused, [31:16]
record sequence number (counts each new last complete half, wrapping).

RW registers read back what was written, in their listed bits, with the other
bits 0. Reading COMMAND gives 0. DELTA_LATENCY is 255 if it overflows, and
UPDATE_CYCLES 65,535.

*Changed in release 1.2.* CONTROL bit 2, retrace_park, is new. It resets to
0 and reads back in bit 2, and bits 0 and 1 keep their meaning. When it is
set and a complete buffer is active, the player loads IDLE_CODE with a
strobe in every retrace slot (see Sample and sweep timing). In release 1.1
the bit read 0 and did nothing.

A wave window write is staged in pairs, since an SRAM word holds four codes
and is always written whole. A write to an even address j loads the
channel's staging register. A write to the odd address j + 1 then writes the
whole SRAM word, the staged value as codes 2j and 2j+1 and the write data as
codes 2j+2 and 2j+3. Software writes each even address before its odd one.
An even write is refused wherever the odd one would be (see Conflicts), and
a refused write sets the refused flag and leaves the staging register and
the SRAM as they are. An accepted write into a buffer, even or odd, clears
its complete and pending flags. COMMIT then sets both for the inactive
buffer, so that it plays from the next sweep.

Reads of the record and wave windows return the SRAM word's half that holds
the two points or codes.

Conflicts
~~~~~~~~~

Where requests meet on one address or resource, the outcome is:

=====================================================  ========================================
requests                                               outcome
=====================================================  ========================================
register port and the player, lanes or record writer   the register access waits for a free
on one SRAM                                            cycle; it is never lost, and it sees the
                                                       word as it is after the cycle it is granted
register read of the record during a sweep             the last complete half is read, which no
                                                       sweep writes; it changes over when point
                                                       2,047 is written; software compares the
                                                       sequence number before and after, or sets
                                                       record_hold
wave write to the active buffer                        ignored; STATUS.wave write refused is set
wave write to the inactive buffer while an init or     ignored; STATUS.wave write refused is set
update is running
COMMIT while an init or update is running              ignored; STATUS.commit refused is set
COMMIT with nothing written                            sets the flags anyway; the buffer plays as
                                                       it is
init while an update is running                        init starts when the update ends, and its
                                                       ramp replaces the update's waveform
init while an init is running                          ignored
delta_valid while an init is running, or with the      no update in that retrace
inactive buffer pending, the active buffer not
complete, or loop_enable clear
sweep_start with an update still running               the update is abandoned, since the player
                                                       needs the active buffer; a target that it
                                                       has begun to write stays incomplete, and
                                                       one that it has not yet written keeps its
                                                       flags; the buffers do not swap
sweep_start with an init still running                 the init goes on; the buffers do not swap,
                                                       and the ramp swaps in at the next
                                                       sweep_start after it completes
CONTROL, gains, coefficients or RAMP_* written         front-end registers act from the next
during a sweep or an update                            sweep_start; LOOP_GAIN, SMOOTH_* and the
                                                       deltas at the next update start; RAMP_* at
                                                       the next init; record_hold at once;
                                                       IDLE_CODE at once, and with no complete
                                                       buffer active dac_code shows it in the
                                                       cycle after cfg_ack; loop_enable is
                                                       sampled at delta_valid
retrace_park set or cleared in a retrace, or           acts from the next retrace slot whose
IDLE_CODE written in a parked retrace                  strobe is at least one cycle after
                                                       cfg_ack; until then the port holds the
                                                       code last loaded (release 1.2)
sweep_start in a parked retrace                        the park ends; retrace slot n still
                                                       strobes if sweep_start comes in sweep
                                                       cycle 8n + 3 or later, so the last strobe
                                                       can fall in the cycle after sweep_start
                                                       (release 1.2)
record_hold set or cleared in mid-sweep                acts at the sweep's last point
two COMMAND bits in one write                          init first, then commit (which is refused,
                                                       since init is running); bit 2 acts first,
                                                       so a refusal by the same write stays set
=====================================================  ========================================

A write or command acts in the cycle of its ``cfg_ack``. The channel takes
``sweep_start`` and ``delta_valid`` one cycle after its port, so a write or
command acknowledged by then comes before them. For example, a CONTROL write
that sets loop_enable and is acknowledged in the cycle after ``delta_valid``
still starts that retrace's update, and a COMMIT acknowledged in the cycle after
``sweep_start`` swaps the buffers at it. The channel executes no access in
the cycle after ``sweep_start``, so a COMMIT requested in the cycle before
``sweep_start`` is acknowledged three cycles after it and swaps at the next
one.

Resets
------

Two resets, each for its own clock domain. Each holds at least its minimum
length. The reset values are those in the register tables. No port accepts a
transfer while the logic behind it is in reset.

``rst_n`` (core):
 It is synchronized into ``clk`` by two plain flops and delayed on its fall,
 and three distribution flops then carry the core reset to every channel, the
 timer and the solver. They enter reset 67 cycles after ``rst_n`` falls and
 leave it 5 cycles after it rises, all in the same cycle. In the core reset
 the timer stops (SWEEP_CONTROL clears), the channels' registers and flags
 take their reset values, the DAC ports show IDLE_CODE (0) with no load, the
 SRAM contents stay as they are but no buffer is complete, and the sweep
 outputs are low. At the ports, with ``rst_n`` falling between two ``clk``
 edges, ``sweep_active`` is low after the 68th edge and the DAC codes are 0
 after the 69th. Until then the DAC ports go on loading codes, so a
 ``dacK_load`` strobe can still follow the 68th edge. The minimum length is
 100 ``clk`` cycles (71 ns), which gives the channels 38 cycles of reset.

 In the register port, ``rst_n`` also passes two plain ``reg_clk`` flops, and
 while that copy is low no new ``reg_ack`` rises (an acknowledge that is
 already high stays high until the master lowers ``reg_req``, so ``reg_ack``
 changes only at a ``reg_clk`` edge). The block is in force within three
 ``reg_clk`` cycles (30 ns), before the channels enter reset (67 ``clk``
 cycles, about 47 ns). A request that is waiting or in flight is executed
 again once the core is out of reset, and then acknowledged, so a write can
 happen twice. The read data held for the port is not cleared by ``rst_n``.

``reg_rst_n`` (register port):
 It asserts at once and releases after two ``reg_clk`` edges. It returns the
 register port to idle: ``reg_ack`` is low and ``reg_req`` is ignored while it
 lasts. It also clears the read data on ``reg_rdata`` to 0, which ``rst_n``
 does not. The core side sees the request drop, finishes an access in flight (its
 write takes effect) and drops its completion. After the reset the port starts
 a new transfer only once the completion of the old one is seen low. The core
 is not affected. The minimum length is 3 ``reg_clk`` cycles.

A partition's ``rst_n`` is synchronous and must be low for at least 8 cycles.
From the third cycle that it is low, ``cfg_ack`` and ``fit_valid`` stay low,
samples are ignored and ``dac_load`` is low. The output registers reset on the
partition's registered copy of ``rst_n``, so all three can still be high in
the first two cycles. For example, a write requested in cycle t with
``rst_n`` low from t+2 or t+3 is acknowledged in cycle t+3.

An access in the first cycle after a reset ends is served normally.
