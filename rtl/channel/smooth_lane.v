// One update lane. It takes the 7-tap antisymmetric slope of the phase error
// around its centre, applies the loop gain, the rate and offset deltas and the
// limit to 0 .. 65535, and gives the new code ten cycles after its taps.
// The coefficients come as radix-4 digits, so each product is eight rows of
// the data that a carry-save tree adds up. Every carry chain is cut into 8-bit
// segments, each made for both carries into it. Near the ends of the record a
// lane's point uses the slope of another lane's centre, so the slope leaves on
// slope and the chosen one comes back on slope_select.
module smooth_lane (
    input  wire        clk,
    input  wire        init,
    input  wire [23:0] a1_digits,
    input  wire [23:0] a2_digits,
    input  wire [23:0] a3_digits,
    input  wire [23:0] gain_digits,
    input  wire [27:0] ramp_start,
    input  wire [27:0] ramp_step,
    input  wire        ramp_load,
    input  wire [16:0] offset,
    input  wire [15:0] tap_minus3,
    input  wire [15:0] tap_minus2,
    input  wire [15:0] tap_minus1,
    input  wire [15:0] tap_plus1,
    input  wire [15:0] tap_plus2,
    input  wire [15:0] tap_plus3,
    output wire [15:0] slope,
    input  wire [15:0] slope_select,
    input  wire [15:0] old_code,
    output wire [15:0] new_code
);

    // Products
    // A coefficient's digits are {negative, two, one}, eight bits each, for
    // digit j = -2 c[2j+1] + c[2j] + c[2j-1]. Row j is the digit times the
    // 17-bit data word, moved up by 2j, in 34 bits, which hold every product.
    // An inverted row takes its +1 from a separate word. The rows are not
    // sign-extended. Each row's sign bit is inverted instead, which adds 2^17
    // to the row, and the same word takes those constants off again.
    localparam [33:0] EXTENSION = 34'h355560000;

    function [33:0] booth_row;
        input [16:0]  data;
        input         one;
        input         two;
        input         negative;
        input integer position;
        reg   [17:0]  multiple;
        reg   [17:0]  signed_multiple;
        begin
            multiple = ({18{one}} & {data[16], data}) | ({18{two}} & {data, 1'b0});
            signed_multiple = {18{negative}} ^ multiple;
            booth_row = {16'd0, ~signed_multiple[17], signed_multiple[16:0]} << (2 * position);
        end
    endfunction

    // Carry-save adder, three words in, sum and carry words out
    function [67:0] compress;
        input [33:0] a;
        input [33:0] b;
        input [33:0] c;
        begin
            compress = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    // Eight rows and the word of +1s to two words, in four levels
    function [67:0] product;
        input [16:0] data;
        input [23:0] digits;
        reg   [33:0] corrections;
        reg   [67:0] level1a;
        reg   [67:0] level1b;
        reg   [67:0] level1c;
        reg   [67:0] level2a;
        reg   [67:0] level2b;
        reg   [67:0] level3;
        integer      position;
        begin
            corrections = EXTENSION;
            for (position = 0; position < 8; position = position + 1) begin
                corrections[2 * position] = digits[16 + position];
            end
            level1a = compress(booth_row(data, digits[0], digits[8], digits[16], 0),
                               booth_row(data, digits[1], digits[9], digits[17], 1),
                               booth_row(data, digits[2], digits[10], digits[18], 2));
            level1b = compress(booth_row(data, digits[3], digits[11], digits[19], 3),
                               booth_row(data, digits[4], digits[12], digits[20], 4),
                               booth_row(data, digits[5], digits[13], digits[21], 5));
            level1c = compress(booth_row(data, digits[6], digits[14], digits[22], 6),
                               booth_row(data, digits[7], digits[15], digits[23], 7),
                               corrections);
            level2a = compress(level1a[33:0], level1a[67:34], level1b[33:0]);
            level2b = compress(level1b[67:34], level1c[33:0], level1c[67:34]);
            level3 = compress(level2a[33:0], level2a[67:34], level2b[33:0]);
            product = compress(level3[33:0], level3[67:34], level2b[67:34]);
        end
    endfunction

    // Tap differences
    // Each difference is split at bit 9, and its upper part is made for both
    // carries into it and chosen by the lower part's carry.
    function [16:0] difference;
        input [15:0] plus;
        input [15:0] minus;
        reg   [9:0]  low;
        reg   [7:0]  high_plain;
        reg   [7:0]  high_carried;
        begin
            low = {1'b0, plus[8:0]} + {1'b0, ~minus[8:0]} + 10'd1;
            high_plain = {plus[15], plus[15:9]} + ~{minus[15], minus[15:9]};
            high_carried = {plus[15], plus[15:9]} + ~{minus[15], minus[15:9]} + 8'd1;
            difference = {low[9] ? high_carried : high_plain, low[8:0]};
        end
    endfunction

    reg [16:0] difference1;
    reg [16:0] difference2;
    reg [16:0] difference3;

    always @(posedge clk) begin
        difference1 <= difference(tap_plus1, tap_minus1);
        difference2 <= difference(tap_plus2, tap_minus2);
        difference3 <= difference(tap_plus3, tap_minus3);
    end

    // Coefficient products, each as a sum and a carry word
    reg [67:0] product1;
    reg [67:0] product2;
    reg [67:0] product3;

    always @(posedge clk) begin
        product1 <= product(difference1, a1_digits);
        product2 <= product(difference2, a2_digits);
        product3 <= product(difference3, a3_digits);
    end

    // Slope sum s, six words to two in three levels
    wire [67:0] first_pair = compress(product1[33:0], product1[67:34], product2[33:0]);
    wire [67:0] second_pair = compress(product2[67:34], product3[33:0], product3[67:34]);
    wire [67:0] merged = compress(first_pair[33:0], first_pair[67:34], second_pair[33:0]);
    wire [67:0] slope_words = compress(merged[33:0], merged[67:34], second_pair[67:34]);

    reg [67:0] slope_sum;

    always @(posedge clk) begin
        slope_sum <= slope_words;
    end


    // Resolving a sum and a carry word
    // The words are cut into segments of 8, 8, 8, 8 and 2 bits, and each
    // segment is made for a carry-in of 0 and of 1, with both carries out, so
    // no carry chain is longer than eight bits. sums gives them as
    // {carried carries out, plain carries out, carried sums, plain sums}, and
    // joined follows the carries up from segment 0. Only the parts that a result
    // needs are registered.
    function [77:0] sums;
        input [33:0] a;
        input [33:0] b;
        reg   [39:0] a_wide;
        reg   [39:0] b_wide;
        reg   [8:0]  plain;
        reg   [8:0]  carried;
        reg   [39:0] plain_sums;
        reg   [39:0] carried_sums;
        reg   [4:0]  plain_outs;
        reg   [4:0]  carried_outs;
        integer      segment;
        begin
            a_wide = {6'd0, a};
            b_wide = {6'd0, b};
            for (segment = 0; segment < 5; segment = segment + 1) begin
                plain = {1'b0, a_wide[8 * segment +: 8]} + {1'b0, b_wide[8 * segment +: 8]};
                carried = {1'b0, a_wide[8 * segment +: 8]} + {1'b0, b_wide[8 * segment +: 8]} + 9'd1;
                plain_sums[8 * segment +: 8] = plain[7:0];
                carried_sums[8 * segment +: 8] = carried[7:0];
                plain_outs[segment] = plain[8];
                carried_outs[segment] = carried[8];
            end
            sums = {carried_outs, plain_outs, carried_sums[33:0], plain_sums[33:0]};
        end
    endfunction

    function [33:0] joined;
        input [33:0] plain_sums;
        input [33:0] carried_sums;
        input [3:0]  plain_outs;
        input [3:0]  carried_outs;
        input        first_carry;
        reg   [39:0] plain_wide;
        reg   [39:0] carried_wide;
        reg   [39:0] total;
        reg          carry_in;
        integer      segment;
        begin
            plain_wide = {6'd0, plain_sums};
            carried_wide = {6'd0, carried_sums};
            carry_in = first_carry;
            for (segment = 0; segment < 5; segment = segment + 1) begin
                total[8 * segment +: 8] = carry_in ? carried_wide[8 * segment +: 8] : plain_wide[8 * segment +: 8];
                if (segment < 4) begin
                    carry_in = carry_in ? carried_outs[segment] : plain_outs[segment];
                end
            end
            joined = total[33:0];
        end
    endfunction

    // d = sat16(s >>> 8)
    // Segment 0 of the slope only hands on its carry.
    wire [77:0] slope_split = sums(slope_sum[33:0], slope_sum[67:34]);

    reg  [33:8] slope_plain;
    reg  [33:8] slope_carried;
    reg  [3:0]  slope_plain_outs;
    reg  [3:1]  slope_carried_outs;

    always @(posedge clk) begin
        slope_plain <= slope_split[33:8];
        slope_carried <= slope_split[67:42];
        slope_plain_outs <= slope_split[71:68];
        slope_carried_outs <= slope_split[76:74];
    end

    wire [33:0] slope_total = joined({slope_plain, 8'd0}, {slope_carried, 8'd0}, slope_plain_outs,
                                     {slope_carried_outs, slope_plain_outs[0]}, 1'b0);
    wire        slope_fits = (slope_total[33:23] == 11'h000) || (slope_total[33:23] == 11'h7FF);

    assign slope = slope_fits ? slope_total[23:8] : (slope_total[33] ? 16'h8000 : 16'h7FFF);

    // 34-bit sum in one stage, each 8-bit segment made for both carries into
    // it and chosen by the carry from below
    function [33:0] sum34;
        input [33:0] a;
        input [33:0] b;
        input        carry_in;
        reg   [77:0] split;
        begin
            split = sums(a, b);
            sum34 = joined(split[33:0], split[67:34], split[71:68], split[76:73], carry_in);
        end
    endfunction

    // Loop gain product
    // It fits 32 bits, so its words are cut to that width, and the correction
    // takes bits 31:12.
    reg  [15:0] slope_held;
    reg  [31:0] gain_sum;
    reg  [31:0] gain_carry;

    wire [67:0] gain_words = product({slope_held[15], slope_held}, gain_digits);

    always @(posedge clk) begin
        slope_held <= slope_select;
    end

    always @(posedge clk) begin
        gain_sum <= gain_words[31:0];
        gain_carry <= gain_words[65:34];
    end

    wire [33:0] gain_product = sum34({2'b00, gain_sum}, {2'b00, gain_carry}, 1'b0);

    reg [19:0] correction;

    always @(posedge clk) begin
        correction <= gain_product[31:12];
    end

    // Ramp
    // The accumulator holds rate * m or RAMP_STEP * n of the point that is at
    // the new code's first step. The init ramp is (RAMP_STEP * n) >>> 8, the
    // update's (delta_rate * m) >>> 11.
    reg  [27:0] ramp_product;

    wire [33:0] ramp_next = sum34({6'd0, ramp_product}, {6'd0, ramp_step}, 1'b0);
    wire [19:0] ramp = init ? ramp_product[27:8] : {{3{ramp_product[27]}}, ramp_product[27:11]};

    always @(posedge clk) begin
        ramp_product <= ramp_load ? ramp_start : ramp_next[27:0];
    end

    // New code
    // old - correction + ramp + offset goes to two words in two carry-save
    // levels. The +1 of the negated correction takes the carry word's free
    // lowest bit, and the words are then resolved like the slope.
    wire [21:0] code_old = {6'd0, old_code};
    wire [21:0] code_correction = ~{{2{correction[19]}}, correction};
    wire [21:0] code_ramp = {{2{ramp[19]}}, ramp};
    wire [21:0] code_offset = {{5{offset[16]}}, offset};
    wire [21:0] code_first_sum = code_old ^ code_correction ^ code_ramp;
    wire [21:0] code_first_carry = {(code_old[20:0] & code_correction[20:0]) | (code_old[20:0] & code_ramp[20:0])
                                    | (code_correction[20:0] & code_ramp[20:0]), 1'b0};

    reg  [21:0] code_sum_word;
    reg  [21:1] code_carry_word;

    always @(posedge clk) begin
        code_sum_word <= code_first_sum ^ code_first_carry ^ code_offset;
        code_carry_word <= (code_first_sum[20:0] & code_first_carry[20:0]) | (code_first_sum[20:0] & code_offset[20:0])
                         | (code_first_carry[20:0] & code_offset[20:0]);
    end

    wire [77:0] code_split = sums({12'd0, code_sum_word}, {12'd0, code_carry_word, 1'b1});

    reg  [21:0] code_plain;
    reg  [21:8] code_carried;
    reg  [1:0]  code_plain_outs;
    reg         code_carried_out;

    always @(posedge clk) begin
        code_plain <= code_split[21:0];
        code_carried <= code_split[55:42];
        code_plain_outs <= code_split[69:68];
        code_carried_out <= code_split[74];
    end

    wire [33:0] code_total = joined({12'd0, code_plain}, {12'd0, code_carried, 8'd0}, {2'b00, code_plain_outs},
                                    {2'b00, code_carried_out, code_plain_outs[0]}, 1'b0);

    reg [21:0] code_sum;

    always @(posedge clk) begin
        code_sum <= code_total[21:0];
    end

    assign new_code = code_sum[21] ? 16'h0000 : ((code_sum[20:16] != 5'd0) ? 16'hFFFF : code_sum[15:0]);

endmodule
