// Least-squares fit of a sweep's phase error. Since S * K is the sum of the
// points' m * e * K, we accumulate the scaled terms point by point. m * K1 and
// q * K2 step from point to point, and each valid point adds e times them to
// two sums kept in carry-save form. A product is made from its eight radix-4
// rows in one stage and added to its sum in the next. The sums start at the
// rounding constants, so after point 2035 the closing stages only resolve the
// carries in 8-bit segments, and only those cycles clock the closing
// registers.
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

    // Valid points
    localparam [10:0] FIRST_POINT = 11'd12;
    localparam [10:0] LAST_POINT = 11'd2035;

    // Scaled index terms of the first valid point and their steps, with
    // K1 = 3258964 and K2 = 3128169. m K1 steps by 2 K1, and q K2 by
    // K2 (4m + 4), which itself steps by 8 K2.
    localparam [33:0] OFFSET_TERM_FIRST = -34'sd6592884172;
    localparam [33:0] OFFSET_TERM_STEP = 34'd6517928;
    localparam [43:0] RATE_TERM_FIRST = 44'd8530529375676;
    localparam [35:0] RATE_STEP_FIRST = -36'sd25300630872;
    localparam [35:0] RATE_STEP_STEP = 36'd25025352;

    // The sums start at the rounding constants 2^35 and 2^45, less 2024 times
    // the constant that the rows add (see below), since a fit always follows
    // exactly the 2,024 valid points 12 to 2035.
    localparam [61:0] OFFSET_START = 62'h35755fe800000000;
    localparam [71:0] RATE_START = 72'hd5d57fa00000000000;

    // Input register, with e recoded into radix-4 digits
    // Digit j is (-2 e[2j+1] + e[2j] + e[2j-1]). Each sum has its own copy.
    wire [16:0] error_bits = {point_error, 1'b0};
    reg  [7:0]  digit_one;
    reg  [7:0]  digit_two;
    reg  [7:0]  digit_negative;
    integer     digit;

    always @(*) begin
        for (digit = 0; digit < 8; digit = digit + 1) begin
            digit_one[digit] = error_bits[2 * digit + 1] ^ error_bits[2 * digit];
            digit_two[digit] = (error_bits[2 * digit + 2] & ~error_bits[2 * digit + 1] & ~error_bits[2 * digit])
                             | (~error_bits[2 * digit + 2] & error_bits[2 * digit + 1] & error_bits[2 * digit]);
            digit_negative[digit] = error_bits[2 * digit + 2];
        end
    end

    reg       input_first;
    reg       input_used;
    reg       input_last;
    reg [7:0]  offset_one;
    reg [7:0]  offset_two;
    reg [7:0]  offset_negative;
    reg [7:0]  rate_one;
    reg [7:0]  rate_two;
    reg [7:0]  rate_negative;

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
            offset_one <= digit_one;
            offset_two <= digit_two;
            offset_negative <= digit_negative;
            rate_one <= digit_one;
            rate_two <= digit_two;
            rate_negative <= digit_negative;
        end
    end

    // Scaled index terms
    // After each valid point the terms step in 8-bit parts on the next six
    // cycles, long before the next point, which comes eight cycles later.
    // step_part is one-hot in the part that steps. q K2 reads the step before
    // it moves, so the step's parts follow a cycle behind.
    reg  [33:0] offset_term;
    reg  [43:0] rate_term;
    reg  [35:0] rate_step;
    reg  [5:0]  step_part;

    wire [43:0] rate_step_extended = {{8{rate_step[35]}}, rate_step};

    always @(posedge clk) begin
        if (!rst_n) begin
            step_part <= 6'd0;
        end else begin
            step_part <= {step_part[4:0], input_used};
        end
    end

    reg [3:0] offset_term_carries;
    reg [4:0] rate_term_carries;
    reg [3:0] rate_step_carries;

    // m K1, 34 bits in five parts
    genvar part;
    generate
        for (part = 0; part < 5; part = part + 1) begin : offset_part
            localparam integer LOW = 8 * part;
            localparam integer WIDTH = (part == 4) ? 2 : 8;

            wire           carry_in = (part == 0) ? 1'b0 : offset_term_carries[part - 1];
            wire [WIDTH:0] next = {1'b0, offset_term[LOW +: WIDTH]} + {1'b0, OFFSET_TERM_STEP[LOW +: WIDTH]}
                                + {{WIDTH{1'b0}}, carry_in};

            always @(posedge clk) begin
                if (!rst_n || input_first) begin
                    offset_term[LOW +: WIDTH] <= OFFSET_TERM_FIRST[LOW +: WIDTH];
                end else if (step_part[part]) begin
                    offset_term[LOW +: WIDTH] <= next[WIDTH-1:0];
                end
            end

            // The top part's carry leaves the term.
            if (part < 4) begin : carry
                always @(posedge clk) begin
                    if (step_part[part]) begin
                        offset_term_carries[part] <= next[WIDTH];
                    end
                end
            end
        end

        // q K2, 44 bits in six parts
        for (part = 0; part < 6; part = part + 1) begin : rate_part
            localparam integer LOW = 8 * part;
            localparam integer WIDTH = (part == 5) ? 4 : 8;

            wire           carry_in = (part == 0) ? 1'b0 : rate_term_carries[part - 1];
            wire [WIDTH:0] next = {1'b0, rate_term[LOW +: WIDTH]} + {1'b0, rate_step_extended[LOW +: WIDTH]}
                                + {{WIDTH{1'b0}}, carry_in};

            always @(posedge clk) begin
                if (!rst_n || input_first) begin
                    rate_term[LOW +: WIDTH] <= RATE_TERM_FIRST[LOW +: WIDTH];
                end else if (step_part[part]) begin
                    rate_term[LOW +: WIDTH] <= next[WIDTH-1:0];
                end
            end

            if (part < 5) begin : carry
                always @(posedge clk) begin
                    if (step_part[part]) begin
                        rate_term_carries[part] <= next[WIDTH];
                    end
                end
            end
        end

        // K2 (4m + 4), 36 bits in five parts, each a cycle after the same
        // part of q K2
        for (part = 0; part < 5; part = part + 1) begin : step_part_of_rate
            localparam integer LOW = 8 * part;
            localparam integer WIDTH = (part == 4) ? 4 : 8;

            wire           carry_in = (part == 0) ? 1'b0 : rate_step_carries[part - 1];
            wire [WIDTH:0] next = {1'b0, rate_step[LOW +: WIDTH]} + {1'b0, RATE_STEP_STEP[LOW +: WIDTH]}
                                + {{WIDTH{1'b0}}, carry_in};

            always @(posedge clk) begin
                if (!rst_n || input_first) begin
                    rate_step[LOW +: WIDTH] <= RATE_STEP_FIRST[LOW +: WIDTH];
                end else if (step_part[part + 1]) begin
                    rate_step[LOW +: WIDTH] <= next[WIDTH-1:0];
                end
            end

            if (part < 4) begin : carry
                always @(posedge clk) begin
                    if (step_part[part + 1]) begin
                        rate_step_carries[part] <= next[WIDTH];
                    end
                end
            end
        end
    endgenerate

    // Rows
    // Row j is the digit times the term, moved up by 2j. An inverted row takes
    // its +1 from a separate word. The rows are not sign-extended. Each row's
    // sign bit is inverted instead, which adds 2^(w-1) for each row of w bits,
    // and the sums' starting values take that constant off again. All rows are then
    // positive, and a product's two words fit 50 bits for the offset and 60
    // for the rate.

    function [61:0] offset_row;
        input [33:0] term;
        input        one;
        input        two;
        input        negative;
        input integer position;
        reg   [34:0] multiple;
        reg   [34:0] signed_multiple;
        begin
            multiple = ({35{one}} & {term[33], term}) | ({35{two}} & {term, 1'b0});
            signed_multiple = {35{negative}} ^ multiple;
            offset_row = {27'd0, ~signed_multiple[34], signed_multiple[33:0]} << (2 * position);
        end
    endfunction

    function [71:0] rate_row;
        input [43:0] term;
        input        one;
        input        two;
        input        negative;
        input integer position;
        reg   [44:0] multiple;
        reg   [44:0] signed_multiple;
        begin
            multiple = ({45{one}} & {term[43], term}) | ({45{two}} & {term, 1'b0});
            signed_multiple = {45{negative}} ^ multiple;
            rate_row = {27'd0, ~signed_multiple[44], signed_multiple[43:0]} << (2 * position);
        end
    endfunction

    // Carry-save adders, three words in, sum and carry words out
    function [123:0] offset_compress;
        input [61:0] a;
        input [61:0] b;
        input [61:0] c;
        begin
            offset_compress = {(a[60:0] & b[60:0]) | (a[60:0] & c[60:0]) | (b[60:0] & c[60:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    function [143:0] rate_compress;
        input [71:0] a;
        input [71:0] b;
        input [71:0] c;
        begin
            rate_compress = {(a[70:0] & b[70:0]) | (a[70:0] & c[70:0]) | (b[70:0] & c[70:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    // Products
    // Eight rows and the word of +1s go to two words in four levels.
    reg  [61:0] offset_rows [0:7];
    reg  [71:0] rate_rows [0:7];
    reg  [61:0] offset_corrections;
    reg  [71:0] rate_corrections;
    integer     row;

    always @(*) begin
        offset_corrections = 62'd0;
        rate_corrections = 72'd0;
        for (row = 0; row < 8; row = row + 1) begin
            offset_rows[row] = offset_row(offset_term, offset_one[row], offset_two[row], offset_negative[row], row);
            rate_rows[row] = rate_row(rate_term, rate_one[row], rate_two[row], rate_negative[row], row);
            offset_corrections[2 * row] = offset_negative[row];
            rate_corrections[2 * row] = rate_negative[row];
        end
    end

    wire [123:0] offset_level1a = offset_compress(offset_rows[0], offset_rows[1], offset_rows[2]);
    wire [123:0] offset_level1b = offset_compress(offset_rows[3], offset_rows[4], offset_rows[5]);
    wire [123:0] offset_level1c = offset_compress(offset_rows[6], offset_rows[7], offset_corrections);
    wire [123:0] offset_level2a = offset_compress(offset_level1a[61:0], offset_level1a[123:62], offset_level1b[61:0]);
    wire [123:0] offset_level2b = offset_compress(offset_level1b[123:62], offset_level1c[61:0], offset_level1c[123:62]);
    wire [123:0] offset_level3 = offset_compress(offset_level2a[61:0], offset_level2a[123:62], offset_level2b[61:0]);
    wire [123:0] offset_level4 = offset_compress(offset_level3[61:0], offset_level3[123:62], offset_level2b[123:62]);

    wire [143:0] rate_level1a = rate_compress(rate_rows[0], rate_rows[1], rate_rows[2]);
    wire [143:0] rate_level1b = rate_compress(rate_rows[3], rate_rows[4], rate_rows[5]);
    wire [143:0] rate_level1c = rate_compress(rate_rows[6], rate_rows[7], rate_corrections);
    wire [143:0] rate_level2a = rate_compress(rate_level1a[71:0], rate_level1a[143:72], rate_level1b[71:0]);
    wire [143:0] rate_level2b = rate_compress(rate_level1b[143:72], rate_level1c[71:0], rate_level1c[143:72]);
    wire [143:0] rate_level3 = rate_compress(rate_level2a[71:0], rate_level2a[143:72], rate_level2b[71:0]);
    wire [143:0] rate_level4 = rate_compress(rate_level3[71:0], rate_level3[143:72], rate_level2b[143:72]);

    reg  [49:0]  offset_product_sum;
    reg  [49:0]  offset_product_carry;
    reg  [59:0]  rate_product_sum;
    reg  [59:0]  rate_product_carry;
    reg          product_first;
    reg          product_used;
    reg          product_last;

    always @(posedge clk) begin
        if (input_used) begin
            offset_product_sum <= offset_level4[49:0];
            offset_product_carry <= offset_level4[111:62];
            rate_product_sum <= rate_level4[59:0];
            rate_product_carry <= rate_level4[131:72];
        end
    end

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

    // Sums
    // Each sum is the total of a sum and a carry word. Point 0 loads the
    // starting value, and each valid point adds its product's two words.
    reg  [61:0] offset_sum;
    reg  [61:0] offset_carry;
    reg  [71:0] rate_sum;
    reg  [71:0] rate_carry;

    wire [123:0] offset_merged = offset_compress(offset_sum, offset_carry, {12'd0, offset_product_sum});
    wire [123:0] offset_next = offset_compress(offset_merged[61:0], offset_merged[123:62], {12'd0, offset_product_carry});
    wire [143:0] rate_merged = rate_compress(rate_sum, rate_carry, {12'd0, rate_product_sum});
    wire [143:0] rate_next = rate_compress(rate_merged[71:0], rate_merged[143:72], {12'd0, rate_product_carry});

    always @(posedge clk) begin
        if (product_first) begin
            offset_sum <= OFFSET_START;
            offset_carry <= 62'd0;
            rate_sum <= RATE_START;
            rate_carry <= 72'd0;
        end else if (product_used) begin
            offset_sum <= offset_next[61:0];
            offset_carry <= offset_next[123:62];
            rate_sum <= rate_next[71:0];
            rate_carry <= rate_next[143:72];
        end
    end

    reg sums_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sums_last <= 1'b0;
        end else begin
            sums_last <= product_last;
        end
    end

    // Closing stages, clocked only in their three cycles
    reg  segments_last;
    reg  value_last;
    wire close_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            segments_last <= 1'b0;
            value_last <= 1'b0;
            fit_valid <= 1'b0;
        end else begin
            segments_last <= sums_last;
            value_last <= segments_last;
            fit_valid <= value_last;
        end
    end

    clock_gate u_close_gate (
        .clk(clk),
        .enable(sums_last | segments_last | value_last | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(close_clk)
    );

    // Segments
    // Each 8-bit segment of sum plus carry is made for a carry-in of 0 and of
    // 1. Below the result (bits 36 and 46) only the carries out are kept.
    reg  [15:0]  offset_outs;
    reg  [15:0]  rate_outs;
    reg  [61:32] offset_plain;
    reg  [61:32] offset_carried;
    reg  [71:40] rate_plain;
    reg  [71:40] rate_carried;
    reg  [15:0]  offset_outs_next;
    reg  [15:0]  rate_outs_next;
    reg  [63:0]  offset_plain_next;
    reg  [63:0]  offset_carried_next;
    reg  [71:0]  rate_plain_next;
    reg  [71:0]  rate_carried_next;
    reg  [8:0]   plain;
    reg  [8:0]   carried;
    integer      segment;

    // The offset's words are padded to eight whole segments.
    wire [63:0] offset_sum_wide = {2'b00, offset_sum};
    wire [63:0] offset_carry_wide = {2'b00, offset_carry};

    always @(*) begin
        for (segment = 0; segment < 8; segment = segment + 1) begin
            plain = {1'b0, offset_sum_wide[8 * segment +: 8]} + {1'b0, offset_carry_wide[8 * segment +: 8]};
            carried = {1'b0, offset_sum_wide[8 * segment +: 8]} + {1'b0, offset_carry_wide[8 * segment +: 8]}
                    + 9'd1;
            offset_outs_next[2 * segment +: 2] = {carried[8], plain[8]};
            offset_plain_next[8 * segment +: 8] = plain[7:0];
            offset_carried_next[8 * segment +: 8] = carried[7:0];
        end
        for (segment = 0; segment < 9; segment = segment + 1) begin
            plain = {1'b0, rate_sum[8 * segment +: 8]} + {1'b0, rate_carry[8 * segment +: 8]};
            carried = {1'b0, rate_sum[8 * segment +: 8]} + {1'b0, rate_carry[8 * segment +: 8]} + 9'd1;
            if (segment < 8) begin
                rate_outs_next[2 * segment +: 2] = {carried[8], plain[8]};
            end
            rate_plain_next[8 * segment +: 8] = plain[7:0];
            rate_carried_next[8 * segment +: 8] = carried[7:0];
        end
    end

    always @(posedge close_clk) begin
        if (sums_last) begin
            offset_outs <= offset_outs_next;
            rate_outs <= rate_outs_next;
            offset_plain <= offset_plain_next[61:32];
            offset_carried <= offset_carried_next[61:32];
            rate_plain <= rate_plain_next[71:40];
            rate_carried <= rate_carried_next[71:40];
        end
    end

    // Carries and the chosen segments, bits 59:36 and 69:46
    reg  [23:0] offset_value;
    reg  [23:0] rate_value;
    reg  [61:32] offset_chosen;
    reg  [71:40] rate_chosen;
    reg          offset_carry_in;
    reg          rate_carry_in;

    always @(*) begin
        offset_carry_in = 1'b0;
        for (segment = 0; segment < 8; segment = segment + 1) begin
            if (segment >= 4) begin
                offset_chosen[8 * segment +: 8] = offset_carry_in ? offset_carried[8 * segment +: 8]
                                                                : offset_plain[8 * segment +: 8];
            end
            offset_carry_in = offset_carry_in ? offset_outs[2 * segment + 1] : offset_outs[2 * segment];
        end
        rate_carry_in = 1'b0;
        for (segment = 0; segment < 9; segment = segment + 1) begin
            if (segment >= 5) begin
                rate_chosen[8 * segment +: 8] = rate_carry_in ? rate_carried[8 * segment +: 8]
                                                            : rate_plain[8 * segment +: 8];
            end
            if (segment < 8) begin
                rate_carry_in = rate_carry_in ? rate_outs[2 * segment + 1] : rate_outs[2 * segment];
            end
        end
    end

    always @(posedge close_clk) begin
        if (segments_last) begin
            offset_value <= offset_chosen[59:36];
            rate_value <= rate_chosen[69:46];
        end
    end

    // Outputs
    // With 16-bit record words both results lie within +-3,182,981, so
    // their 24 bits need no limit (the design plan, Least-squares fit).
    always @(posedge close_clk) begin
        if (!rst_n) begin
            fit_offset <= 24'd0;
            fit_rate <= 24'd0;
        end else if (value_last) begin
            fit_offset <= offset_value;
            fit_rate <= rate_value;
        end
    end

endmodule
