// Phase unwrap, ideal chirp phase and scaled phase error of each point.
// The 16-bit phase is extended to 32 bits by adding each wrapped step, and
// the ideal phase, a 48-bit double accumulator, is taken off it. The error is
// taken relative to point 0 for the first twelve points and to point 12 from
// there on, shifted right by ERR_SHIFT and saturated. Points 0 to 2047 are
// counted from phase_first, and later phases are ignored.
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

    // Phase step
    reg        [15:0] last_phase;
    reg        [15:0] step;
    reg        [10:0] step_index;
    reg               step_valid;
    reg               step_first;

    always @(posedge clk) begin
        if (accept) begin
            last_phase <= phase;
            step <= phase - last_phase;
            step_index <= index;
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

    // Unwrapped phase
    reg        [31:0] unwrapped;
    reg        [10:0] unwrapped_index;
    reg               unwrapped_valid;

    always @(posedge clk) begin
        if (step_valid) begin
            unwrapped <= step_first ? {16'd0, last_phase} : unwrapped + {{16{step[15]}}, step};
            unwrapped_index <= step_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            unwrapped_valid <= 1'b0;
        end else begin
            unwrapped_valid <= step_valid;
        end
    end

    // Ideal phase
    // Phi and f step once a point, so each 48-bit add is split into two
    // 24-bit halves in consecutive cycles, with the carry held between them.
    // Phi[n] is read in the cycle of unwrapped_valid, as its low half steps.
    reg [47:0] ideal;
    reg [47:0] frequency;
    reg        ideal_carry;
    reg        frequency_carry;
    reg        high_half;

    wire [47:0] rate = {{16{chirp_rate[31]}}, chirp_rate};
    wire [24:0] ideal_low = {1'b0, ideal[23:0]} + {1'b0, frequency[23:0]};
    wire [24:0] frequency_low = {1'b0, frequency[23:0]} + {1'b0, rate[23:0]};

    always @(posedge clk) begin
        if (step_first) begin
            ideal <= 48'd0;
            frequency <= {16'd0, start_freq};
        end else if (unwrapped_valid) begin
            ideal[23:0] <= ideal_low[23:0];
            ideal_carry <= ideal_low[24];
            frequency[23:0] <= frequency_low[23:0];
            frequency_carry <= frequency_low[24];
        end else if (high_half) begin
            ideal[47:24] <= ideal[47:24] + frequency[47:24] + {23'd0, ideal_carry};
            frequency[47:24] <= frequency[47:24] + rate[47:24] + {23'd0, frequency_carry};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            high_half <= 1'b0;
        end else begin
            high_half <= unwrapped_valid;
        end
    end

    // Raw error
    reg        [31:0] raw;
    reg        [10:0] raw_index;
    reg               raw_valid;

    always @(posedge clk) begin
        if (unwrapped_valid) begin
            raw <= unwrapped - ideal[47:16];
            raw_index <= unwrapped_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= unwrapped_valid;
        end
    end

    // Relative error
    reg        [31:0] reference;
    reg        [31:0] relative;
    reg        [10:0] relative_index;
    reg               relative_valid;

    wire new_reference = (raw_index == 11'd0) | (raw_index == 11'd12);

    always @(posedge clk) begin
        if (raw_valid) begin
            relative <= new_reference ? 32'd0 : raw - reference;
            relative_index <= raw_index;
            if (new_reference) begin
                reference <= raw;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            relative_valid <= 1'b0;
        end else begin
            relative_valid <= raw_valid;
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
