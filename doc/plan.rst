Shendi-CSU design plan
======================

Shendi-CSU keeps the six lasers of the lidar on one common chirp. Each laser
has a channel, which measures the laser's phase error against the ideal chirp
over one sweep and rewrites the laser's current waveform for the next sweep
during the retrace. The channel is one partition, ``csu_channel``, hardened
once and placed six times in a row. The top, ``shendi_csu``, holds the sweep
timer, the register port and the cross-channel solver in a strip along the
south edge. The kit is ASAP7, and everything runs on the core clock ``clk`` at
1.41 GHz (709 ps) except the register port, which has its own 100 MHz clock
``reg_clk``.

This document is the specification. Ports, registers, resets and the order of
conflicting requests are in the interface specification (doc/interface.rst).
Every number that a test needs is given here once.

Sweep timing
------------

A sweep has 2,048 point slots of 8 cycles (16,384 cycles, 11.62 us). A retrace
of 1,128 cycles (0.80 us) follows, so the sweep period is 17,512 cycles. The
sweep timer starts every channel in the same cycle with ``sweep_start``.

Inside a channel we count the cycles of a sweep from 0, where cycle 0 is the
cycle in which ``sweep_start`` is high at the partition port. The count goes on
through the retrace until the next ``sweep_start``. The sample pair at the
``adc_data`` port in cycle k belongs to slot floor(k/8). Slots 0 to 2,047 are
the sweep, and the retrace slots go on from 2,048.

Point n of the record is the phase of the samples of slot n. The front end
reaches across slots (the compensation filter looks seven slots back and
seven ahead). At ``sweep_start`` it starts every state from zero, as if the
samples before the sweep were zero (see Channel data path), so the first
points take in those zeros and only the last points take in retrace samples.
The first and the last E points are recorded, but the fit leaves them out and
the smoother uses the slope of the nearest point whose taps are all valid.

Edge guard E
~~~~~~~~~~~~

Point n needs the CIC output of slot n+7, which is complete at the end of slot
n+7, in cycle 8(n+8). The front end is allowed 39 more cycles from there to
the fit's input (input register, mixer, integrators, combs, the time-shared
filter, the CORDIC and the unwrap). So point n enters the fit by cycle
8(n+8) + 39. The RTL takes all of the 39 cycles: every point n enters the fit
in cycle 8(n+8) + 39 exactly. The last valid point 2047 − E must enter before
the sweep ends, at cycle 16,383::

    8 (2047 - E + 8) + 39 <= 16383   gives   E >= 11.6,   so E = 12

The valid points are n = 12 to 2,035 (2,024 points).

Retrace budget
~~~~~~~~~~~~~~

The retrace holds the cross-channel exchange and the whole update. With L
lanes the update takes ceil(2048/L) issue cycles, and its pipeline and the
buffers take at most 24 more. The RTL takes 17 more for every L from 2 to 8,
counted from the cycle in which the update starts (the cycle after
``delta_valid`` at the port) to the cycle after its last write.

======  =========  ==========  ========  =======  =============
LANES   exchange   lane issue  pipeline  total    of 1,128
======  =========  ==========  ========  =======  =============
2       20         1,024       24        1,068    60 cycles left
6       20         342         24        386      742 cycles left
8       20         256         24        300      828 cycles left
======  =========  ==========  ========  =======  =============

The bench figure ``update_cycles`` counts from the end of the last slot (cycle
16,384) to the cycle after the last word of the new waveform is written, and
must be at most 1,128 in every run (``bench_max_update_cycles``). The channel
measures it in hardware (register UPDATE_CYCLES), since the write is not
visible at a port.

Cross-channel budget
~~~~~~~~~~~~~~~~~~~~

The cross-channel latency counts from the cycle in which the last valid point
(2,035) enters the fit to the cycle in which the deltas are registered in all
six channels. It must be at most 20 cycles.

======================================  ======
step                                    cycles
======================================  ======
fit closes and scales its sums          7
channel to the solver (two registers)   2
solver                                  7
solver to the channels (two registers)  2
delta input register in the channel     1
total                                   19
======================================  ======

The far channel's fit crosses about 2.5 partition widths to the solver in the
middle of the strip, so each hop has two registers, one at the partition's
boundary and one beside the solver. Each channel measures the latency that it
sees (register DELTA_LATENCY), and the top bench takes the worst of the six as
``xchan_latency_cycles``.

Channel data path
-----------------

Numbers are two's complement unless they are called unsigned. ``>>>`` is an
arithmetic shift right (the result rounds toward minus infinity),
``sat16(x)`` limits x to -32,768 .. 32,767 and ``clamp16u`` to 0 ..
65,535. All sums are exact unless a width is given, in
which case they wrap at that width.

The front end runs in every cycle. At ``sweep_start`` the NCO phase, the CIC,
the compensation filter's delay line and the unwrap start again from zero, so
that each sweep's record depends only on that sweep's samples and the retrace
samples that follow it. The configuration registers that the front end uses
(NCO_FREQ, START_FREQ, CHIRP_RATE and ERR_SHIFT) are copied at ``sweep_start``
and hold for the whole sweep.

Input register and mixer
~~~~~~~~~~~~~~~~~~~~~~~~

``adc_data`` carries two 12-bit samples a cycle, x0 = ``adc_data[11:0]``
first in time and x1 = ``adc_data[23:12]``.

The NCO phase is a 32-bit unsigned accumulator. The sample pair of sweep
cycle k is mixed with the phases::

    theta0 = 2 F k        (mod 2^32)
    theta1 = 2 F k + F    (mod 2^32)

where F is the copied NCO_FREQ. The sine table is indexed by the top ten bits
p = theta[31:22]. A quarter-wave table of 256 entries holds::

    QT[i] = round(32767 sin(2 pi (i + 0.5) / 1024)),   i = 0 .. 255

With the quadrant c = p[9:8] and the index i = p[7:0], the sine is QT[i] for
c = 0, QT[255 - i] for c = 1, -QT[i] for c = 2 and -QT[255 - i] for c = 3.
The cosine is the sine at p + 256 (mod 1024). For each sample x (12 bits) with
its cosine C and sine S::

    I = (x * C) >>> 13
    Q = (x * (-S)) >>> 13

Both fit 14 bits. With the NCO on the beat frequency, the baseband phase
atan2(Q, I) is the beat phase less the NCO phase.

CIC decimator
~~~~~~~~~~~~~

I and Q each pass a CIC filter of order 4 with decimation 16, in 30-bit
arithmetic that wraps. The integrators take two samples a cycle. Each of the
four stages turns its input pair (a0, a1) into::

    b0 = s + a0
    b1 = s + a0 + a1
    s  <- b1

The first stage takes the mixer's output sign-extended to 30 bits. At the
first sample pair of a sweep every state s starts from zero, as if all earlier
samples were zero. The output of slot n, v[n], is b1 of the fourth stage for
the last pair of the slot (cycle 8n + 7). Four combs with a differential
delay of one run at the slot rate, each with c[n] = a[n] - a[n-1] and
a[-1] = 0 at the start of a sweep. The CIC output is the top 16 bits of the
fourth comb::

    w[n] = comb4[n] >>> 14

The gain is 16^4 = 2^16, so a full-scale 14-bit input gives at most 2^29 in
the combs and 32,764 at the output.

Compensation filter
~~~~~~~~~~~~~~~~~~~

A symmetric 15-tap FIR corrects the CIC's droop, separately for I and Q. Its
coefficients are fixed. They are a weighted least-squares fit of
1/\|H_cic(f)\| up to 0.2 of the slot rate, scaled by 2^15 (the DC gain is
32,762/32,768):

====  =======  ====  =======
k     h[k]     k     h[k]
====  =======  ====  =======
0     341      8     10386
1     -979     9     -5028
2     194      10    -2562
3     2576     11    2576
4     -2562    12    194
5     -5028    13    -979
6     10386    14    341
7     22906
====  =======  ====  =======

The output for point n is centred on w[n]::

    y[n] = sat16( (sum over k = 0..14 of h[k] w[n + 7 - k]) >>> 15 )

with w[m] = 0 for m < 0. The sum of \|h\| is 2.05 times 2^15, so the output
saturates on inputs near full scale. The filter is time-shared over the eight
cycles of a slot: it adds the symmetric pairs first and makes one multiply a
cycle for I and one for Q.

CORDIC phase
~~~~~~~~~~~~

A vectoring CORDIC turns (I, Q) = (yI[n], yQ[n]) into a phase z, a 16-bit
unsigned fraction of a turn (65,536 is one turn). X and Y are 18 bits.

1. If I < 0, then X = -I, Y = -Q, z = 32,768. Otherwise X = I, Y = Q, z = 0.
2. For i = 0 to 15: if Y >= 0, then X <- X + (Y >>> i), Y <- Y - (X >>> i),
   z <- z + A[i]; otherwise X <- X - (Y >>> i), Y <- Y + (X >>> i),
   z <- z - A[i]. Both updates use the old X and Y, and z wraps at 16 bits.

The table is A[i] = round(65536 atan(2^-i) / (2 pi)):

==  ====  ==  ===  ==  ==  ==  ==
i   A     i   A    i   A   i   A
==  ====  ==  ===  ==  ==  ==  ==
0   8192  4   651  8   41  12  3
1   4836  5   326  9   20  13  1
2   2555  6   163  10  10  14  1
3   1297  7   81   11  5   15  0
==  ====  ==  ===  ==  ==  ==  ==

The phase is phi[n] = z. Two iterations run in each cycle of a slot.

Unwrap and ideal phase
~~~~~~~~~~~~~~~~~~~~~~

The unwrap extends the phase to 32 bits (LSB 2^-16 turn) and wraps at 32
bits::

    u[0] = phi[0]
    u[n] = u[n-1] + sext16(phi[n] - phi[n-1])

The ideal chirp phase Phi is a 48-bit accumulator with LSB 2^-32 turn, driven
by a frequency f with LSB 2^-32 turn per point::

    Phi[0] = 0,   f[0] = START_FREQ (unsigned, zero-extended)
    Phi[n+1] = Phi[n] + f[n]
    f[n+1]   = f[n] + sext(CHIRP_RATE)          (both wrap at 48 bits)

The raw error is r[n] = u[n] - Phi[n][47:16], wrapping at 32 bits. The
interferometer's phase is arbitrary, and the first points can hold whole
turns from the start-up, so the error is taken relative to a reference point
before it is scaled. Points 0 to E-1 are relative to point 0, and every later
point is relative to the first valid point E::

    e[n] = sat16( (r[n] - r[0]) >>> ERR_SHIFT )    for n < 12
    e[n] = sat16( (r[n] - r[12]) >>> ERR_SHIFT )   for n >= 12

The differences are 32-bit. ERR_SHIFT (0 to 15) is the record scale: the LSB
of e is 2^(ERR_SHIFT-16) turn. Software chooses it to cover the largest error
that the starting waveform leaves; with ERR_SHIFT = 4 the record spans
+-8 turns.

Record
~~~~~~

Four SRAMs (u_record_ram0 to 3) hold the phase-error record. An address is
{half, word}: the half is address bit 7 and the word (0 to 127) bits 6:0.
Point n lies in RAM (n >> 2) & 3, at word n >> 4, in bits
16 (n & 3) + 15 .. 16 (n & 3). So one 256-bit read across the four RAMs gives
16 consecutive points, and each RAM is written once per four points.

Each sweep writes one half, the write half, which is always the other one
than the last complete half. When the sweep's last point (2,047) is written,
the write half becomes the last complete half and the record sequence number
counts up, unless the hold bit (CONTROL.record_hold) is set. While it is set
the last complete half stays, and every sweep writes the other half. The
register port reads the last complete half. The lanes read the half that this
sweep wrote, whatever the hold bit says.

Least-squares fit
~~~~~~~~~~~~~~~~~

Over the valid points n = 12 .. 2,035 the fit accumulates::

    S1 = sum of m[n] e[n],   m[n] = 2n - 2047                 (-2,023 .. 2,023)
    S2 = sum of q[n] e[n],   q[n] = m[n]^2 - 1,365,525        (-1,365,524 .. 2,727,004)

1,365,525 is the mean of m^2 over the valid points, so m and q are orthogonal
to each other and to a constant there. For e = a0 + a1 m + a2 q, a1 =
S1 / sum(m^2) and a2 = S2 / sum(q^2), with sum(m^2) = 2,763,822,600 and
sum(q^2) = 3,019,252,873,633,920. The frequency error at mid-sweep is
de/dn = 2 a1 and the frequency slope error is d2e/dn2 = 8 a2. The outputs are
scaled so that fit_offset has an LSB of 2^-16 record LSB per point and
fit_rate an LSB of 2^-24 record LSB per point squared::

    fit_offset = (S1 * 3258964 + 2^35) >>> 36
    fit_rate   = (S2 * 3128169 + 2^45) >>> 46

3,258,964 = round(2^53 / sum(m^2)) and 3,128,169 = round(2^73 / sum(q^2)).
S1 needs 40 bits and S2 51. Since every record word lies in -32,768 ..
32,767, whatever the register settings, \|S1\| is at most 67,117,277,040 and
\|S2\| at most 69,715,851,985,920, so \|fit_offset\| is at most 3,182,981 and
\|fit_rate\| at most 3,099,145. Both fit 24 bits with room to spare and are
never limited. The testbenches' model checks every fit against 3,182,981. The fit closes within 7 cycles of the last valid
point and pulses ``fit_valid`` for one cycle with both values. It then holds
them until the next sweep's fit. Reset clears both. In the RTL,
``fit_valid`` is high at the partition port exactly 7 cycles after point
2,035 enters the fit, in sweep cycle 16,390.

Cross-channel solver
~~~~~~~~~~~~~~~~~~~~

The solver in the top takes the six fits when ``fit_valid`` is high from all
six channels (they close in the same cycle). With the mask LASER_ENABLE, c is
the number of enabled channels and R[c] = round(65536/c), which is 65,536,
32,768, 21,845, 16,384, 13,107 and 10,923 for c = 1 to 6. For each of the
offset and the rate::

    mean     = (sum over enabled k of fit_k * R[c] + 2^15) >>> 16
    delta_k  = (GAIN * (mean - fit_k)) >>> 24   for an enabled channel k
    delta_k  = 0                                for a disabled channel, or c = 0

GAIN is SOLVER_GAIN_OFFSET for the offset and SOLVER_GAIN_RATE for the rate,
16-bit signed. The mean takes in fit_k itself, so mean - fit_k is at most
5/6 of the fits' span of 6,365,962, plus 583 for the rounding of R[c] and
1 for the mean's own. With \|GAIN\| at most 32,768, \|delta_k\| is then at most
10,363 for every setting, and the 16 bits of a delta are never limited.
The testbenches' model checks every delta against 10,363. The solver then sends ``delta_valid`` with both deltas to all
six channels. delta_offset is in DAC codes, and delta_rate in DAC codes at the
ends of the sweep (see the lanes).

Update lanes
~~~~~~~~~~~~

The update rewrites the inactive waveform buffer from the active one. With L
= LANES lanes, cycle j of the update handles the points n = jL .. jL + L - 1
(points past 2,047 are dropped). For each point::

    c     = clamp(n, 15, 2032)
    s[n]  = A1 (e[c+1] - e[c-1]) + A2 (e[c+2] - e[c-2]) + A3 (e[c+3] - e[c-3])
    d[n]  = sat16( s[n] >>> 8 )
    corr  = (LOOP_GAIN * d[n]) >>> 12
    ramp  = (delta_rate * m[n]) >>> 11
    new[n] = clamp16u( old[n] - corr + ramp + delta_offset )

A1, A2, A3 (SMOOTH_A1 to 3) and LOOP_GAIN are 16-bit signed, and old[n] is the
unsigned code of the active buffer. The 7-tap antisymmetric filter smooths the
phase error and takes its slope in one step. With A = 146, 293, 439 (k/28 times
2^12) it is the least-squares slope over seven points, and d[n] is that slope
in units of 1/16 record LSB per point. The centre c is clamped, so that a
point whose seven taps are not all valid (n < 15 or n > 2,032) uses the slope
of the nearest point whose taps are; its e values come from valid points only.
That keeps the ends of the waveform in the loop, since a held phase would give
them no slope at all.

An update starts when ``delta_valid`` arrives, only if LOOP_ENABLE is set, the
active buffer is complete, the inactive buffer is not pending and no init is
running. Otherwise that retrace has no update, so a waveform that init or a
commit made pending is never overwritten before it plays. LOOP_GAIN, the
smoothing coefficients and the deltas are copied at the start of an update.
An update that is still running at the next ``sweep_start`` is abandoned,
because the player then needs the active buffer. A target that it has begun
to write stays incomplete, and one that it has not yet written keeps its
flags, since the complete flag is cleared by the update's first word (see
Waveform buffers and player). This happens only when ``delta_valid`` comes
late.

The init command makes the lanes write a ramp into the inactive buffer, L
codes a cycle::

    new[n] = clamp16u( RAMP_START + ((RAMP_STEP * n) >>> 8) )

with RAMP_START unsigned and RAMP_STEP signed, both 16 bits.

Waveform buffers and player
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four SRAMs (u_wave_ram0 to 3) hold two buffers of 2,048 codes: buffer A in
RAMs 0 and 1, buffer B in RAMs 2 and 3. Code n of a buffer lies at address
n >> 3, in the buffer's first RAM for (n >> 2) & 1 = 0 and its second for 1, in
bits 16 (n & 3) + 15 .. 16 (n & 3). So a 128-bit word holds 8 codes.

Each buffer has a complete flag and a pending flag, and reset clears all four.
An update or an init clears the target's complete flag with its first word and
sets complete and pending with its last. A COMMIT command sets both for the
inactive buffer. At ``sweep_start`` the buffers swap if the inactive one is
complete and pending, and its pending flag then clears.

The player reads the active buffer ahead and presents code n of slot n on
``dac_code`` with ``dac_load`` high for one cycle, in sweep cycle 8n + 4. The
code holds until the next load. Until a complete buffer is active,
``dac_code`` is IDLE_CODE and ``dac_load`` stays low. In the retrace no code is
loaded, unless the retrace parks.

Retrace park. Release 1.2 adds CONTROL bit 2, retrace_park (reset 0). With
it set and a complete buffer active, every retrace slot n from 2,048 loads
IDLE_CODE with a strobe in sweep cycle 8n + 4, as a sweep slot loads its
code, so the laser current moves to the park code as the retrace starts. The
park ends at the next ``sweep_start``, or with slot 4,095, the last that
the sweep cycle count reaches when no sweep follows. The player
decides each strobe in the cycle before it, on CONTROL and IDLE_CODE as they
stand then, so slot n still strobes if ``sweep_start`` comes in sweep cycle
8n + 3 or later. With the sweep timer's period the park covers slots 2,048
to 2,188. With the bit clear, or with no complete buffer active, the player
is as in release 1.1. The change is one CONTROL flop with its read-back bit
and one term each in the player's code select and strobe, and release 1.2
makes it in metal on release 1.1's partition (Spare cells).

SRAM access
~~~~~~~~~~~

The SRAM model of the kit ORs a write into the old word, and its output is
unknown after any cycle without chip enable. The project's own model of
``fakeram_256x64`` (tb/models/fakeram_256x64.v) replaces the word on a write
and gives an unknown output after an idle cycle, and both levels name it. The
RTL writes only whole words and registers every read exactly in the cycle
after it was issued. Each SRAM's clock is gated to its access cycles.

Each SRAM has one port, so one access a cycle. The player comes first, then
the lanes, then the record writer, then the register port. The record writer
buffers one word and always finds a free cycle, since it writes one word every
32 cycles and the lanes read the record at most every other cycle. The lanes
never need the tail points that are written after the sweep ends: the last
point they read is 2,035, which lies in RAM 0 of word 127.

Sizing
~~~~~~

The lanes are the only part that scales with LANES (2 to 8). A hardened block
takes no parameter override, so LANES is set by its default.

The architecture estimated 50,000 cells a partition at six lanes and 22,000
at the top, 322,000 placed cells in all. The first synthesis gave 56,081
cells a partition at six lanes, because the front end alone takes about
18,400 (four sine tables and their multipliers, two decimators and the
filter's delay lines), and a lane costs about 4,400. Trial placements (runs 2
and 3 in runs/) gave 57,610 placed cells a partition at two lanes and 63,707
at three, so with the top's 39,300 the design comes to 385,000 and 421,000.
LANES is therefore 2, the nearest count, and the design is 20% over the
estimate. At two lanes the update ends 1,049 to 1,060 cycles into the
retrace's 1,128 in the partition's bench, depending on when the deltas arrive,
and 1,059 cycles into it in the top's.

Top
---

The top's strip holds the sweep timer, the register port and its core-clock
fabric, the solver in the middle, a capture register for each channel's ADC
input under its partition, and the reset synchronizers at the southwest
corner.

The register port is a four-phase request and acknowledge on ``reg_clk``. The
request crosses to ``clk`` through a two-flop synchronizer, while the address,
data and direction are held stable, and the completion crosses back the same
way. ``reg_addr[15:13]`` selects the block (0 the top, 1 to 6 channel 0 to 5, 7
unmapped) and bits 12:0 go to the channel as ``cfg_addr``. The core-clock
fabric has one access in flight.

The sweep timer starts sweeps back to back while SWEEP_CONTROL.enable is set.
``sweep_start`` leaves it through registers of equal depth to every channel,
and ``sweep_sync`` and ``sweep_active`` go to the east edge. The ADC capture
register and the ``sweep_start`` register have the same depth, so the sample
pair at ``adcK_data`` one cycle before ``sweep_sync`` rises is the first of
slot 0.

Clocks, resets and test
-----------------------

``clk`` enters at the southwest corner. Its insertion delay to any register
of either level must be at most 646 ps at SS with the grade, and the skew
over all registers at most 120 ps. We aim at 636 ps on sign-off parasitics.
Both trees are laid out by script (flow/top/cts.tcl, flow/channel/cts.tcl)
from the floorplan, and the tree builder only fills in the strip's local
sub-trees.

The budget at SS with the grade, late arrivals:

==========================================  ===========  ===================================
part                                        budget (ps)  measured (ps)
==========================================  ===========  ===================================
corner to a partition's clk pin             330          310 to 321 (run 44)
partition pin to its latest register        250          191 to 214 (run 27)
corner to the latest register, flat         636          576.1 (run 56), 582.3 (run 80)
skew over all registers, flat               120          69.9 (run 56), 41.4 (run 80)
clock transition, every clock pin           42 [1]_      44.1 (run 56, SS), 41.5 (run 80, SS)
==========================================  ===========  ===================================

.. [1] the grade's limit is 45 ps; the trees aim at 42 ps from release 1.1

Top trunk. The trunk runs from the clk pin along the strip to a root midway
between the outer partition pins (x = 340.6 um). There it splits into a
west and an east arm of three runs each, which end at a buffer between the
two pins of each outer pair of partitions, and a middle arm that doubles
back along the west arm. The middle arm starts at the output of the west
arm's buffer nearest the point halfway between the west and the middle
pair, and runs back to the middle pair, so all three pairs sit behind the
same number of buffers. The middle pair sits behind one run less of wire,
some 10 ps earlier at SS. The trunk runs on M6 in the halo between the
strip's top row and the partitions. Inside the strip the grid's vias from
M2 to the M7 straps stand in every row at every strap, and a wire along
the strip must jog round them at each strap.

A run of narrow M6 with double spacing reads about 13 ohm/um and 0.13 fF/um
in sign-off's extraction. Sign-off extracts the kit's next width (0.16 um)
at the same resistance, so a wider trunk gains nothing there, and the
flow's own extraction, which does take the width, then reads the clock
45 ps earlier at FF than sign-off. A BUFx24 driving such a run of L um
takes about 25 ps plus 0.38 r c L^2, and the transition at its end grows
as r c L^2 and with every load hung at the end. Runs of 113 um ended at 38
to 43 ps at SS with one buffer at their end and at 46 to 59 ps with three
or four, which sign-off read as up to 66 ps (runs/009). Runs of 58 um kept
well under that but doubled the buffers, 90 ps more to the partitions'
pins. The trunk therefore takes runs of at most 80 um: five runs of 68 um
from the corner to the root, the last ending at the two arm heads, and three
of 74 um in each arm, eight levels to the far pin. Release 1.0 had four runs
of 85 um to the root. Once the strip was placed without the placer's buffers
(runs/014) the route of the last one grew by a few microns and read 45.0 ps
at the arm heads, so release 1.1 adds a run.

The trunk cells are SLVT BUFx24, the fastest buffer that drives such a run.
There are 20 of them, and 39 with the strip's delay buffers (run 44), so
their part of the 28% SLVT share is negligible. The strip's sub-trees and the partitions' leaf
levels use LVT, whose cells come out level with the SLVT gates.

Strip. The strip's registers are split into three regions of about 225 um,
one under each pair of partitions. The outer regions' trees hang on the
output of their pair buffer, the middle one's, which holds the solver's
deep gated trees, at the root. Each region's tree is built by the tree
builder below its own head buffer, each clock gate's tree first, with no
wire over 50 um, and the region then takes delay buffers ahead of its tree until its
mean register arrival is level with the partitions' registers, so that
every register of a region shares that delay. The ADC capture registers of
each region have a tree of their own, set 15 ps ahead of the strip's mean
(see the converter window in the constraints notes). ``reg_clk`` has its
own small tree at the west end.

Partition. From the pin in the middle of the south edge a spine runs up M5 to
the middle of the core, with a relay 60 um up, and there a repeater goes on to
each half. In each half one column buffer per column drives the taps of its
two regions of about 53 um, and taps, mids and leaf cells follow, seven levels
in all. No run of the trunk is longer than about 60 um, since a run of 74 um
with two buffers at its end came within 1 ps of the 45 ps limit. Every clock
gate drives its flops without a buffer: a gate is grown to ICGx4 and copied
until each copy drives at most eight flops within 12 um. The SRAMs' gates get
a buffer beside the SRAM's clock pin, so each SRAM is clocked with the flops
around it. The pin buffer, relay, spine and column buffers are SLVT BUFx16f
and BUFx24, the leaves LVT; a balance pass then gives an early cell its LVT or
RVT twin. The tree is recorded in runs/ (run 27).

The router holds the tree's trunk nets to M5 and M6 in a partition and to
M6 and M7 at the top. Their via stacks down to the clock buffers' pins
still leave short pieces and runs of wire on the lower layers, and the
partition's nets from the SRAM clock gates to their buffers are not held,
so the requirements' condition that only leaf routes go lower is not met
(``make check-clock-layers``; integration notes, Clock routing by layer). The
tree stage's own figures are checked flat against the routed partition
(``make check-clock-insertion-tree``), in the same form as the sign-off
figure (``make check-clock-insertion``).

Resets are given in the interface specification (Resets). In short, ``rst_n``
is synchronized into ``clk`` by plain flops and delayed on its fall, so that
the register port's block on new acknowledges, which synchronizes ``rst_n``
through two ``reg_clk`` flops, is in force before the core reset reaches the
channels. The core reset goes as a synchronous reset with equal register
depth (three distribution flops) to every channel, the timer and the solver,
so all six channels enter and leave reset in the same cycle. It forces every
clock gate open, so gated flops see it. No flop has an asynchronous reset except in the
``reg_rst_n`` synchronizer, which ``test_mode`` bypasses.

Full scan uses mux-D flops (SDFH, which has only QN, so chains invert), swapped
in after the floorplan and stitched by location after the first global
placement. A partition has four chains, and at the top each clock domain has
its own. Clock gates are ICG cells behind the wrapper ``clock_gate``, with
``scan_en`` on their test enable.

Floorplan and power
-------------------

The partition's outline is set from its synthesized area at 63%
utilization, on the row and track grid. At two lanes the synthesized logic
is 5,578 um2, the scan swap adds 578 um2 and the SRAMs take 5,618 um2. With
22% held for the tree and repair buffers, the core is 20,838 um2, which gives
105.84 by 211.68 um. The top then spaces the partitions 112.32 um apart,
with 6.48 um channels, and its die is 679.752 by 243.000 um.

A partition is W by 2W. The record RAMs stand in a column along the west edge,
mirrored so that their pins face east, and the waveform RAMs in a column along
the east edge with their pins facing west. The lanes sit between the columns,
the front end and the fit along the south edge where the samples enter, and
the player at the north end beside the DAC pins.

Signal routing uses M2 to M6 in a partition and M2 to M7 at the top, with
M1 left to the cells' pins and the rails; M8 and M9 carry only power.

Power: a partition has M1 and M2 rails, M5 and M6 straps, and its pins on the
M6 straps. The top puts vertical M7 straps over the partitions onto their M6
pins and carries power on M8 and M9. The static drop of 3% is shared out as
0.5% inside a partition, which is fed over all its M6 pins, and 2.5% at the
top, which is fed from the bump points on M9. Each SRAM is taken at 3 mW.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after
tape-out can be made in metal alone. Each group holds the functions a small
fix needs, taken from what synthesis uses most (7,028 INVx1, 1,685 NOR2x1
and 946 AO22x1 among the partition's 36,946 synthesized cells, 5,388 INVx1
and 457 NAND2x1 among the top's 21,704).

==========  ===========  ==========================================
cell        in a group   serves as
==========  ===========  ==========================================
INVx1       2            inverter, and the select of a multiplexer
NAND2x1     1            two-input NAND
NOR2x1      1            two-input NOR
AOI21x1     1            AND-OR-invert
OAI21x1     1            OR-AND-invert
AO22x1      1            two-input multiplexer with an inverter
DFFHQNx1    1            register, the kind synthesis maps every
                         register to
BUFx4f      1            strong buffer for a late load or hold fix
TIELOx1     1            holds every input of the group low
==========  ===========  ==========================================

All are RVT. The kit has no two-input
multiplexer, so synthesis builds its own from AO22x1 and an inverter, and a
fix can do the same. A group is 4.0 um wide on one row.

The groups stand on a staggered grid over the rows, placed by
flow/spares.tcl right after the scan stitch, before the placement is
refreshed. The script reads the rows, the macros with their halos, the fixed
cells and the fences from the database, and a grid point gets a group only
if a register of the logic lies within 20 um of it, so the SRAMs and the
top's partitions get none. A point over a macro or fence takes the nearest
free span of a nearby row. The partition's grid is 20 by 16 um, which gives
52 groups (520 cells) with every register within 11.3 um of a group. The
top's is 30 by 13 um, two lines along the 26 um strip, which gives 46 groups
(460 cells) with every register within 15.6 um of one, those between the
partitions included (run 80). The stage stops if a register lies more than 20 um from
a group. Both counts are about 1% of the level's logic cells.

Every input of a group hangs on the group's tie cell and every output is
open. The groups are placed fixed, so later placement steps keep them where
they stand, and all cells but the flops are dont_touch, with their tie nets,
so repair, sizing and the hold ECO leave them alone. The flops are not
dont_touch, since the tree builder is known to stop on a dont_touch flop,
but with their clock tied low they are no sink of the tree, and no repair
has a path through them. The resizer warns that each tie net holds more pins than a
tie cell should drive, and leaves it, which is what we want.

``make handoff`` writes each level's spare list from its final database
(``csu_channel_spares.csv``, ``shendi_csu_spares.csv``), with each cell's
instance, cell, location, orientation and state. A spare is free while every
input is on a tie cell and no output drives a net. A spare input on no net
stops the list, which ``make spare-list-fault`` shows on a copy of the
routed partition.

The spares are seen by the checks as follows.

==============================  ==============================================
check                           spares
==============================  ==============================================
equivalence (own and sign-off)  they drive nothing, so no compared cone holds
                                them, and the routed netlists prove equal
scan trace and shift            the trace follows SDFH and SDFL flops, and a
                                DFFHQNx1 only behind a scan multiplexer, so
                                free spare flops stay off the chains; a used
                                one is counted apart from the stitch's flops
clock insertion and transition  a spare flop's clock pin is tied low, so it is
                                no register of ``clk`` and no clock pin
sign-off timing                 the spare flops are listed as registers whose
                                clock pin is tied
SLVT share                      they count among the logic cells, all RVT
cell count                      sign-off counts them among the logic cells,
                                and the README gives them apart
==============================  ==============================================

Metal-only changes
------------------

A change after tape-out starts from the routed, filled database of the
release it patches, rebuilt from that release's commit (``make base`` takes
release 1.1's tree out of git and builds it with its own Makefile). The
steps, each a make target, are these.

1. The new RTL is synthesized, and its next states are compared with those
   of the release's routed netlist by random vectors
   (``scripts/cone_diff.py``). The plan of the change lists the registers
   and outputs that it alters, and ``make patch-scope`` fails unless the
   comparison finds exactly those.
2. The plan (``flow/channel/park_patch.tcl`` for release 1.2) writes each
   new gate as a spare function with its inputs, and names each pin of an
   old cell that moves. ``flow/channel/patch.tcl`` maps each gate onto the
   nearest free spare of its function, takes the used inputs off the tie
   cell, joins a new flop's clock pin to the nearest leaf of ``clk`` and
   puts the flop on a scan chain through a spare AO22 with scan_en as its
   select. No cell is added, removed, moved or resized.
3. Only the new connections are routed, with every old wire held. A lost
   pin's landing and the wire that led to it alone come off first. In a
   scratch session every other net's wire becomes fixed special wiring, a
   new net is routed whole, and an old net that gained pins routes a
   branch from its nearest reachable old pin, all on M2 and M3; the wiring
   is then spliced into the edited database
   (``flow/channel/patch_route.tcl``, ``scripts/patch_splice.py``). So the
   change stays on M1 to M3, V1 and V2, and no other net's wire moves.
   ``scripts/route_diff.py`` lists every net and layer that changed.
4. The patched database is checked and extracted, and the partition's
   views are written again from it, one corner a session. The top stays as
   the release built it.

Sign-off holds the change with ``[frozen]``: every cell, its place and
size, the pins and ports and the layers the change may not touch. Its equiv
check proves the patched netlist against the new RTL's synthesized one.
A pin that a spare gate leaves out of its function stays on the group's
tie cell, so an AOI21 with A1 and A2 low serves as an inverter, and with
A1 and A2 joined as a NOR2.

Threshold swaps
---------------

Release 1.3 spends setup slack on leakage. On the routed, filled database
of each level, as make rebuilds it for release 1.2, a cell may take the
twin of the same function and drive with a higher threshold (SLVT to LVT,
LVT to RVT). The kit's three LEFs give such twins the same size, pins and
obstructions but for the implant layers, which ``scripts/vt_twins.py``
checks for every pair that a swap uses; so no wire or via changes, and the
GDS differs in the implant layers alone (``scripts/gds_layers.py``).

``flow/lowleak/vt_swap.tcl`` reads the database with sign-off's SS
extraction and the grade's derates, OCV and uncertainty, and swaps SLVT to
LVT and then LVT to RVT, each cell in order of leakage saved per ps that
its twin adds (both from the Liberty means), with the timing updated after
every trial. A swap stays only if the paths through the cell and through
the cells that drive it keep the guard, the level's worst path keeps it
too (a slower side input slows a gate's output transition and with it a
setup time downstream), and the nets around it stay under 65 ps of
transition. The partition is timed in the flow's mode and the top in
sign-off's functional mode, in which scan_en and test_mode are held.

=========================  ==================================================
left as it is               reason
=========================  ==================================================
clock trunk and tree        its delay and slew set the insertion, skew and
buffers                     clock transition figures, and the tree was built
                            and balanced with these cells
clock gates and registers   their flavour moves the tree's leaves (clock pin
                            load, clock-to-output); release 1.3 reaches its
                            target without them
spares and ties             RVT and LVT already, and a spare must keep its
                            place in a later metal-only fix
cells the timer leaves      scan_en and test_mode buffers under case
untimed                     analysis: the timer gives their nets no slew, so
                            a swap there can't be checked (their slower
                            twins broke the 70 ps limit once)
the partition's port paths  their budgets stand in for the top, which flat
                            timing replaces; they may lose 1 ps through the
                            cells that drive into a swapped cell
the top's port paths        swapped down to 10 ps, since flat timing reads
below 10 ps                 the ADC inputs 3.2 ps worse than sign-off
=========================  ==================================================

Fillers next to a swapped cell take its new flavour where they had its old
one. No cell is added, removed, moved or given another drive. Each swapped
level has its own build folder, views and sign-off configuration, which
holds every metal and via layer to release 1.2's with ``[frozen]``; release
1.2's build and sign-off stay as they were. The partition's release 1.3
views take sign-off's extraction of the swapped partition, as the top's
views do.

RTL freeze
----------

The RTL is frozen at commit 641ae3d, the deeper pipelines of the channel. Both
levels were routed and signed off on it. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit.
