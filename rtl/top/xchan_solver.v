// Cross-channel solver
// When all six channels present a fit in the same cycle, the fits, LASER_ENABLE and the
// gains are captured. For offset and rate alike, delta_k = (G * (mean - fit_k)) >>> 24 is
// formed as (G * mean - G * fit_k) >>> 24: while the mean of the enabled fits goes through
// the reciprocal of their count, two shared multipliers make the six G * fit_k over three
// cycles. delta_valid rises 7 cycles after the fits, and the datapath clocks run only then.
module xchan_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // fits, channel k in bits 24k+23..24k
    input  wire [5:0]   fit_valid,
    input  wire [143:0] fit_offset,
    input  wire [143:0] fit_rate,

    input  wire [5:0]   laser_enable,
    input  wire [15:0]  gain_offset,
    input  wire [15:0]  gain_rate,

    // deltas, channel k in bits 16k+15..16k
    output wire         delta_valid,
    output wire [95:0]  delta_offset,
    output wire [95:0]  delta_rate
);

    wire         start;
    reg  [7:1]   stage_valid;
    wire         capture_clk;
    wire         compute_clk;
    wire         pair_clk;
    wire         product_clk;
    reg  [5:0]   mask;
    reg  [31:0]  gains;
    reg  [287:0] fits;
    wire [2:0]   enabled_count;
    reg  [16:0]  reciprocal;
    reg  [16:0]  reciprocal_q;
    wire [191:0] deltas;

    assign start = &fit_valid;

    // Valid chain, on the free-running clock
    // stage_valid[i] is high in cycle i of a solve, cycle 0 being the capture.
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
        end else begin
            stage_valid <= {stage_valid[6:1], start};
        end
    end

    assign delta_valid = stage_valid[7];

    // Clock gates, held open in reset
    clock_gate u_capture_gate (
        .clk(clk),
        .enable(start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    clock_gate u_compute_gate (
        .clk(clk),
        .enable((|stage_valid[6:1]) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(compute_clk)
    );

    // The fit pair for the shared multipliers loads in cycles 0 to 2, and the product
    // chain shifts in cycles 2 to 4 and then holds the six products.
    clock_gate u_pair_gate (
        .clk(clk),
        .enable(start | (|stage_valid[2:1]) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(pair_clk)
    );

    clock_gate u_product_gate (
        .clk(clk),
        .enable((|stage_valid[4:2]) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    // Capture
    // These hold until the next solve, so later stages read them directly.
    always @(posedge capture_clk) begin
        mask  <= laser_enable;
        gains <= {gain_rate, gain_offset};
        fits  <= {fit_rate, fit_offset};
    end

    // Reciprocal of the enabled count, round(65536/c)
    assign enabled_count = {2'd0, mask[0]}
                         + {2'd0, mask[1]}
                         + {2'd0, mask[2]}
                         + {2'd0, mask[3]}
                         + {2'd0, mask[4]}
                         + {2'd0, mask[5]};

    always @(*) begin
        case (enabled_count)
            3'd1:    reciprocal = 17'd65536;
            3'd2:    reciprocal = 17'd32768;
            3'd3:    reciprocal = 17'd21845;
            3'd4:    reciprocal = 17'd16384;
            3'd5:    reciprocal = 17'd13107;
            3'd6:    reciprocal = 17'd10923;
            default: reciprocal = 17'd0;
        endcase
    end

    always @(posedge compute_clk) begin
        reciprocal_q <= reciprocal;
    end

    genvar q;
    genvar k;
    genvar j;

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_quantity
            wire [143:0]        fit_all;
            wire signed [15:0]  gain;
            wire [26:0]         masked_sum;
            reg  signed [26:0]  sum_q;
            reg  signed [35:0]  part_low_q;
            reg  signed [34:0]  part_high_q;
            wire [44:0]         rounded;
            reg  [24:0]         mean_q;
            reg  signed [28:0]  mean_low_q;
            reg  signed [27:0]  mean_high_q;
            reg  [40:0]         gain_mean_q;
            wire [47:0]         fit_in;
            reg  [47:0]         fit_pair;
            reg  [239:0]        products;

            assign fit_all = fits[144 * q +: 144];
            assign fit_in  = q ? fit_rate[47:0] : fit_offset[47:0];
            assign gain    = gains[16 * q +: 16];

            // Cycle 1: sum of the enabled fits
            assign masked_sum = (mask[0] ? {{3{fit_all[23]}},  fit_all[23:0]}    : 27'd0)
                              + (mask[1] ? {{3{fit_all[47]}},  fit_all[47:24]}   : 27'd0)
                              + (mask[2] ? {{3{fit_all[71]}},  fit_all[71:48]}   : 27'd0)
                              + (mask[3] ? {{3{fit_all[95]}},  fit_all[95:72]}   : 27'd0)
                              + (mask[4] ? {{3{fit_all[119]}}, fit_all[119:96]}  : 27'd0)
                              + (mask[5] ? {{3{fit_all[143]}}, fit_all[143:120]} : 27'd0);

            // Cycles 2 and 3: mean, (sum * R[c] + 2^15) >>> 16
            // The 27x17 product is split at bit 9 of R, and the two halves are added
            // with the rounding constant in the next cycle.
            assign rounded = {{9{part_low_q[35]}}, part_low_q}
                           + {part_high_q[34], part_high_q, 9'd0}
                           + 45'd32768;

            always @(posedge compute_clk) begin
                sum_q       <= masked_sum;
                part_low_q  <= sum_q * $signed({1'b0, reciprocal_q[8:0]});
                part_high_q <= sum_q * $signed({1'b0, reciprocal_q[16:9]});
                mean_q      <= rounded[40:16];
            end

            // Cycles 4 and 5: G * mean, split at bit 13 of the mean
            always @(posedge compute_clk) begin
                mean_low_q  <= gain * $signed({1'b0, mean_q[12:0]});
                mean_high_q <= gain * $signed(mean_q[24:13]);
                gain_mean_q <= {{12{mean_low_q[28]}}, mean_low_q} + {mean_high_q, 13'd0};
            end

            // Cycles 1 to 4: G * fit_k, two channels a cycle
            // Channels 0 and 1 are multiplied in cycle 1, 2 and 3 in cycle 2, 4 and 5 in
            // cycle 3, each pair from a register of its own, so that no select lies in
            // front of the multipliers. Each product is split at bit 12 of the fit and
            // added up in the following cycle. After cycle 4 the chain holds channels
            // 4 and 5 at its head and channels 0 and 1 at its end.
            always @(posedge pair_clk) begin
                if (start) begin
                    fit_pair <= fit_in;
                end else if (stage_valid[1]) begin
                    fit_pair <= fit_all[95:48];
                end else begin
                    fit_pair <= fit_all[143:96];
                end
            end

            for (j = 0; j < 2; j = j + 1) begin : g_lane
                wire [23:0]         fit;
                reg  signed [28:0]  fit_low_q;
                reg  signed [27:0]  fit_high_q;
                wire [39:0]         product;

                assign fit = fit_pair[24 * j +: 24];

                always @(posedge compute_clk) begin
                    fit_low_q  <= gain * $signed({1'b0, fit[11:0]});
                    fit_high_q <= gain * $signed(fit[23:12]);
                end

                assign product = {{11{fit_low_q[28]}}, fit_low_q} + {fit_high_q, 12'd0};

                always @(posedge product_clk) begin
                    products[40 * j +: 40]       <= product;
                    products[80 + 40 * j +: 40]  <= products[40 * j +: 40];
                    products[160 + 40 * j +: 40] <= products[80 + 40 * j +: 40];
                end
            end

            // Cycle 6: (G * mean - G * fit_k) >>> 24
            // The mean takes in the channel's own fit, so the distance is at most 5/6
            // of the fits' span (13,981,183 at six channels) and the result lies
            // within +-27,307. The 16-bit saturation of the formula never acts and
            // is left out.
            for (k = 0; k < 6; k = k + 1) begin : g_channel
                wire [39:0]  gain_fit;
                wire [40:0]  difference;
                reg  [15:0]  delta_q;

                assign gain_fit   = products[160 - 80 * (k / 2) + 40 * (k % 2) +: 40];
                assign difference = gain_mean_q - {gain_fit[39], gain_fit};

                always @(posedge compute_clk) begin
                    delta_q <= mask[k] ? difference[39:24] : 16'd0;
                end

                assign deltas[96 * q + 16 * k +: 16] = delta_q;
            end
        end
    endgenerate

    assign delta_offset = deltas[95:0];
    assign delta_rate   = deltas[191:96];

endmodule
