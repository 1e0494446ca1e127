// Fourth-order CIC decimator by 16, two input samples a cycle.
// We first fold each pair into one sample at the pair rate with the filter
// (1 + 1/z)^4 of the sample rate, which turns the decimator into a CIC of
// order 4 and decimation 8 with one input a cycle. Its four integrators are
// kept in carry-save form, two of them chained in each cycle, so their loops
// hold no carry chain. Once a slot the last state enters four combs, which
// work on 8-bit segments, each segment a cycle behind the one below it.
module cic_decimator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               first_in,
    input  wire signed [13:0] a0,
    input  wire signed [13:0] a1,
    output reg                w_valid,
    output reg                w_first,
    output reg  signed [15:0] w
);

    // Slot position
    reg  [2:0] slot_position;
    reg        running;
    reg        in_first_slot;

    wire [2:0] position = first_in ? 3'd0 : slot_position;
    wire       slot_end = (first_in | running) & (position == 3'd7);
    wire       first_slot = first_in | in_first_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_position <= 3'd0;
            running <= 1'b0;
            in_first_slot <= 1'b0;
        end else begin
            slot_position <= position + 3'd1;
            running <= running | first_in;
            in_first_slot <= first_slot & (position != 3'd7);
        end
    end

    // Pair filter
    // u[m] = a1[m] + 4 a0[m] + 6 a1[m-1] + 4 a0[m-1] + a1[m-2], which is
    // (1 + 1/z)^4 at the odd samples, kept as a sum and a carry word. The
    // history reads as zero before the first pair of a sweep.
    reg [13:0] history_a0;
    reg [13:0] history_a1;
    reg [13:0] history_a1_older;

    wire [13:0] older_a0 = history_a0 & {14{~first_in}};
    wire [13:0] older_a1 = history_a1 & {14{~first_in}};
    wire [13:0] oldest_a1 = history_a1_older & {14{~first_in}};

    always @(posedge clk) begin
        history_a0 <= a0;
        history_a1 <= a1;
        history_a1_older <= older_a1;
    end

    // Carry-save adder, three words in, sum and carry words out
    function [59:0] compress;
        input [29:0] a;
        input [29:0] b;
        input [29:0] c;
        begin
            compress = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    wire [59:0] terms_new = compress({{16{a1[13]}}, a1}, {{14{a0[13]}}, a0, 2'b00}, {{16{oldest_a1[13]}}, oldest_a1});
    wire [59:0] terms_old = compress({{14{older_a1[13]}}, older_a1, 2'b00}, {{15{older_a1[13]}}, older_a1, 1'b0},
                                     {{14{older_a0[13]}}, older_a0, 2'b00});
    wire [59:0] terms_three = compress(terms_new[29:0], terms_new[59:30], terms_old[29:0]);
    wire [59:0] terms_two = compress(terms_three[29:0], terms_three[59:30], terms_old[59:30]);

    reg [29:0] pair_sum;
    reg [29:0] pair_carry;
    reg        pair_end;
    reg        pair_end_first;

    always @(posedge clk) begin
        pair_sum <= terms_two[29:0];
        pair_carry <= terms_two[59:30];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_end <= 1'b0;
            pair_end_first <= 1'b0;
        end else begin
            pair_end <= slot_end;
            pair_end_first <= slot_end & first_slot;
        end
    end

    // Integrators
    // Each state is the total of a sum and a carry word, modulo 2^30. Stages
    // 0 and 1 take a pair in one cycle and stages 2 and 3 in the next, each
    // adding the new state of the stage before it. Every stage has its own
    // copy of the first flag, which clears 60 state bits.
    reg  [3:0]  stage_first;
    reg         middle_end;
    reg         middle_end_first;
    reg         integrated_end;
    reg         integrated_end_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_first <= 4'd0;
            middle_end <= 1'b0;
            middle_end_first <= 1'b0;
            integrated_end <= 1'b0;
            integrated_end_first <= 1'b0;
        end else begin
            stage_first <= {stage_first[1], stage_first[0], first_in, first_in};
            middle_end <= pair_end;
            middle_end_first <= pair_end_first;
            integrated_end <= middle_end;
            integrated_end_first <= middle_end_first;
        end
    end

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : integrator
            reg  [29:0] state_sum;
            reg  [29:0] state_carry;
            wire [29:0] next_sum;
            wire [29:0] next_carry;

            wire [29:0] base_sum = stage_first[stage] ? 30'd0 : state_sum;
            wire [29:0] base_carry = stage_first[stage] ? 30'd0 : state_carry;

            if (stage == 0) begin : from_input
                wire [59:0] level1 = compress(base_sum, base_carry, pair_sum);
                wire [59:0] level2 = compress(level1[29:0], level1[59:30], pair_carry);

                assign next_sum = level2[29:0];
                assign next_carry = level2[59:30];
            end else if (stage == 2) begin : from_register
                wire [59:0] level1 = compress(base_sum, base_carry, integrator[1].state_sum);
                wire [59:0] level2 = compress(level1[29:0], level1[59:30], integrator[1].state_carry);

                assign next_sum = level2[29:0];
                assign next_carry = level2[59:30];
            end else begin : from_stage
                wire [59:0] level1 = compress(base_sum, base_carry, integrator[stage - 1].next_sum);
                wire [59:0] level2 = compress(level1[29:0], level1[59:30], integrator[stage - 1].next_carry);

                assign next_sum = level2[29:0];
                assign next_carry = level2[59:30];
            end

            always @(posedge clk) begin
                state_sum <= next_sum;
                state_carry <= next_carry;
            end
        end
    endgenerate

    wire [29:0] last_sum = integrator[3].state_sum;
    wire [29:0] last_carry = integrator[3].state_carry;

    // Comb schedule
    // The combs work on four segments of 8, 8, 8 and 6 bits. Comb k makes
    // segment s in cycle k - 1 + s after the slot's last state, so each
    // segment takes the carry that the segment below left in the cycle
    // before. active[j] marks cycle j, and active_first[j] goes with it for
    // the first slot of a sweep, where the combs' delays read as zero.
    reg  [6:1] step;
    reg  [6:1] step_first;
    wire [6:0] active = {step, integrated_end};
    wire [6:0] active_first = {step_first, integrated_end_first};

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 6'd0;
            step_first <= 6'd0;
        end else begin
            step <= active[5:0];
            step_first <= active_first[5:0];
        end
    end

    // The upper segments of the last state are held for the cycles after
    // the slot's end, when the integrators have moved on.
    reg [21:0] held_sum;
    reg [21:0] held_carry;

    always @(posedge clk) begin
        if (integrated_end) begin
            held_sum <= last_sum[29:8];
            held_carry <= last_carry[29:8];
        end
    end

    wire [29:0] state_sum_segments = {held_sum, last_sum[7:0]};
    wire [29:0] state_carry_segments = {held_carry, last_carry[7:0]};

    // Combs
    // comb1 = state - delay1, with the state as sum plus carry and the delay
    // inverted plus one, so each segment hands on a carry of 0 to 2. The
    // state itself is made binary beside it for the delay. Combs 2 to 4 are
    // comb k = comb k-1 - delay k.
    reg  [29:0] delay1;
    reg  [29:0] delay2;
    reg  [29:0] delay3;
    reg  [29:0] delay4;
    reg  [29:0] comb1;
    reg  [29:0] comb2;
    reg  [29:0] comb3;
    reg  [9:0]  comb4_upper;
    reg  [2:0]  state_carries;
    reg  [5:0]  comb1_carries;
    reg  [2:0]  comb2_borrows;
    reg  [2:0]  comb3_borrows;
    reg  [2:0]  comb4_borrows;

    genvar segment;
    generate
        for (segment = 0; segment < 4; segment = segment + 1) begin : comb_segment
            localparam integer LOW = 8 * segment;
            localparam integer WIDTH = (segment == 3) ? 6 : 8;

            wire             state_carry_in = (segment == 0) ? 1'b0 : state_carries[segment - 1];
            wire [1:0]       comb1_carry_in = (segment == 0) ? 2'd1 : comb1_carries[2 * segment - 1 -: 2];
            wire             borrow2 = (segment == 0) ? 1'b0 : comb2_borrows[segment - 1];
            wire             borrow3 = (segment == 0) ? 1'b0 : comb3_borrows[segment - 1];
            wire             borrow4 = (segment == 0) ? 1'b0 : comb4_borrows[segment - 1];
            wire [WIDTH-1:0] state_part = state_sum_segments[LOW +: WIDTH];
            wire [WIDTH-1:0] carry_part = state_carry_segments[LOW +: WIDTH];
            wire [WIDTH-1:0] previous1 = active_first[segment] ? {WIDTH{1'b0}} : delay1[LOW +: WIDTH];
            wire [WIDTH-1:0] previous2 = active_first[segment + 1] ? {WIDTH{1'b0}} : delay2[LOW +: WIDTH];
            wire [WIDTH-1:0] previous3 = active_first[segment + 2] ? {WIDTH{1'b0}} : delay3[LOW +: WIDTH];
            wire [WIDTH-1:0] previous4 = active_first[segment + 3] ? {WIDTH{1'b0}} : delay4[LOW +: WIDTH];
            wire [WIDTH:0]   state_next = {1'b0, state_part} + {1'b0, carry_part} + {{WIDTH{1'b0}}, state_carry_in};
            wire [WIDTH+1:0] comb1_next = {2'b00, state_part} + {2'b00, carry_part} + {2'b00, ~previous1}
                                        + {{WIDTH{1'b0}}, comb1_carry_in};
            wire [WIDTH:0]   comb2_next = {1'b0, comb1[LOW +: WIDTH]} - {1'b0, previous2} - {{WIDTH{1'b0}}, borrow2};
            wire [WIDTH:0]   comb3_next = {1'b0, comb2[LOW +: WIDTH]} - {1'b0, previous3} - {{WIDTH{1'b0}}, borrow3};
            wire [WIDTH:0]   comb4_next = {1'b0, comb3[LOW +: WIDTH]} - {1'b0, previous4} - {{WIDTH{1'b0}}, borrow4};

            always @(posedge clk) begin
                if (active[segment]) begin
                    delay1[LOW +: WIDTH] <= state_next[WIDTH-1:0];
                    comb1[LOW +: WIDTH] <= comb1_next[WIDTH-1:0];
                end
                if (active[segment + 1]) begin
                    delay2[LOW +: WIDTH] <= comb1[LOW +: WIDTH];
                    comb2[LOW +: WIDTH] <= comb2_next[WIDTH-1:0];
                end
                if (active[segment + 2]) begin
                    delay3[LOW +: WIDTH] <= comb2[LOW +: WIDTH];
                    comb3[LOW +: WIDTH] <= comb3_next[WIDTH-1:0];
                end
                if (active[segment + 3]) begin
                    delay4[LOW +: WIDTH] <= comb3[LOW +: WIDTH];
                end
            end

            // The top segment's carries leave the 30 bits.
            if (segment < 3) begin : carries
                always @(posedge clk) begin
                    if (active[segment]) begin
                        state_carries[segment] <= state_next[WIDTH];
                        comb1_carries[2 * segment +: 2] <= comb1_next[WIDTH+1:WIDTH];
                    end
                    if (active[segment + 1]) begin
                        comb2_borrows[segment] <= comb2_next[WIDTH];
                    end
                    if (active[segment + 2]) begin
                        comb3_borrows[segment] <= comb3_next[WIDTH];
                    end
                    if (active[segment + 3]) begin
                        comb4_borrows[segment] <= comb4_next[WIDTH];
                    end
                end
            end

            // w = comb4 >>> 14 takes bits 15:14 and 23:16 from the middle segments.
            if (segment == 1) begin : second
                always @(posedge clk) begin
                    if (active[4]) begin
                        comb4_upper[1:0] <= comb4_next[7:6];
                    end
                end
            end

            if (segment == 2) begin : third
                always @(posedge clk) begin
                    if (active[5]) begin
                        comb4_upper[9:2] <= comb4_next[7:0];
                    end
                end
            end

            if (segment == 3) begin : top
                always @(posedge clk) begin
                    if (active[6]) begin
                        w <= {comb4_next[5:0], comb4_upper};
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_first <= 1'b0;
        end else begin
            w_valid <= active[6];
            w_first <= active_first[6];
        end
    end

endmodule
