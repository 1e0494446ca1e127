// Bit-exact reference model of the Shendi-CSU channel datapath and solver
`timescale 1ns/1ps
package csu_model_pkg;

    // Sweep geometry
    localparam int POINTS        = 2048;
    localparam int SLOT_CYCLES   = 8;
    localparam int SWEEP_CYCLES  = 16384;
    localparam int RETRACE_CYCLES = 1128;
    localparam int SWEEP_PERIOD  = 17512;
    localparam int EDGE          = 12;
    localparam int FIRST_VALID   = 12;
    localparam int LAST_VALID    = 2035;
    localparam int COMP_TAPS     = 15;
    localparam int COMP_AHEAD    = 7;

    // The sweep cycle counter stops in slot 4,095 when no sweep follows.
    localparam int LAST_SLOT     = 4095;

    // The front end needs the pairs up to the last one of slot 2054.
    localparam int PAIRS_NEEDED  = SLOT_CYCLES * (POINTS + COMP_AHEAD);

    // Fit constants
    localparam longint MEAN_M2      = 1365525;
    localparam longint OFFSET_SCALE = 3258964;
    localparam longint RATE_SCALE   = 3128169;

    // Compensation filter and CORDIC tables
    localparam int COMP_H [COMP_TAPS] = '{341, -979, 194, 2576, -2562, -5028, 10386, 22906,
                                          10386, -5028, -2562, 2576, 194, -979, 341};
    localparam int CORDIC_A [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                     41, 20, 10, 5, 3, 1, 1, 0};

    // Solver reciprocals, R[c] for c enabled channels
    localparam longint SOLVER_R [7] = '{0, 65536, 32768, 21845, 16384, 13107, 10923};

    // Saturation and wrapping
    function automatic int sat16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic int clamp16u(longint value);
        if (value > 65535) return 65535;
        if (value < 0) return 0;
        return int'(value);
    endfunction

    function automatic int wrap_signed(longint value, int bits);
        longint shifted;
        shifted = value <<< (64 - bits);
        return int'(shifted >>> (64 - bits));
    endfunction

    function automatic int clamp_index(int n, int low, int high);
        if (n < low) return low;
        if (n > high) return high;
        return n;
    endfunction

    // Centred index m[n] = 2n - 2047
    function automatic int centred_index(int n);
        return 2 * n - (POINTS - 1);
    endfunction

    // Quarter-wave sine table, filled by every front-end call
    int quarter_table[256];

    function automatic int quarter_sine(int index);
        real angle;
        angle = 2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0;
        return int'($floor(32767.0 * $sin(angle) + 0.5));
    endfunction

    function automatic void fill_quarter_table();
        for (int i = 0; i < 256; i++)
            quarter_table[i] = quarter_sine(i);
    endfunction

    function automatic int nco_sine(bit [9:0] p);
        bit [7:0] index;
        index = p[7:0];
        case (p[9:8])
            2'd0: return quarter_table[index];
            2'd1: return quarter_table[255 - index];
            2'd2: return -quarter_table[index];
            default: return -quarter_table[255 - index];
        endcase
    endfunction

    // Vectoring CORDIC, phase as a 16-bit fraction of a turn
    function automatic int cordic_phase(int i_in, int q_in);
        int x;
        int y;
        int x_next;
        int y_next;
        int z;
        if (i_in < 0) begin
            x = wrap_signed(-longint'(i_in), 18);
            y = wrap_signed(-longint'(q_in), 18);
            z = 32768;
        end else begin
            x = i_in;
            y = q_in;
            z = 0;
        end
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                x_next = wrap_signed(longint'(x) + (y >>> i), 18);
                y_next = wrap_signed(longint'(y) - (x >>> i), 18);
                z = z + CORDIC_A[i];
            end else begin
                x_next = wrap_signed(longint'(x) - (y >>> i), 18);
                y_next = wrap_signed(longint'(y) + (x >>> i), 18);
                z = z - CORDIC_A[i];
            end
            x = x_next;
            y = y_next;
            z = z & 16'hFFFF;
        end
        return z;
    endfunction

    // Front end, sweep cycle k's pair in pairs[k], record e[0..2047] out
    function automatic void csu_front_end(input bit [23:0] pairs[], input bit [31:0] nco_freq,
                                          input bit [31:0] start_freq, input bit [31:0] chirp_rate,
                                          input bit [3:0] err_shift, output shortint e[2048]);
        int state_i[4];
        int state_q[4];
        int comb_i[4];
        int comb_q[4];
        int w_i[POINTS + COMP_AHEAD];
        int w_q[POINTS + COMP_AHEAD];
        int phase[POINTS];
        bit [31:0] unwrapped[POINTS];
        bit [31:0] raw[POINTS];
        bit [31:0] theta0;
        bit [31:0] theta1;
        bit [47:0] ideal;
        bit [47:0] freq;
        bit [47:0] rate48;
        int slots;

        fill_quarter_table();
        for (int s = 0; s < 4; s++) begin
            state_i[s] = 0;
            state_q[s] = 0;
            comb_i[s] = 0;
            comb_q[s] = 0;
        end

        // Mixer and CIC
        slots = POINTS + COMP_AHEAD;
        if (pairs.size() < PAIRS_NEEDED)
            $error("csu_front_end: %0d pairs given, %0d needed", pairs.size(), PAIRS_NEEDED);
        for (int k = 0; k < slots * SLOT_CYCLES; k++) begin
            bit [23:0] pair;
            int x0;
            int x1;
            int i0;
            int i1;
            int q0;
            int q1;
            pair = (k < pairs.size()) ? pairs[k] : 24'd0;
            x0 = wrap_signed(longint'(pair[11:0]), 12);
            x1 = wrap_signed(longint'(pair[23:12]), 12);
            theta0 = 32'(2 * longint'(nco_freq) * k);
            theta1 = theta0 + nco_freq;
            i0 = (x0 * nco_sine(theta0[31:22] + 10'd256)) >>> 13;
            q0 = (x0 * (-nco_sine(theta0[31:22]))) >>> 13;
            i1 = (x1 * nco_sine(theta1[31:22] + 10'd256)) >>> 13;
            q1 = (x1 * (-nco_sine(theta1[31:22]))) >>> 13;
            for (int s = 0; s < 4; s++) begin
                i0 = wrap_signed(longint'(state_i[s]) + i0, 30);
                i1 = wrap_signed(longint'(i0) + i1, 30);
                state_i[s] = i1;
                q0 = wrap_signed(longint'(state_q[s]) + q0, 30);
                q1 = wrap_signed(longint'(q0) + q1, 30);
                state_q[s] = q1;
            end
            if (k % SLOT_CYCLES == SLOT_CYCLES - 1) begin
                int ci;
                int cq;
                int prev;
                ci = i1;
                cq = q1;
                for (int s = 0; s < 4; s++) begin
                    prev = comb_i[s];
                    comb_i[s] = ci;
                    ci = wrap_signed(longint'(ci) - prev, 30);
                    prev = comb_q[s];
                    comb_q[s] = cq;
                    cq = wrap_signed(longint'(cq) - prev, 30);
                end
                w_i[k / SLOT_CYCLES] = ci >>> 14;
                w_q[k / SLOT_CYCLES] = cq >>> 14;
            end
        end

        // Compensation filter and CORDIC
        for (int n = 0; n < POINTS; n++) begin
            longint acc_i;
            longint acc_q;
            int y_i;
            int y_q;
            acc_i = 0;
            acc_q = 0;
            for (int k = 0; k < COMP_TAPS; k++) begin
                int m;
                m = n + COMP_AHEAD - k;
                if (m >= 0) begin
                    acc_i += longint'(COMP_H[k]) * w_i[m];
                    acc_q += longint'(COMP_H[k]) * w_q[m];
                end
            end
            y_i = sat16(acc_i >>> 15);
            y_q = sat16(acc_q >>> 15);
            phase[n] = cordic_phase(y_i, y_q);
        end

        // Unwrap and ideal chirp
        unwrapped[0] = 32'(phase[0]);
        for (int n = 1; n < POINTS; n++) begin
            bit [15:0] step;
            step = 16'(phase[n] - phase[n - 1]);
            unwrapped[n] = unwrapped[n - 1] + {{16{step[15]}}, step};
        end
        ideal = 48'd0;
        freq = {16'd0, start_freq};
        rate48 = {{16{chirp_rate[31]}}, chirp_rate};
        for (int n = 0; n < POINTS; n++) begin
            raw[n] = unwrapped[n] - ideal[47:16];
            ideal = ideal + freq;
            freq = freq + rate48;
        end

        // Referenced, scaled error
        for (int n = 0; n < POINTS; n++) begin
            bit [31:0] diff;
            int signed_diff;
            diff = raw[n] - raw[(n < EDGE) ? 0 : EDGE];
            signed_diff = int'(diff);
            e[n] = shortint'(sat16(longint'(signed_diff >>> err_shift)));
        end
    endfunction

    // Least-squares fit over the valid points, 24-bit results sign-extended
    function automatic void csu_fit(input shortint e[2048], output int fit_offset, output int fit_rate);
        longint s1;
        longint s2;
        longint offset_product;
        logic signed [127:0] rate_product;
        s1 = 0;
        s2 = 0;
        for (int n = FIRST_VALID; n <= LAST_VALID; n++) begin
            longint m;
            longint q;
            m = centred_index(n);
            q = m * m - MEAN_M2;
            s1 += m * longint'(e[n]);
            s2 += q * longint'(e[n]);
        end
        offset_product = (s1 * OFFSET_SCALE + (64'sd1 <<< 35)) >>> 36;

        // S2 times its scale needs 73 bits
        rate_product = s2;
        rate_product = rate_product * RATE_SCALE + (128'sd1 <<< 45);
        rate_product = rate_product >>> 46;
        // Every 16-bit record keeps both within +-3,182,981, inside 24 bits.
        if (offset_product > 3182981 || offset_product < -3182981)
            $error("csu_fit: fit_offset %0d outside the bound of 3,182,981", offset_product);
        if (rate_product > 128'sd3182981 || rate_product < -128'sd3182981)
            $error("csu_fit: fit_rate %0d outside the bound of 3,182,981", rate_product);
        fit_offset = int'(offset_product);
        fit_rate = int'(rate_product);
    endfunction

    // Cross-channel solver
    function automatic void csu_solver(input int fit_offset[6], input int fit_rate[6], input bit [5:0] enable,
                                       input shortint gain_offset, input shortint gain_rate,
                                       output shortint delta_offset[6], output shortint delta_rate[6]);
        int count;
        longint sum_offset;
        longint sum_rate;
        longint mean_offset;
        longint mean_rate;
        count = 0;
        sum_offset = 0;
        sum_rate = 0;
        for (int k = 0; k < 6; k++) begin
            if (enable[k]) begin
                count++;
            end
        end
        for (int k = 0; k < 6; k++) begin
            if (enable[k]) begin
                sum_offset += longint'(fit_offset[k]) * SOLVER_R[count];
                sum_rate += longint'(fit_rate[k]) * SOLVER_R[count];
            end
        end
        mean_offset = (sum_offset + (64'sd1 <<< 15)) >>> 16;
        mean_rate = (sum_rate + (64'sd1 <<< 15)) >>> 16;
        for (int k = 0; k < 6; k++) begin
            if (enable[k] && count != 0) begin
                longint offset_step;
                longint rate_step;
                // With fits within +-3,182,981 both lie within +-10,363.
                offset_step = (longint'(gain_offset) * (mean_offset - fit_offset[k])) >>> 24;
                rate_step = (longint'(gain_rate) * (mean_rate - fit_rate[k])) >>> 24;
                if (offset_step > 10363 || offset_step < -10363 || rate_step > 10363 || rate_step < -10363)
                    $error("csu_solver: delta %0d, %0d outside the bound of 10,363", offset_step, rate_step);
                delta_offset[k] = shortint'(offset_step);
                delta_rate[k] = shortint'(rate_step);
            end else begin
                delta_offset[k] = 16'sd0;
                delta_rate[k] = 16'sd0;
            end
        end
    endfunction

    // Smoothed slope d[n] of the phase error, 1/16 record LSB per point
    function automatic int csu_slope(input shortint e[2048], input int n, input shortint a1,
                                     input shortint a2, input shortint a3);
        int c;
        longint s;
        c = clamp_index(n, FIRST_VALID + 3, LAST_VALID - 3);
        s = longint'(a1) * (longint'(e[c + 1]) - e[c - 1])
          + longint'(a2) * (longint'(e[c + 2]) - e[c - 2])
          + longint'(a3) * (longint'(e[c + 3]) - e[c - 3]);
        return sat16(s >>> 8);
    endfunction

    // Update lanes, new waveform from the active one
    function automatic void csu_update(input shortint e[2048], input bit [15:0] old_code[2048],
                                       input shortint loop_gain, input shortint a1, input shortint a2,
                                       input shortint a3, input shortint delta_rate, input shortint delta_offset,
                                       output bit [15:0] new_code[2048]);
        for (int n = 0; n < POINTS; n++) begin
            longint slope;
            longint correction;
            longint ramp;
            slope = csu_slope(e, n, a1, a2, a3);
            correction = (longint'(loop_gain) * slope) >>> 12;
            ramp = (longint'(delta_rate) * centred_index(n)) >>> 11;
            new_code[n] = 16'(clamp16u(longint'(old_code[n]) - correction + ramp + delta_offset));
        end
    endfunction

    // Init ramp
    function automatic void csu_ramp(input bit [15:0] ramp_start, input shortint ramp_step,
                                     output bit [15:0] new_code[2048]);
        for (int n = 0; n < POINTS; n++)
            new_code[n] = 16'(clamp16u(longint'(ramp_start) + ((longint'(ramp_step) * n) >>> 8)));
    endfunction

    // CONTROL read-back
    function automatic bit [31:0] control_read(bit [31:0] written);
        return written & 32'h0000_0007;
    endfunction

    // Player strobe of slot n, 8n + 4 cycles after sweep_start
    // The player decides in cycle 8n + 3, so a next sweep_start (next_start
    // cycles after this one, negative for none) in that cycle or later still
    // lets the strobe out, one cycle after it at the latest.
    function automatic bit player_load(int n, bit playing, bit park, longint next_start);
        if (!playing || n < 0 || n > LAST_SLOT)
            return 1'b0;
        if (next_start >= 0 && 8 * longint'(n) + 3 > next_start)
            return 1'b0;
        return n < POINTS || park;
    endfunction

    // Code loaded by slot n
    function automatic bit [15:0] player_code(int n, input bit [15:0] codes[2048], input bit [15:0] idle_code);
        return (n < POINTS) ? codes[n] : idle_code;
    endfunction

    // Register window words
    function automatic bit [31:0] record_word(input shortint e[2048], input int i);
        return {e[2 * i + 1], e[2 * i]};
    endfunction

    function automatic bit [31:0] wave_word(input bit [15:0] code[2048], input int j);
        return {code[2 * j + 1], code[2 * j]};
    endfunction

endpackage
