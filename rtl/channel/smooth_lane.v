// One update lane. It takes the 7-tap antisymmetric slope of the phase error
// around its centre, applies the loop gain, the rate and offset deltas and the
// limit to 0 .. 65535, and gives the new code six cycles after its taps. Near the
// ends of the record a lane's point uses the slope of another lane's centre, so the
// slope leaves on slope and the chosen one comes back on slope_select.
module smooth_lane (
    input  wire        clk,
    input  wire        init,
    input  wire [15:0] coef_a1,
    input  wire [15:0] coef_a2,
    input  wire [15:0] coef_a3,
    input  wire [15:0] loop_gain,
    input  wire [15:0] rate,
    input  wire [16:0] offset,
    input  wire [15:0] tap_minus3,
    input  wire [15:0] tap_minus2,
    input  wire [15:0] tap_minus1,
    input  wire [15:0] tap_plus1,
    input  wire [15:0] tap_plus2,
    input  wire [15:0] tap_plus3,
    output wire [15:0] slope,
    input  wire [15:0] slope_select,
    input  wire [11:0] ramp_index,
    input  wire [15:0] old_code,
    output wire [15:0] new_code
);

    // Tap differences
    reg [16:0] difference1;
    reg [16:0] difference2;
    reg [16:0] difference3;

    always @(posedge clk) begin
        difference1 <= {tap_plus1[15], tap_plus1} - {tap_minus1[15], tap_minus1};
        difference2 <= {tap_plus2[15], tap_plus2} - {tap_minus2[15], tap_minus2};
        difference3 <= {tap_plus3[15], tap_plus3} - {tap_minus3[15], tap_minus3};
    end

    // Coefficient products, each difference split at bit 8 to keep the multiplies short
    reg [23:0] product1_low;
    reg [23:0] product2_low;
    reg [23:0] product3_low;
    reg [24:0] product1_high;
    reg [24:0] product2_high;
    reg [24:0] product3_high;

    always @(posedge clk) begin
        product1_low <= $signed(coef_a1) * $signed({1'b0, difference1[7:0]});
        product2_low <= $signed(coef_a2) * $signed({1'b0, difference2[7:0]});
        product3_low <= $signed(coef_a3) * $signed({1'b0, difference3[7:0]});
        product1_high <= $signed(coef_a1) * $signed(difference1[16:8]);
        product2_high <= $signed(coef_a2) * $signed(difference2[16:8]);
        product3_high <= $signed(coef_a3) * $signed(difference3[16:8]);
    end

    // Slope sum s and d = sat16(s >>> 8)
    reg [33:0] slope_sum;

    always @(posedge clk) begin
        slope_sum <= {{10{product1_low[23]}}, product1_low}
                   + {{10{product2_low[23]}}, product2_low}
                   + {{10{product3_low[23]}}, product3_low}
                   + {product1_high[24], product1_high, 8'd0}
                   + {product2_high[24], product2_high, 8'd0}
                   + {product3_high[24], product3_high, 8'd0};
    end

    assign slope = (slope_sum[33:23] == 11'h000 || slope_sum[33:23] == 11'h7FF) ? slope_sum[23:8]
                 : (slope_sum[33] ? 16'h8000 : 16'h7FFF);

    // Loop gain and ramp
    reg [15:0] slope_held;

    always @(posedge clk) begin
        slope_held <= slope_select;
    end

    wire [31:0] gain_product = $signed(loop_gain) * $signed(slope_held);
    wire [27:0] ramp_product = $signed(rate) * $signed(ramp_index);

    reg [19:0] correction;
    reg [19:0] ramp;

    // The init ramp is (RAMP_STEP * n) >>> 8, the update's (delta_rate * m) >>> 11.
    always @(posedge clk) begin
        correction <= gain_product[31:12];
        ramp <= init ? ramp_product[27:8] : {{3{ramp_product[27]}}, ramp_product[27:11]};
    end

    // New code
    reg [21:0] code_sum;

    always @(posedge clk) begin
        code_sum <= {6'd0, old_code}
                  - {{2{correction[19]}}, correction}
                  + {{2{ramp[19]}}, ramp}
                  + {{5{offset[16]}}, offset};
    end

    assign new_code = code_sum[21] ? 16'h0000 : ((code_sum[20:16] != 5'd0) ? 16'hFFFF : code_sum[15:0]);

endmodule
