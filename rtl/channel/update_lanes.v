// A pass of the update lanes rewrites the inactive waveform buffer LANES points a
// cycle, either from the record and the active buffer (update) or as a ramp (init).
// Record words are fetched one group ahead into a two-word window, from which one
// shift cuts each group's taps, and words of the active buffer come the same way for
// the old codes. New codes are gathered in a 16-code ring, and each 8-code word is
// written to the target buffer once it is complete.
module update_lanes #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start_update,
    input  wire         start_init,
    input  wire         abort,
    input  wire         target_buffer,
    input  wire         record_half,
    input  wire [15:0]  loop_gain,
    input  wire [15:0]  smooth_a1,
    input  wire [15:0]  smooth_a2,
    input  wire [15:0]  smooth_a3,
    input  wire [15:0]  delta_offset,
    input  wire [15:0]  delta_rate,
    input  wire [15:0]  ramp_start,
    input  wire [15:0]  ramp_step,
    output wire         rec_rd_en,
    output reg  [7:0]   rec_rd_addr,
    input  wire [255:0] rec_rd_data,
    output wire         wave_rd_en,
    output reg  [7:0]   wave_rd_addr,
    input  wire [127:0] wave_rd_data,
    output wire         wave_wr_en,
    output reg  [7:0]   wave_wr_addr,
    output wire [127:0] wave_wr_data,
    output reg          busy,
    output reg          is_init,
    output wire         first_write,
    output wire         last_write
);

    localparam integer LANE_COUNT = LANES;
    localparam [10:0] STEP = LANE_COUNT[10:0];
    localparam WINDOW = LANES + 6;

    // Centre of the smoothing filter, clamp(n, 15, 2032)
    function [10:0] clamp_centre;
        input [11:0] point;
        begin
            if (point < 12'd15) begin
                clamp_centre = 11'd15;
            end else if (point > 12'd2032) begin
                clamp_centre = 11'd2032;
            end else begin
                clamp_centre = point[10:0];
            end
        end
    endfunction

    // Radix-4 digits of a 16-bit setting, {negative, two, one} with eight bits
    // each, digit j being -2 c[2j+1] + c[2j] + c[2j-1]
    function [23:0] booth_digits;
        input [15:0] value;
        reg   [16:0] bits;
        integer      digit;
        begin
            bits = {value, 1'b0};
            for (digit = 0; digit < 8; digit = digit + 1) begin
                booth_digits[digit] = bits[2 * digit + 1] ^ bits[2 * digit];
                booth_digits[8 + digit] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                                        | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
                booth_digits[16 + digit] = bits[2 * digit + 2];
            end
        end
    endfunction

    // Start and abort. A start while busy is ignored, and an init wins over an
    // update in the same cycle. The target buffer is steered outside, so
    // target_buffer is not read here.
    wire go_init = start_init & ~busy;
    wire go_update = start_update & ~start_init & ~abort & ~busy;
    wire go = go_init | go_update;
    wire kill = abort & busy & ~is_init;

    reg launch;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            is_init <= 1'b0;
            launch <= 1'b0;
        end else begin
            launch <= go;
            if (go) begin
                busy <= 1'b1;
                is_init <= go_init;
            end else if (kill || last_write) begin
                busy <= 1'b0;
            end
        end
    end

    // Clock gates: the pipeline while busy, the copies at the start, the two
    // record words and the two active-buffer words when they move
    wire run_clk;
    wire copy_clk;
    wire record_clk;
    wire old_high_clk;
    wire old_low_clk;
    reg  rec_arrive;
    reg  old_arrive;
    reg  old_shift;

    clock_gate u_run_gate (
        .clk(clk),
        .enable(busy | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(run_clk)
    );

    clock_gate u_copy_gate (
        .clk(clk),
        .enable(go | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    clock_gate u_record_gate (
        .clk(clk),
        .enable(rec_arrive | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(record_clk)
    );

    clock_gate u_old_high_gate (
        .clk(clk),
        .enable(old_arrive | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(old_high_clk)
    );

    clock_gate u_old_low_gate (
        .clk(clk),
        .enable(old_shift | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(old_low_clk)
    );

    // Copy of the record half. The lanes take their own copies of the other
    // settings, see below.
    reg half_copy;

    always @(posedge copy_clk) begin
        half_copy <= record_half;
    end

    // Group tokens. Group j covers points jL .. jL+L-1, and its token is made in
    // cycle j + 2 of the pass. A stage at depth d acts on it d cycles later.
    reg [14:0]  token_valid;
    reg [164:0] token_point;

    wire [10:0] point0 = token_point[10:0];
    wire [10:0] point2 = token_point[32:22];
    wire [10:0] point6 = token_point[76:66];
    wire [7:0]  word7 = token_point[87:80];
    wire [10:0] point7 = token_point[87:77];
    wire [10:0] point10 = token_point[120:110];
    wire [2:0]  old_offset10 = token_point[112:110];
    wire [10:0] point14 = token_point[164:154];

    wire [11:0] point_next = {1'b0, point0} + {1'b0, STEP};
    wire        last_group = point_next[11];

    always @(posedge clk) begin
        if (!rst_n || kill) begin
            token_valid <= 15'd0;
        end else begin
            token_valid <= {token_valid[13:0], launch | (token_valid[0] & ~last_group)};
        end
    end

    always @(posedge run_clk) begin
        token_point[10:0] <= launch ? 11'd0 : point_next[10:0];
        token_point[164:11] <= token_point[153:0];
    end

    // Record reads, depth 0. A group fetches the word after its window base when
    // that word is new, and its data moves into the window at depth 2.
    reg       rec_read;
    reg [7:0] rec_next;

    wire [10:0] base0 = clamp_centre({1'b0, point0}) - 11'd3;
    wire [7:0]  rec_word = {1'b0, base0[10:4]} + 8'd1;
    wire        rec_fetch = token_valid[0] & ~is_init & (rec_word == rec_next);

    always @(posedge clk) begin
        if (!rst_n || kill) begin
            rec_read <= 1'b0;
            rec_arrive <= 1'b0;
            rec_next <= 8'd0;
            rec_rd_addr <= 8'd0;
        end else begin
            rec_read <= go_update | rec_fetch;
            rec_arrive <= rec_read;
            if (go_update) begin
                rec_next <= 8'd1;
                rec_rd_addr <= {record_half, 7'd0};
            end else if (rec_fetch) begin
                rec_next <= rec_next + 8'd1;
                rec_rd_addr <= {half_copy, rec_word[6:0]};
            end
        end
    end

    // An abort drops the enables in its own cycle, so that no access of the lanes
    // meets the player's at the sweep start.
    assign rec_rd_en = rec_read & ~kill;

    reg [255:0] window_low;
    reg [255:0] window_high;

    always @(posedge record_clk) begin
        window_low <= window_high;
        window_high <= rec_rd_data;
    end

    // Taps, depths 2 and 3. The window is cut at point clamp(jL)-3, which leaves
    // the taps of every centre up to clamp(jL)+L-1.
    wire [10:0] base2 = clamp_centre({1'b0, point2}) - 11'd3;

    reg [3:0]           tap_offset;
    reg [16*WINDOW-1:0] taps;

    wire [511:0] window_shifted = {window_high, window_low} >> {tap_offset, 4'd0};

    always @(posedge run_clk) begin
        tap_offset <= base2[3:0];
        taps <= window_shifted[16*WINDOW-1:0];
    end

    // Active buffer reads. The first group fetches word 0 at depth 6, and every
    // group at depth 7 fetches the word after its own when that word is new. Past
    // word 255 nothing is read, but the window still moves on.
    reg       wave_read;
    reg       old_moved;
    reg [8:0] old_next;

    wire       old_first = token_valid[6] & ~is_init & (point6 == 11'd0);
    wire [8:0] old_word = {1'b0, word7} + 9'd1;
    wire       old_step = token_valid[7] & ~is_init & (old_word == old_next);
    wire       old_fetch = old_step & ~old_word[8];

    always @(posedge clk) begin
        if (!rst_n || kill) begin
            wave_read <= 1'b0;
            old_arrive <= 1'b0;
            old_moved <= 1'b0;
            old_shift <= 1'b0;
            old_next <= 9'd0;
            wave_rd_addr <= 8'd0;
        end else begin
            wave_read <= old_first | old_fetch;
            old_arrive <= wave_read;
            old_moved <= old_first | old_step;
            old_shift <= old_moved;
            if (go) begin
                old_next <= 9'd0;
            end else if (old_first || old_step) begin
                old_next <= old_next + 9'd1;
            end
            if (old_first) begin
                wave_rd_addr <= 8'd0;
            end else if (old_fetch) begin
                wave_rd_addr <= old_word[7:0];
            end
        end
    end

    assign wave_rd_en = wave_read & ~kill;

    reg [127:0] old_low;
    reg [127:0] old_high;

    always @(posedge old_high_clk) begin
        old_high <= wave_rd_data;
    end

    always @(posedge old_low_clk) begin
        old_low <= old_high;
    end

    // Per-lane controls: the slope source at depth 7, old codes at depth 10,
    // and the ramp's start when the first group reaches depth 10
    wire [10:0]          centre7 = clamp_centre({1'b0, point7});
    wire [3*LANES-1:0]   delta_next;
    wire [255:0]         old_shifted = {old_high, old_low} >> {old_offset10, 4'd0};
    wire                 ramp_load = token_valid[10] & (point10 == 11'd0);

    reg [3*LANES-1:0]  deltas;
    reg [16*LANES-1:0] old_codes;

    always @(posedge run_clk) begin
        deltas <= delta_next;
        old_codes <= is_init ? {16*LANES{1'b0}} : old_shifted[16*LANES-1:0];
    end

    // Ramp
    // A lane's term (rate * m[n]) or (RAMP_STEP * n) steps by a constant from
    // one group to the next, so each lane keeps it in an accumulator that
    // starts from its own first point. rate_copy is taken at the start and
    // the start values and step one cycle later.
    reg  [15:0] rate_copy;
    reg  [27:0] ramp_step_value;

    wire signed [27:0] rate_wide = {{12{rate_copy[15]}}, rate_copy};

    always @(posedge copy_clk) begin
        rate_copy <= go_init ? ramp_step : delta_rate;
    end

    always @(posedge run_clk) begin
        if (launch) begin
            ramp_step_value <= is_init ? rate_wide * LANES : rate_wide * (2 * LANES);
        end
    end

    // Lanes. Centre lane k works on centre clamp(jL)+k, and lane i takes the slope
    // of centre lane clamp(jL+i)-clamp(jL), which is i except near the record's ends.
    wire [16*LANES-1:0] slopes;
    wire [16*LANES-1:0] slope_selects;
    wire [16*LANES-1:0] new_codes;

    // Copies of the settings as radix-4 digits, one set for each group of up
    // to four lanes, which bounds their fan-out. An init takes RAMP_STEP in
    // place of delta_rate and RAMP_START in place of delta_offset.
    genvar group;
    generate
        for (group = 0; group < (LANES + 3) / 4; group = group + 1) begin : setting_group
            reg [23:0] gain_digits;
            reg [23:0] a1_digits;
            reg [23:0] a2_digits;
            reg [23:0] a3_digits;
            reg [16:0] offset_copy;

            always @(posedge copy_clk) begin
                gain_digits <= booth_digits(loop_gain);
                a1_digits <= booth_digits(smooth_a1);
                a2_digits <= booth_digits(smooth_a2);
                a3_digits <= booth_digits(smooth_a3);
                offset_copy <= go_init ? {1'b0, ramp_start} : {delta_offset[15], delta_offset};
            end
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [11:0] lane_point7 = {1'b0, point7} + lane;
            wire [10:0] delta = clamp_centre(lane_point7) - centre7;
            reg  [27:0] ramp_start_value;
            reg  [15:0] chosen;
            integer     source;

            assign delta_next[3*lane +: 3] = delta[2:0];

            // m of the lane's first point is 2 lane - 2047, and n is lane.
            always @(posedge run_clk) begin
                if (launch) begin
                    ramp_start_value <= is_init ? rate_wide * lane : rate_wide * (2 * lane - 2047);
                end
            end


            always @(*) begin
                chosen = 16'd0;
                for (source = 0; source <= lane; source = source + 1) begin
                    if (!is_init && deltas[3*lane +: 3] == source[2:0]) begin
                        chosen = slopes[16*source +: 16];
                    end
                end
            end

            assign slope_selects[16*lane +: 16] = chosen;

            smooth_lane u_smooth_lane (
                .clk(run_clk),
                .init(is_init),
                .a1_digits(setting_group[lane / 4].a1_digits),
                .a2_digits(setting_group[lane / 4].a2_digits),
                .a3_digits(setting_group[lane / 4].a3_digits),
                .gain_digits(setting_group[lane / 4].gain_digits),
                .ramp_start(ramp_start_value),
                .ramp_step(ramp_step_value),
                .ramp_load(ramp_load),
                .offset(setting_group[lane / 4].offset_copy),
                .tap_minus3(taps[16*lane +: 16]),
                .tap_minus2(taps[16*(lane+1) +: 16]),
                .tap_minus1(taps[16*(lane+2) +: 16]),
                .tap_plus1(taps[16*(lane+4) +: 16]),
                .tap_plus2(taps[16*(lane+5) +: 16]),
                .tap_plus3(taps[16*(lane+6) +: 16]),
                .slope(slopes[16*lane +: 16]),
                .slope_select(slope_selects[16*lane +: 16]),
                .old_code(old_codes[16*lane +: 16]),
                .new_code(new_codes[16*lane +: 16])
            );
        end
    endgenerate

    // Gathering, depth 14. Code n goes to ring slot n mod 16, so an even word fills
    // slots 0..7 and an odd one slots 8..15.
    reg [255:0] ring;
    reg [15:0]  slot_load;
    reg [255:0] slot_code;
    integer     slot;
    integer     member;

    always @(*) begin
        slot_load = 16'd0;
        slot_code = 256'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            for (member = 0; member < LANES; member = member + 1) begin
                if (point14[3:0] + member[3:0] == slot[3:0]) begin
                    slot_load[slot] = 1'b1;
                    slot_code[16*slot +: 16] = new_codes[16*member +: 16];
                end
            end
        end
    end

    always @(posedge run_clk) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (token_valid[14] && slot_load[slot]) begin
                ring[16*slot +: 16] <= slot_code[16*slot +: 16];
            end
        end
    end

    // Writes, depth 15. A group that reaches code 8a+7 completes word a.
    wire [3:0] group_end = {1'b0, point14[2:0]} + STEP[3:0];
    wire       word_done = token_valid[14] & group_end[3];

    reg write_pending;
    reg write_first;
    reg write_last;

    always @(posedge clk) begin
        if (!rst_n || kill) begin
            write_pending <= 1'b0;
            write_first <= 1'b0;
            write_last <= 1'b0;
            wave_wr_addr <= 8'd0;
        end else begin
            write_pending <= word_done;
            write_first <= word_done & (point14[10:3] == 8'd0);
            write_last <= word_done & (point14[10:3] == 8'd255);
            if (word_done) begin
                wave_wr_addr <= point14[10:3];
            end
        end
    end

    assign wave_wr_en = write_pending & ~kill;
    assign wave_wr_data = wave_wr_addr[0] ? ring[255:128] : ring[127:0];
    assign first_write = write_first & ~kill;
    assign last_write = write_last & ~kill;

endmodule
