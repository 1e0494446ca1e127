// Symmetric 15-tap compensation filter for I and Q, one multiply a cycle each.
// A 14-word delay line holds w[n+6] down to w[n-7]. In the eight cycles of a
// slot we add the symmetric pairs of taps 1 to 6 and the centre tap and
// multiply them one by one, and the pair of tap 0, which holds the newest
// word, goes last, straight from the input as w[n+7] arrives.
module comp_filter (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               w_valid,
    input  wire               w_first,
    input  wire signed [15:0] wi,
    input  wire signed [15:0] wq,
    output reg                y_valid,
    output reg                y_first,
    output reg  signed [15:0] yi,
    output reg  signed [15:0] yq
);

    // Delay line
    reg [15:0] line_i [0:13];
    reg [15:0] line_q [0:13];

    integer tap;

    always @(posedge clk) begin
        if (w_valid) begin
            line_i[0] <= wi;
            line_q[0] <= wq;
            for (tap = 1; tap < 14; tap = tap + 1) begin
                line_i[tap] <= w_first ? 16'd0 : line_i[tap - 1];
                line_q[tap] <= w_first ? 16'd0 : line_q[tap - 1];
            end
        end
    end

    // Schedule
    // step runs 1 to 7 after each w_valid and then rests at 0. Points before
    // y[0] are not emitted, so fill counts the words after w_first up to 7.
    reg  [2:0] step;
    reg  [2:0] fill;

    wire emit = w_valid & ~w_first & fill[2] & fill[1];
    wire emit_first = emit & ~fill[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 3'd0;
            fill <= 3'd0;
        end else begin
            if (w_valid) begin
                step <= 3'd1;
            end else if (step != 3'd0) begin
                step <= step + 3'd1;
            end
            if (w_valid & w_first) begin
                fill <= 3'd0;
            end else if (w_valid & (fill != 3'd7)) begin
                fill <= fill + 3'd1;
            end
        end
    end

    // Pre-add
    reg [15:0] upper_i;
    reg [15:0] upper_q;
    reg [15:0] lower_i;
    reg [15:0] lower_q;
    reg [15:0] coefficient;

    always @(*) begin
        if (w_valid) begin
            upper_i = wi;
            upper_q = wq;
            lower_i = line_i[13];
            lower_q = line_q[13];
            coefficient = 16'd341;
        end else begin
            case (step)
                3'd1: begin
                    upper_i = line_i[0];
                    upper_q = line_q[0];
                    lower_i = line_i[12];
                    lower_q = line_q[12];
                    coefficient = -16'sd979;
                end
                3'd2: begin
                    upper_i = line_i[1];
                    upper_q = line_q[1];
                    lower_i = line_i[11];
                    lower_q = line_q[11];
                    coefficient = 16'd194;
                end
                3'd3: begin
                    upper_i = line_i[2];
                    upper_q = line_q[2];
                    lower_i = line_i[10];
                    lower_q = line_q[10];
                    coefficient = 16'd2576;
                end
                3'd4: begin
                    upper_i = line_i[3];
                    upper_q = line_q[3];
                    lower_i = line_i[9];
                    lower_q = line_q[9];
                    coefficient = -16'sd2562;
                end
                3'd5: begin
                    upper_i = line_i[4];
                    upper_q = line_q[4];
                    lower_i = line_i[8];
                    lower_q = line_q[8];
                    coefficient = -16'sd5028;
                end
                3'd6: begin
                    upper_i = line_i[5];
                    upper_q = line_q[5];
                    lower_i = line_i[7];
                    lower_q = line_q[7];
                    coefficient = 16'd10386;
                end
                default: begin
                    upper_i = line_i[6];
                    upper_q = line_q[6];
                    lower_i = 16'd0;
                    lower_q = 16'd0;
                    coefficient = 16'd22906;
                end
            endcase
        end
    end

    reg signed [16:0] pair_i;
    reg signed [16:0] pair_q;
    reg signed [15:0] pair_coefficient;
    reg               pair_valid;
    reg               pair_opens;
    reg               pair_closes;
    reg               pair_first;

    always @(posedge clk) begin
        pair_i <= $signed({upper_i[15], upper_i}) + $signed({lower_i[15], lower_i});
        pair_q <= $signed({upper_q[15], upper_q}) + $signed({lower_q[15], lower_q});
        pair_coefficient <= coefficient;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_opens <= 1'b0;
            pair_closes <= 1'b0;
            pair_first <= 1'b0;
        end else begin
            pair_valid <= w_valid | (step != 3'd0);
            pair_opens <= ~w_valid & (step == 3'd1);
            pair_closes <= emit;
            pair_first <= emit_first;
        end
    end

    // Multiply
    reg signed [32:0] product_i;
    reg signed [32:0] product_q;
    reg               product_valid;
    reg               product_opens;
    reg               product_closes;
    reg               product_first;

    always @(posedge clk) begin
        product_i <= pair_i * pair_coefficient;
        product_q <= pair_q * pair_coefficient;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_opens <= 1'b0;
            product_closes <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= pair_valid;
            product_opens <= pair_opens;
            product_closes <= pair_closes;
            product_first <= pair_first;
        end
    end

    // Accumulate
    reg signed [32:0] sum_i;
    reg signed [32:0] sum_q;
    reg               sum_done;
    reg               sum_first;

    always @(posedge clk) begin
        if (product_valid) begin
            sum_i <= (product_opens ? 33'sd0 : sum_i) + product_i;
            sum_q <= (product_opens ? 33'sd0 : sum_q) + product_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            sum_done <= product_closes;
            sum_first <= product_first;
        end
    end

    // Scale and saturate
    wire fits_i = (sum_i[32:30] == 3'b000) | (sum_i[32:30] == 3'b111);
    wire fits_q = (sum_q[32:30] == 3'b000) | (sum_q[32:30] == 3'b111);
    wire [15:0] limit_i = sum_i[32] ? 16'h8000 : 16'h7fff;
    wire [15:0] limit_q = sum_q[32] ? 16'h8000 : 16'h7fff;

    always @(posedge clk) begin
        if (sum_done) begin
            yi <= fits_i ? sum_i[30:15] : limit_i;
            yq <= fits_q ? sum_q[30:15] : limit_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y_first <= 1'b0;
        end else begin
            y_valid <= sum_done;
            y_first <= sum_first;
        end
    end

endmodule
