// Phase unwrap, ideal chirp phase and scaled phase error of each point.
// The unwrapped phase keeps the new 16-bit phase as its lower half, and its
// upper half counts the wraps, one up or down when a step crosses zero. The
// ideal phase, a 48-bit double accumulator, and the reference point's raw
// error are taken off it in two 16-bit halves, the upper half a cycle later.
// The reference is point 0 for the first twelve points and point 12 from
// there on. The error is shifted right by ERR_SHIFT and saturated. Points 0
// to 2047 are counted from phase_first, and later phases are ignored.
module phase_unwrap (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               phase_valid,
    input  wire               phase_first,
    input  wire        [15:0] phase,
    input  wire        [31:0] start_freq,
    input  wire        [31:0] chirp_rate,
    input  wire        [3:0]  err_shift,
    output reg                point_valid,
    output reg         [10:0] point_index,
    output reg  signed [15:0] point_error
);

    // Point count
    // count[11] set means that the sweep's 2,048 points are out.
    reg  [11:0] count;

    wire accept = phase_valid & (phase_first | ~count[11]);
    wire [10:0] index = phase_first ? 11'd0 : count[10:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 12'h800;
        end else if (accept) begin
            count <= {1'b0, index} + 12'd1;
        end
    end

    // 16-bit sums with the carry out, made in two 8-bit halves, the upper
    // one for both carries into it, so no carry chain is longer than 8 bits
    function [16:0] sum16;
        input [15:0] a;
        input [15:0] b;
        input        carry_in;
        reg   [8:0]  low;
        reg   [8:0]  high_plain;
        reg   [8:0]  high_carried;
        begin
            low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'd0, carry_in};
            high_plain = {1'b0, a[15:8]} + {1'b0, b[15:8]};
            high_carried = {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1;
            sum16 = {low[8] ? high_carried : high_plain, low[7:0]};
        end
    endfunction

    // Phase step
    // The upper half of the unwrapped phase moves by the borrow of the new
    // phase less the last one, less the sign of that step.
    reg  [15:0] last_phase;
    reg  [10:0] step_index;
    reg         step_up;
    reg         step_down;
    reg         step_valid;
    reg         step_first;

    wire [16:0] difference = sum16(phase, ~last_phase, 1'b1);
    wire        wrap_back = ~difference[16];
    wire        negative_step = difference[15];

    always @(posedge clk) begin
        if (accept) begin
            last_phase <= phase;
            step_index <= index;
            step_up <= wrap_back & ~negative_step;
            step_down <= ~wrap_back & negative_step;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_first <= 1'b0;
        end else begin
            step_valid <= accept;
            step_first <= accept & phase_first;
        end
    end

    // Ideal phase
    // Phi and f step once a point, after the point has read Phi, in six
    // 8-bit parts on consecutive cycles with the carries held between them.
    // part is one-hot in the part that steps.
    reg [47:0] ideal;
    reg [47:0] frequency;
    reg        ideal_carry;
    reg        frequency_carry;
    reg [5:0]  part;

    wire [47:0] rate = {{16{chirp_rate[31]}}, chirp_rate};
    reg  [7:0]  ideal_part;
    reg  [7:0]  frequency_part;
    reg  [7:0]  rate_part;
    integer     k;

    always @(*) begin
        ideal_part = 8'd0;
        frequency_part = 8'd0;
        rate_part = 8'd0;
        for (k = 0; k < 6; k = k + 1) begin
            ideal_part = ideal_part | ({8{part[k]}} & ideal[8 * k +: 8]);
            frequency_part = frequency_part | ({8{part[k]}} & frequency[8 * k +: 8]);
            rate_part = rate_part | ({8{part[k]}} & rate[8 * k +: 8]);
        end
    end

    wire [8:0]  ideal_next = {1'b0, ideal_part} + {1'b0, frequency_part} + {8'd0, ideal_carry & ~part[0]};
    wire [8:0]  frequency_next = {1'b0, frequency_part} + {1'b0, rate_part} + {8'd0, frequency_carry & ~part[0]};

    // The sweep's first point clears Phi as it is accepted, so that its
    // differences read Phi[0] = 0 in the cycles after.
    wire start = accept & phase_first;

    always @(posedge clk) begin
        if (start) begin
            ideal <= 48'd0;
            frequency <= {16'd0, start_freq};
        end else begin
            for (k = 0; k < 6; k = k + 1) begin
                if (part[k]) begin
                    ideal[8 * k +: 8] <= ideal_next[7:0];
                    frequency[8 * k +: 8] <= frequency_next[7:0];
                end
            end
        end
        if (part != 6'd0) begin
            ideal_carry <= ideal_next[8];
            frequency_carry <= frequency_next[8];
        end
    end

    // Unwrapped upper half and the lower half of the differences
    // relative = u - Phi[47:16] - reference and raw = u - Phi[47:16], each
    // with the subtrahends inverted and the +1s added, so the lower half hands
    // a carry of 0 to 2 to the upper one.
    reg  [31:0] reference;
    reg  [15:0] unwrapped_high;
    reg  [15:0] relative_low;
    reg  [1:0]  relative_carry;
    reg  [15:0] raw_low;
    reg         raw_carry;
    reg  [10:0] low_index;
    reg         low_valid;

    // The three terms of the relative error pass a carry-save step, whose
    // free lowest carry bit and the carry-in take the two +1s.
    wire [15:0] ideal_lower = ideal[31:16];
    wire [15:0] low_terms = last_phase ^ ~ideal_lower ^ ~reference[15:0];
    wire [15:0] low_carries = (last_phase & ~ideal_lower) | (last_phase & ~reference[15:0])
                            | (~ideal_lower & ~reference[15:0]);
    wire [16:0] relative_low_total = sum16(low_terms, {low_carries[14:0], 1'b1}, 1'b1);
    wire [16:0] raw_low_total = sum16(last_phase, ~ideal_lower, 1'b1);
    wire [16:0] unwrapped_next = sum16(unwrapped_high, {16{step_down}}, step_up);

    always @(posedge clk) begin
        if (step_valid) begin
            unwrapped_high <= step_first ? 16'd0 : unwrapped_next[15:0];
            relative_low <= relative_low_total[15:0];
            relative_carry <= {low_carries[15] & relative_low_total[16], low_carries[15] ^ relative_low_total[16]};
            raw_low <= raw_low_total[15:0];
            raw_carry <= raw_low_total[16];
            low_index <= step_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            part <= 6'd0;
        end else begin
            low_valid <= step_valid;
            part <= {part[4:0], low_valid};
        end
    end

    // Upper half and the reference
    // Points 0 and 12 become the reference and have zero error themselves.
    reg  [31:0] relative;
    reg  [10:0] relative_index;
    reg         relative_valid;

    wire [15:0] ideal_upper = ideal[47:32];
    wire [15:0] high_terms = unwrapped_high ^ ~ideal_upper ^ ~reference[31:16];
    wire [15:0] high_carries = (unwrapped_high & ~ideal_upper) | (unwrapped_high & ~reference[31:16])
                             | (~ideal_upper & ~reference[31:16]);
    wire [16:0] relative_high = sum16(high_terms, {high_carries[14:0], relative_carry[1] | relative_carry[0]},
                                      relative_carry[1]);
    wire [16:0] raw_high = sum16(unwrapped_high, ~ideal_upper, raw_carry);
    wire        new_reference = (low_index == 11'd0) | (low_index == 11'd12);

    always @(posedge clk) begin
        if (low_valid) begin
            relative <= new_reference ? 32'd0 : {relative_high[15:0], relative_low};
            relative_index <= low_index;
            if (new_reference) begin
                reference <= {raw_high[15:0], raw_low};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            relative_valid <= 1'b0;
        end else begin
            relative_valid <= low_valid;
        end
    end

    // Scale and saturate
    wire signed [31:0] scaled = $signed(relative) >>> err_shift;
    wire fits = (scaled[31:15] == 17'h00000) | (scaled[31:15] == 17'h1ffff);
    wire [15:0] limit = scaled[31] ? 16'h8000 : 16'h7fff;

    always @(posedge clk) begin
        if (relative_valid) begin
            point_error <= fits ? scaled[15:0] : limit;
            point_index <= relative_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= relative_valid;
        end
    end

endmodule
