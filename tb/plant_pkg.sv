// Laser and reference interferometer for closed-loop benches
`timescale 1ns/1ps
package plant_pkg;

    // The beat frequency of a sample is linear in the DAC code on the port in
    // its cycle, with a per-laser frequency error on top. Frequencies are in
    // 2^-32 turn per sample, the unit of NCO_FREQ:
    //
    //   beat = zero_code_freq + code_gain * code + offset_error + (rate_error * m) >>> 11
    //
    // with m = 2n - 2047 for slot n (held at 2047 in the retrace), so rate_error
    // is the error at the sweep's ends. The beat phase is summed sample by
    // sample and each sample is round(amplitude * cos(phase)) plus optional
    // uniform noise, limited to 12 bits.
    //
    // Gain. A point spans 16 samples, so one code moves the phase error's slope
    // by 16 * code_gain * 2^-32 turn per point, which is code_gain * 2^(-12 - s)
    // record LSB per point at ERR_SHIFT = s. With code_gain = 4096 and s = 4 that
    // is 1/16 record LSB per point for each code. The lanes' slope d[n] is in
    // 1/16 record LSB per point (times 4098/4096 for A = 146, 293, 439), so
    // the loop gain is
    //
    //   g = LOOP_GAIN * code_gain * 2^(-20 - s) * 4098/4096
    //
    // and LOOP_GAIN = 4096 gives g = 1.0005 at code_gain = 4096 and s = 4.
    // A frequency error of one code is code_gain in offset_error, and the
    // solver's deltas are in the same codes. At code_gain = 4096 and s = 4 an
    // offset error of X codes adds about 4096 X to fit_offset, and a rate error
    // of R codes at the ends adds 1024 R to fit_rate.

    localparam int DEFAULT_CODE_GAIN = 4096;

    class csu_plant;
        bit [31:0] zero_code_freq;
        int code_gain;
        int offset_error;
        int rate_error;
        int amplitude;
        int noise;
        bit [31:0] phase;
        bit [31:0] noise_state;

        function new(bit [31:0] zero_code_freq = 32'h1D4C_6789, int amplitude = 1500, int noise = 0,
                     int seed = 1, bit [31:0] phase = 32'h0);
            this.zero_code_freq = zero_code_freq;
            this.code_gain = DEFAULT_CODE_GAIN;
            this.offset_error = 0;
            this.rate_error = 0;
            this.amplitude = amplitude;
            this.noise = noise;
            this.phase = phase;
            this.noise_state = (seed == 0) ? 32'h1234_5678 : 32'(seed);
        endfunction

        function void set_error(int offset_error, int rate_error);
            this.offset_error = offset_error;
            this.rate_error = rate_error;
        endfunction

        // Register settings that match the plant
        function bit [31:0] nco_for_code(int code);
            return zero_code_freq + 32'(longint'(code_gain) * code);
        endfunction

        // START_FREQ is unsigned, so the ramp must start at or above the NCO's code.
        function bit [31:0] start_for_ramp(int ramp_start, int nco_code);
            return 32'(16 * longint'(code_gain) * (ramp_start - nco_code));
        endfunction

        function bit [31:0] rate_for_ramp(int ramp_step);
            return 32'((longint'(code_gain) * ramp_step) / 16);
        endfunction

        function shortint loop_gain_for(real gain, int err_shift);
            real value;
            value = gain * (2.0 ** (20 + err_shift)) / code_gain;
            if (value > 32767.0) value = 32767.0;
            if (value < -32768.0) value = -32768.0;
            return shortint'(int'(value));
        endfunction

        function int next_noise();
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 17;
            noise_state ^= noise_state << 5;
            if (noise == 0) return 0;
            return int'(noise_state % (2 * noise + 1)) - noise;
        endfunction

        function int sample(bit [31:0] at);
            real value;
            int rounded;
            value = real'(amplitude) * $cos(2.0 * 3.14159265358979323846 * real'(at) / 4294967296.0);
            rounded = int'(value) + next_noise();
            if (rounded > 2047) rounded = 2047;
            if (rounded < -2048) rounded = -2048;
            return rounded;
        endfunction

        function bit [31:0] beat_freq(bit [15:0] code, int slot);
            int held;
            longint m;
            held = (slot < 0) ? 0 : ((slot > 2047) ? 2047 : slot);
            m = 2 * held - 2047;
            return zero_code_freq + 32'(longint'(code_gain) * code) + 32'(offset_error)
                 + 32'((longint'(rate_error) * m) >>> 11);
        endfunction

        // One cycle's sample pair, first sample in [11:0]
        function bit [23:0] next_pair(bit [15:0] code, int slot);
            bit [31:0] freq;
            bit [11:0] first;
            bit [11:0] second;
            freq = beat_freq(code, slot);
            first = 12'(sample(phase));
            second = 12'(sample(phase + freq));
            phase = phase + 2 * freq;
            return {second, first};
        endfunction

        // A whole sweep and its retrace, from the codes that the player loads
        // in cycle 8n + 4; before that the previous code stays on the port.
        function void sweep_pairs(input bit [15:0] codes[2048], input bit playing, input bit [15:0] held_code,
                                  input int cycles, output bit [23:0] pairs[]);
            bit [15:0] code;
            pairs = new[cycles];
            code = held_code;
            for (int k = 0; k < cycles; k++) begin
                if (playing && k % 8 == 4 && k / 8 < 2048)
                    code = codes[k / 8];
                pairs[k] = next_pair(code, k / 8);
            end
        endfunction
    endclass

endpackage
