// Least-squares fit of a sweep's phase error. Each valid point adds m*e and q*e
// into two sums, with m and q stepped from point to point, and each sum is kept as
// a low and a high part whose carry is passed on at the next point, so that no
// stage needs a long adder. After point 2035 the closing stages scale the sums,
// round and limit them, and only those cycles clock the closing registers.
module lsq_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        point_valid,
    input  wire [10:0] point_index,
    input  wire [15:0] point_error,
    output reg         fit_valid,
    output reg  [23:0] fit_offset,
    output reg  [23:0] fit_rate
);

    // Valid points and the terms of the first one
    localparam [10:0] FIRST_POINT = 11'd12;
    localparam [10:0] LAST_POINT = 11'd2035;
    localparam [11:0] M_FIRST = -12'sd2023;
    localparam [22:0] Q_FIRST = 23'd2727004;

    // Scale constants in 11-bit halves: 3258964 = 1591 * 2048 + 596, 3128169 = 1527 * 2048 + 873
    localparam [11:0] OFFSET_SCALE_HIGH = 12'd1591;
    localparam [11:0] OFFSET_SCALE_LOW = 12'd596;
    localparam [11:0] RATE_SCALE_HIGH = 12'd1527;
    localparam [11:0] RATE_SCALE_LOW = 12'd873;

    // Input register
    reg        input_first;
    reg        input_used;
    reg        input_last;
    reg [15:0] input_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_first <= 1'b0;
            input_used <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_first <= point_valid & (point_index == 11'd0);
            input_used <= point_valid & (point_index >= FIRST_POINT) & (point_index <= LAST_POINT);
            input_last <= point_valid & (point_index == LAST_POINT);
        end
    end

    always @(posedge clk) begin
        if (point_valid) begin
            input_error <= point_error;
        end
    end

    // Index terms, m = 2n - 2047 and q = m^2 - 1365525, ready for the next valid point
    reg [11:0] m_term;
    reg [22:0] q_term;

    wire [22:0] q_step = {{9{m_term[11]}}, m_term, 2'b00} + 23'd4;

    always @(posedge clk) begin
        if (!rst_n || input_first) begin
            m_term <= M_FIRST;
            q_term <= Q_FIRST;
        end else if (input_used) begin
            m_term <= m_term + 12'd2;
            q_term <= q_term + q_step;
        end
    end

    // Products, q*e in two parts: q[11:0] unsigned and q[22:12] signed
    wire signed [27:0] m_product = $signed(m_term) * $signed(input_error);
    wire signed [27:0] q_low_product = $signed(input_error) * $signed({1'b0, q_term[11:0]});
    wire signed [26:0] q_high_product = $signed(input_error) * $signed(q_term[22:12]);

    reg        product_first;
    reg        product_used;
    reg        product_last;
    reg [27:0] product_m;
    reg [27:0] product_q_low;
    reg [26:0] product_q_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_first <= 1'b0;
            product_used <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_first <= input_first;
            product_used <= input_used;
            product_last <= input_last;
        end
    end

    always @(posedge clk) begin
        if (input_used) begin
            product_m <= m_product;
            product_q_low <= q_low_product;
            product_q_high <= q_high_product;
        end
    end

    // Sums. S1 = sum1_high * 2^20 + sum1_low and S2 = sum2_high * 2^26 + sum2_low,
    // where the top bits of each low part are the carries still owed to the high part.
    reg [20:0] sum1_low;
    reg [19:0] sum1_high;
    reg [27:0] sum2_low;
    reg [24:0] sum2_high;
    reg        sums_last;

    always @(posedge clk) begin
        if (!rst_n || product_first) begin
            sum1_low <= 21'd0;
            sum1_high <= 20'd0;
            sum2_low <= 28'd0;
            sum2_high <= 25'd0;
        end else if (product_used) begin
            sum1_low <= {1'b0, sum1_low[19:0]} + {1'b0, product_m[19:0]};
            sum1_high <= sum1_high + {{12{product_m[27]}}, product_m[27:20]} + {19'd0, sum1_low[20]};
            sum2_low <= {2'b00, sum2_low[25:0]}
                      + {2'b00, product_q_low[25:0]}
                      + {2'b00, product_q_high[13:0], 12'd0};
            sum2_high <= sum2_high
                       + {{23{product_q_low[27]}}, product_q_low[27:26]}
                       + {{12{product_q_high[26]}}, product_q_high[26:14]}
                       + {23'd0, sum2_low[27:26]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sums_last <= 1'b0;
        end else begin
            sums_last <= product_last;
        end
    end

    // Closing stages, clocked only in their three cycles
    reg  scale_last;
    reg  round_last;
    wire close_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            scale_last <= 1'b0;
            round_last <= 1'b0;
            fit_valid <= 1'b0;
        end else begin
            scale_last <= sums_last;
            round_last <= scale_last;
            fit_valid <= round_last;
        end
    end

    clock_gate u_close_gate (
        .clk(clk),
        .enable(sums_last | scale_last | round_last | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(close_clk)
    );

    // Scaling, each part of a sum times each half of its constant
    wire signed [12:0] offset_scale_high = $signed({1'b0, OFFSET_SCALE_HIGH});
    wire signed [12:0] offset_scale_low = $signed({1'b0, OFFSET_SCALE_LOW});
    wire signed [12:0] rate_scale_high = $signed({1'b0, RATE_SCALE_HIGH});
    wire signed [12:0] rate_scale_low = $signed({1'b0, RATE_SCALE_LOW});

    reg [30:0] offset_low_by_low;
    reg [31:0] offset_low_by_high;
    reg [29:0] offset_high_by_low;
    reg [30:0] offset_high_by_high;
    reg [37:0] rate_low_by_low;
    reg [38:0] rate_low_by_high;
    reg [34:0] rate_high_by_low;
    reg [35:0] rate_high_by_high;

    always @(posedge close_clk) begin
        offset_low_by_low <= sum1_low * OFFSET_SCALE_LOW[9:0];
        offset_low_by_high <= sum1_low * OFFSET_SCALE_HIGH[10:0];
        offset_high_by_low <= $signed(sum1_high) * offset_scale_low;
        offset_high_by_high <= $signed(sum1_high) * offset_scale_high;
        rate_low_by_low <= sum2_low * RATE_SCALE_LOW[9:0];
        rate_low_by_high <= sum2_low * RATE_SCALE_HIGH[10:0];
        rate_high_by_low <= $signed(sum2_high) * rate_scale_low;
        rate_high_by_high <= $signed(sum2_high) * rate_scale_high;
    end

    // Rounding. The parts below the cut (bit 36 of the offset, bit 46 of the rate)
    // are added with the rounding bit, and only their carry goes on.
    wire [37:0] offset_below = {7'd0, offset_low_by_low}
                             + {2'b00, offset_low_by_high[24:0], 11'd0}
                             + {2'b00, offset_high_by_low[15:0], 20'd0}
                             + {2'b00, offset_high_by_high[4:0], 31'd0}
                             + {2'b00, 1'b1, 35'd0};
    wire [47:0] rate_below = {10'd0, rate_low_by_low}
                           + {2'b00, rate_low_by_high[34:0], 11'd0}
                           + {2'b00, rate_high_by_low[19:0], 26'd0}
                           + {2'b00, rate_high_by_high[8:0], 37'd0}
                           + {2'b00, 1'b1, 45'd0};

    reg [1:0]  offset_carry;
    reg [6:0]  offset_above_a;
    reg [13:0] offset_above_b;
    reg [25:0] offset_above_c;
    reg [1:0]  rate_carry;
    reg [3:0]  rate_above_a;
    reg [14:0] rate_above_b;
    reg [26:0] rate_above_c;

    always @(posedge close_clk) begin
        offset_carry <= offset_below[37:36];
        offset_above_a <= offset_low_by_high[31:25];
        offset_above_b <= offset_high_by_low[29:16];
        offset_above_c <= offset_high_by_high[30:5];
        rate_carry <= rate_below[47:46];
        rate_above_a <= rate_low_by_high[38:35];
        rate_above_b <= rate_high_by_low[34:20];
        rate_above_c <= rate_high_by_high[35:9];
    end

    // Outputs, limited to 24 bits
    wire [27:0] offset_sum = {21'd0, offset_above_a}
                           + {{14{offset_above_b[13]}}, offset_above_b}
                           + {{2{offset_above_c[25]}}, offset_above_c}
                           + {26'd0, offset_carry};
    wire [27:0] rate_sum = {24'd0, rate_above_a}
                         + {{13{rate_above_b[14]}}, rate_above_b}
                         + {rate_above_c[26], rate_above_c}
                         + {26'd0, rate_carry};

    function [23:0] limit24;
        input [27:0] value;
        begin
            if (value[27:23] == 5'b00000 || value[27:23] == 5'b11111) begin
                limit24 = value[23:0];
            end else if (value[27]) begin
                limit24 = 24'h800000;
            end else begin
                limit24 = 24'h7FFFFF;
            end
        end
    endfunction

    always @(posedge close_clk) begin
        if (!rst_n) begin
            fit_offset <= 24'd0;
            fit_rate <= 24'd0;
        end else if (round_last) begin
            fit_offset <= limit24(offset_sum);
            fit_rate <= limit24(rate_sum);
        end
    end

endmodule
