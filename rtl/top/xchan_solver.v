// Cross-channel solver
// When all six channels present a fit in the same cycle, the fits, LASER_ENABLE and the
// gains are captured, with a disabled channel's fit taken as zero. For offset and rate
// alike, delta_k = (G * (mean - fit_k)) >>> 24 is formed as (G * mean - G * fit_k) >>> 24.
// Every product is split into partial products of at most 27 by 6 or 16 by 7 bits, which
// are added up in the next cycle, so no stage holds more than one small multiply or one
// sum. delta_valid rises 7 cycles after the fits, and the datapath clocks run only then.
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
    wire [2:0]   enabled_count;
    reg  [16:0]  reciprocal;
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

    // Capture of the mask
    always @(posedge capture_clk) begin
        mask <= laser_enable;
    end

    // Cycle 1: reciprocal of the enabled count, round(65536/c), a copy for each quantity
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

    genvar q;
    genvar k;
    genvar j;

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_quantity
            wire [143:0]        fit_in;
            wire [143:0]        fit_masked;
            reg  [143:0]        fits;
            reg  signed [15:0]  gain_mean_low;
            reg  signed [15:0]  gain_mean_high;
            reg  [16:0]         reciprocal_q;
            wire [26:0]         fit_sum;
            reg  signed [26:0]  sum_q;
            reg  signed [31:0]  part0_q;
            reg  signed [31:0]  part1_q;
            reg  signed [31:0]  part2_q;
            reg  signed [32:0]  part3_q;
            wire [44:0]         rounded;
            reg  [24:0]         mean_q;
            reg  signed [22:0]  gain_mean0_q;
            reg  signed [22:0]  gain_mean1_q;
            reg  signed [22:0]  gain_mean2_q;
            reg  signed [22:0]  gain_mean3_q;
            reg  [40:0]         gain_mean_q;
            reg  [47:0]         fit_pair;
            reg  [239:0]        products;

            assign fit_in = q ? fit_rate : fit_offset;

            // Cycle 0: capture, a disabled channel's fit as zero
            for (k = 0; k < 6; k = k + 1) begin : g_mask
                assign fit_masked[24 * k +: 24] = laser_enable[k] ? fit_in[24 * k +: 24] : 24'd0;
            end

            // The gain for G * mean has two copies, one for each half of the mean.
            always @(posedge capture_clk) begin
                fits           <= fit_masked;
                gain_mean_low  <= q ? gain_rate : gain_offset;
                gain_mean_high <= q ? gain_rate : gain_offset;
            end

            // Cycle 1: sum of the enabled fits
            assign fit_sum = {{3{fits[23]}},  fits[23:0]}
                           + {{3{fits[47]}},  fits[47:24]}
                           + {{3{fits[71]}},  fits[71:48]}
                           + {{3{fits[95]}},  fits[95:72]}
                           + {{3{fits[119]}}, fits[119:96]}
                           + {{3{fits[143]}}, fits[143:120]};

            always @(posedge compute_clk) begin
                sum_q        <= fit_sum;
                reciprocal_q <= reciprocal;
            end

            // Cycles 2 and 3: mean, (sum * R[c] + 2^15) >>> 16
            // R is split into bits 3:0, 7:4, 11:8 and 16:12, and the four partial
            // products are added with the rounding constant in the next cycle.
            assign rounded = {{13{part0_q[31]}}, part0_q}
                           + {{9{part1_q[31]}}, part1_q, 4'd0}
                           + {{5{part2_q[31]}}, part2_q, 8'd0}
                           + {part3_q, 12'd0}
                           + 45'd32768;

            always @(posedge compute_clk) begin
                part0_q <= sum_q * $signed({1'b0, reciprocal_q[3:0]});
                part1_q <= sum_q * $signed({1'b0, reciprocal_q[7:4]});
                part2_q <= sum_q * $signed({1'b0, reciprocal_q[11:8]});
                part3_q <= sum_q * $signed({1'b0, reciprocal_q[16:12]});
                mean_q  <= rounded[40:16];
            end

            // Cycles 4 and 5: G * mean, split at bits 6, 12 and 18 of the mean
            always @(posedge compute_clk) begin
                gain_mean0_q <= gain_mean_low * $signed({1'b0, mean_q[5:0]});
                gain_mean1_q <= gain_mean_low * $signed({1'b0, mean_q[11:6]});
                gain_mean2_q <= gain_mean_high * $signed({1'b0, mean_q[17:12]});
                gain_mean3_q <= gain_mean_high * $signed(mean_q[24:18]);
                gain_mean_q  <= {{18{gain_mean0_q[22]}}, gain_mean0_q}
                              + {{12{gain_mean1_q[22]}}, gain_mean1_q, 6'd0}
                              + {{6{gain_mean2_q[22]}}, gain_mean2_q, 12'd0}
                              + {gain_mean3_q, 18'd0};
            end

            // Cycles 1 to 4: G * fit_k, two channels a cycle
            // Channels 0 and 1 are multiplied in cycle 1, 2 and 3 in cycle 2, 4 and 5 in
            // cycle 3, each pair from a register of its own, so that no select lies in
            // front of the multipliers. Each product is split at bits 6, 12 and 18 of
            // the fit and added up in the following cycle. After cycle 4 the chain holds
            // channels 4 and 5 at its head and channels 0 and 1 at its end.
            always @(posedge pair_clk) begin
                if (stage_valid[1]) begin
                    fit_pair <= fits[95:48];
                end else if (stage_valid[2]) begin
                    fit_pair <= fits[143:96];
                end else begin
                    fit_pair <= fit_masked[47:0];
                end
            end

            for (j = 0; j < 2; j = j + 1) begin : g_lane
                wire [23:0]         fit;
                reg  signed [15:0]  gain;
                reg  signed [22:0]  fit0_q;
                reg  signed [22:0]  fit1_q;
                reg  signed [22:0]  fit2_q;
                reg  signed [21:0]  fit3_q;
                wire [39:0]         product;

                assign fit = fit_pair[24 * j +: 24];

                // Each lane has its own copy of the gain, to keep the fan-out local.
                always @(posedge capture_clk) begin
                    gain <= q ? gain_rate : gain_offset;
                end

                always @(posedge compute_clk) begin
                    fit0_q <= gain * $signed({1'b0, fit[5:0]});
                    fit1_q <= gain * $signed({1'b0, fit[11:6]});
                    fit2_q <= gain * $signed({1'b0, fit[17:12]});
                    fit3_q <= gain * $signed(fit[23:18]);
                end

                assign product = {{17{fit0_q[22]}}, fit0_q}
                               + {{11{fit1_q[22]}}, fit1_q, 6'd0}
                               + {{5{fit2_q[22]}}, fit2_q, 12'd0}
                               + {fit3_q, 18'd0};

                always @(posedge product_clk) begin
                    products[40 * j +: 40]       <= product;
                    products[80 + 40 * j +: 40]  <= products[40 * j +: 40];
                    products[160 + 40 * j +: 40] <= products[80 + 40 * j +: 40];
                end
            end

            // Cycle 6: (G * mean - G * fit_k) >>> 24
            // The mean takes in the channel's own fit, so the distance is at most 5/6
            // of the fits' span (the fits lie within +-3,182,981) and the result
            // lies within +-10,363 (the design plan, Cross-channel solver).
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
