// Fourth-order CIC decimator by 16, two input samples a cycle.
// Each integrator stage carries its pair as the first sample and the pair's
// sum, so that its state loop is one 30-bit add a cycle, and passes on the
// pair (s + a0, 2s + 2a0 + a1) in the same form. The states start from zero
// at the first pair of a sweep. At the end of each eight-cycle slot the last
// state enters four combs in a row, and the top 16 bits of the fourth are w.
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

    // Pair sum
    reg [29:0] input_sample;
    reg [29:0] input_sum;
    reg        input_first;
    reg        input_end;
    reg        input_end_first;

    always @(posedge clk) begin
        input_sample <= {{16{a0[13]}}, a0};
        input_sum <= {{16{a0[13]}}, a0} + {{16{a1[13]}}, a1};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_first <= 1'b0;
            input_end <= 1'b0;
            input_end_first <= 1'b0;
        end else begin
            input_first <= first_in;
            input_end <= slot_end;
            input_end_first <= slot_end & first_slot;
        end
    end

    // Integrators
    wire [29:0] pair_sample [0:3];
    wire [29:0] pair_sum [0:3];
    wire        pair_first [0:4];
    wire        pair_end [0:4];
    wire        pair_end_first [0:4];
    wire [29:0] last_state;

    assign pair_sample[0] = input_sample;
    assign pair_sum[0] = input_sum;
    assign pair_first[0] = input_first;
    assign pair_end[0] = input_end;
    assign pair_end_first[0] = input_end_first;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : integrator
            reg  [29:0] state;
            reg         first_out;
            reg         end_out;
            reg         end_first_out;

            wire [29:0] base = pair_first[stage] ? 30'd0 : state;

            always @(posedge clk) begin
                state <= base + pair_sum[stage];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    first_out <= 1'b0;
                    end_out <= 1'b0;
                    end_first_out <= 1'b0;
                end else begin
                    first_out <= pair_first[stage];
                    end_out <= pair_end[stage];
                    end_first_out <= pair_end_first[stage];
                end
            end

            assign pair_first[stage + 1] = first_out;
            assign pair_end[stage + 1] = end_out;
            assign pair_end_first[stage + 1] = end_first_out;

            if (stage < 3) begin : forward
                reg [29:0] sample_out;
                reg [29:0] sum_out;

                always @(posedge clk) begin
                    sample_out <= base + pair_sample[stage];
                    sum_out <= {base[28:0], 1'b0} + pair_sample[stage] + pair_sum[stage];
                end

                assign pair_sample[stage + 1] = sample_out;
                assign pair_sum[stage + 1] = sum_out;
            end else begin : last
                assign last_state = state;
            end
        end
    endgenerate

    // Combs
    reg [29:0] comb1;
    reg [29:0] comb2;
    reg [29:0] comb3;
    reg [29:0] delay1;
    reg [29:0] delay2;
    reg [29:0] delay3;
    reg [29:0] delay4;
    reg        comb1_valid;
    reg        comb2_valid;
    reg        comb3_valid;
    reg        comb1_first;
    reg        comb2_first;
    reg        comb3_first;

    wire [29:0] previous1 = pair_end_first[4] ? 30'd0 : delay1;
    wire [29:0] previous2 = comb1_first ? 30'd0 : delay2;
    wire [29:0] previous3 = comb2_first ? 30'd0 : delay3;
    wire [29:0] previous4 = comb3_first ? 30'd0 : delay4;
    wire [29:0] comb4 = comb3 - previous4;

    always @(posedge clk) begin
        if (pair_end[4]) begin
            comb1 <= last_state - previous1;
            delay1 <= last_state;
        end
        if (comb1_valid) begin
            comb2 <= comb1 - previous2;
            delay2 <= comb1;
        end
        if (comb2_valid) begin
            comb3 <= comb2 - previous3;
            delay3 <= comb2;
        end
        if (comb3_valid) begin
            w <= comb4[29:14];
            delay4 <= comb3;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            comb1_valid <= 1'b0;
            comb2_valid <= 1'b0;
            comb3_valid <= 1'b0;
            comb1_first <= 1'b0;
            comb2_first <= 1'b0;
            comb3_first <= 1'b0;
            w_valid <= 1'b0;
            w_first <= 1'b0;
        end else begin
            comb1_valid <= pair_end[4];
            comb2_valid <= comb1_valid;
            comb3_valid <= comb2_valid;
            comb1_first <= pair_end_first[4];
            comb2_first <= comb1_first;
            comb3_first <= comb2_first;
            w_valid <= comb3_valid;
            w_first <= comb3_first;
        end
    end

endmodule
