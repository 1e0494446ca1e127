// Symmetric 15-tap compensation filter for I and Q, one multiply a cycle each.
// A 14-word delay line holds w[n+6] down to w[n-7]. In the eight cycles of a
// slot we add the symmetric pairs of taps 1 to 6 and the centre tap and
// multiply them one by one, and the pair of tap 0, which holds the newest
// word, goes last, straight from the input as w[n+7] arrives. Each product
// enters the sum as its eight radix-4 rows, and the sum is kept in carry-save
// form, so no carry chain runs until the point closes.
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
    // step is one-hot in steps 1 to 7 after each w_valid and then rests at 0.
    // Points before y[0] are not emitted, so fill counts the words after
    // w_first up to 7.
    reg  [7:1] step;
    reg  [2:0] fill;

    wire emit = w_valid & ~w_first & fill[2] & fill[1];
    wire emit_first = emit & ~fill[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 7'd0;
            fill <= 3'd0;
        end else begin
            step <= {step[6:1] & {6{~w_valid}}, w_valid};
            if (w_valid & w_first) begin
                fill <= 3'd0;
            end else if (w_valid & (fill != 3'd7)) begin
                fill <= fill + 3'd1;
            end
        end
    end

    // Pre-add
    // Step k pairs taps k and 14 - k, step 7 takes the centre alone, and
    // w_valid takes the new word with tap 14.
    function [15:0] coefficient_of;
        input integer position;
        begin
            case (position)
                0: coefficient_of = 16'd341;
                1: coefficient_of = -16'sd979;
                2: coefficient_of = 16'd194;
                3: coefficient_of = 16'd2576;
                4: coefficient_of = -16'sd2562;
                5: coefficient_of = -16'sd5028;
                6: coefficient_of = 16'd10386;
                default: coefficient_of = 16'd22906;
            endcase
        end
    endfunction

    wire [7:0] select = {step[7:1] & {7{~w_valid}}, w_valid};

    reg [15:0] upper_i;
    reg [15:0] upper_q;
    reg [15:0] lower_i;
    reg [15:0] lower_q;
    reg [15:0] coefficient;
    integer    step_tap;

    always @(*) begin
        upper_i = {16{select[0]}} & wi;
        upper_q = {16{select[0]}} & wq;
        lower_i = {16{select[0]}} & line_i[13];
        lower_q = {16{select[0]}} & line_q[13];
        coefficient = {16{select[0]}} & coefficient_of(0);
        for (step_tap = 1; step_tap < 8; step_tap = step_tap + 1) begin
            upper_i = upper_i | ({16{select[step_tap]}} & line_i[step_tap - 1]);
            upper_q = upper_q | ({16{select[step_tap]}} & line_q[step_tap - 1]);
            if (step_tap < 7) begin
                lower_i = lower_i | ({16{select[step_tap]}} & line_i[13 - step_tap]);
                lower_q = lower_q | ({16{select[step_tap]}} & line_q[13 - step_tap]);
            end
            coefficient = coefficient | ({16{select[step_tap]}} & coefficient_of(step_tap));
        end
    end

    // Booth digits of the coefficient
    // Digit j of the radix-4 recoding is (-2 b[2j+1] + b[2j] + b[2j-1]). A
    // negative digit inverts its row, and its +1 goes into a separate word.
    wire [16:0] coefficient_bits = {coefficient, 1'b0};
    reg  [7:0]  digit_one;
    reg  [7:0]  digit_two;
    reg  [7:0]  digit_negative;
    integer     digit;

    always @(*) begin
        for (digit = 0; digit < 8; digit = digit + 1) begin
            digit_one[digit] = coefficient_bits[2 * digit + 1] ^ coefficient_bits[2 * digit];
            digit_two[digit] = (coefficient_bits[2 * digit + 2] & ~coefficient_bits[2 * digit + 1]
                                & ~coefficient_bits[2 * digit])
                             | (~coefficient_bits[2 * digit + 2] & coefficient_bits[2 * digit + 1]
                                & coefficient_bits[2 * digit]);
            digit_negative[digit] = coefficient_bits[2 * digit + 2]
                                  & ~(coefficient_bits[2 * digit + 1] & coefficient_bits[2 * digit]);
        end
    end

    // Pair register
    // I and Q have their own copy of the digits to halve their fan-out.
    reg signed [16:0] pair_i;
    reg signed [16:0] pair_q;
    reg        [7:0]  one_i;
    reg        [7:0]  two_i;
    reg        [7:0]  negative_i;
    reg        [7:0]  one_q;
    reg        [7:0]  two_q;
    reg        [7:0]  negative_q;
    reg               pair_valid;
    reg               pair_opens;
    reg               pair_closes;
    reg               pair_first;

    // The pair sums are split at bit 9, and the upper part is made for both
    // carries, so no carry chain is longer than nine bits.
    function [16:0] pair_sum;
        input [15:0] upper;
        input [15:0] lower;
        reg   [9:0]  low;
        reg   [7:0]  high_plain;
        reg   [7:0]  high_carried;
        begin
            low = {1'b0, upper[8:0]} + {1'b0, lower[8:0]};
            high_plain = {upper[15], upper[15:9]} + {lower[15], lower[15:9]};
            high_carried = {upper[15], upper[15:9]} + {lower[15], lower[15:9]} + 8'd1;
            pair_sum = {low[9] ? high_carried : high_plain, low[8:0]};
        end
    endfunction

    always @(posedge clk) begin
        pair_i <= pair_sum(upper_i, lower_i);
        pair_q <= pair_sum(upper_q, lower_q);
        one_i <= digit_one;
        two_i <= digit_two;
        negative_i <= digit_negative;
        one_q <= digit_one;
        two_q <= digit_two;
        negative_q <= digit_negative;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_opens <= 1'b0;
            pair_closes <= 1'b0;
            pair_first <= 1'b0;
        end else begin
            pair_valid <= w_valid | (step != 7'd0);
            pair_opens <= ~w_valid & step[1];
            pair_closes <= emit;
            pair_first <= emit_first;
        end
    end

    // Rows
    // Row j is the digit times the pair, moved up by 2j. The true sum fits 33
    // bits, so every word wraps there. The rows are not sign-extended. Each
    // row's sign bit is inverted instead, which adds 2^17 to the row, and the
    // word of the +1s takes those constants off again.
    localparam [32:0] EXTENSION = 33'h155560000;

    function [32:0] booth_row;
        input [16:0] pair;
        input        one;
        input        two;
        input        negative;
        input integer position;
        reg   [17:0] multiple;
        reg   [17:0] signed_multiple;
        begin
            multiple = ({18{one}} & {pair[16], pair}) | ({18{two}} & {pair, 1'b0});
            signed_multiple = {18{negative}} ^ multiple;
            booth_row = {15'd0, ~signed_multiple[17], signed_multiple[16:0]} << (2 * position);
        end
    endfunction

    // Carry-save adder, three words in, sum and carry words out
    function [65:0] compress;
        input [32:0] a;
        input [32:0] b;
        input [32:0] c;
        begin
            compress = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    // Accumulate
    // The running sum is the total of sum and carry. Rows come in at the top
    // of the tree and the two sum words three levels from its end, so the loop
    // holds three full adders.
    reg  [32:0] sum_i;
    reg  [32:0] carry_i;
    reg  [32:0] sum_q;
    reg  [32:0] carry_q;
    reg  [32:0] corrections_i;
    reg  [32:0] corrections_q;
    reg  [32:0] rows_i [0:7];
    reg  [32:0] rows_q [0:7];
    integer     row;

    always @(*) begin
        corrections_i = EXTENSION;
        corrections_q = EXTENSION;
        for (row = 0; row < 8; row = row + 1) begin
            rows_i[row] = booth_row(pair_i, one_i[row], two_i[row], negative_i[row], row);
            rows_q[row] = booth_row(pair_q, one_q[row], two_q[row], negative_q[row], row);
            corrections_i[2 * row] = negative_i[row];
            corrections_q[2 * row] = negative_q[row];
        end
    end

    wire [32:0] base_sum_i = pair_opens ? 33'd0 : sum_i;
    wire [32:0] base_carry_i = pair_opens ? 33'd0 : carry_i;
    wire [32:0] base_sum_q = pair_opens ? 33'd0 : sum_q;
    wire [32:0] base_carry_q = pair_opens ? 33'd0 : carry_q;

    wire [65:0] level1a_i = compress(rows_i[0], rows_i[1], rows_i[2]);
    wire [65:0] level1b_i = compress(rows_i[3], rows_i[4], rows_i[5]);
    wire [65:0] level1c_i = compress(rows_i[6], rows_i[7], corrections_i);
    wire [65:0] level2a_i = compress(level1a_i[32:0], level1a_i[65:33], level1b_i[32:0]);
    wire [65:0] level2b_i = compress(level1b_i[65:33], level1c_i[32:0], level1c_i[65:33]);
    wire [65:0] level3a_i = compress(level2a_i[32:0], level2a_i[65:33], level2b_i[32:0]);
    wire [65:0] level3b_i = compress(level2b_i[65:33], base_sum_i, base_carry_i);
    wire [65:0] level4_i = compress(level3a_i[32:0], level3a_i[65:33], level3b_i[32:0]);
    wire [65:0] level5_i = compress(level4_i[32:0], level4_i[65:33], level3b_i[65:33]);

    wire [65:0] level1a_q = compress(rows_q[0], rows_q[1], rows_q[2]);
    wire [65:0] level1b_q = compress(rows_q[3], rows_q[4], rows_q[5]);
    wire [65:0] level1c_q = compress(rows_q[6], rows_q[7], corrections_q);
    wire [65:0] level2a_q = compress(level1a_q[32:0], level1a_q[65:33], level1b_q[32:0]);
    wire [65:0] level2b_q = compress(level1b_q[65:33], level1c_q[32:0], level1c_q[65:33]);
    wire [65:0] level3a_q = compress(level2a_q[32:0], level2a_q[65:33], level2b_q[32:0]);
    wire [65:0] level3b_q = compress(level2b_q[65:33], base_sum_q, base_carry_q);
    wire [65:0] level4_q = compress(level3a_q[32:0], level3a_q[65:33], level3b_q[32:0]);
    wire [65:0] level5_q = compress(level4_q[32:0], level4_q[65:33], level3b_q[65:33]);

    always @(posedge clk) begin
        if (pair_valid) begin
            sum_i <= level5_i[32:0];
            carry_i <= level5_i[65:33];
            sum_q <= level5_q[32:0];
            carry_q <= level5_q[65:33];
        end
    end

    reg sum_done;
    reg sum_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            sum_done <= pair_closes;
            sum_first <= pair_first;
        end
    end

    // Resolve
    // The output is bits 32:15 of the sum. The first stage finds the carry
    // into bit 15 and makes bits 23:15 and 32:24 for both carries into them,
    // and the second chooses and limits. No carry chain is longer than nine
    // bits.
    function [38:0] resolve;
        input [32:0] sum;
        input [32:0] carry;
        reg          carry8;
        reg          carry15_plain;
        reg          carry15_carried;
        reg   [9:0]  middle_plain;
        reg   [9:0]  middle_carried;
        reg   [8:0]  top_plain;
        reg   [8:0]  top_carried;
        begin
            carry8 = sum[7:0] > ~carry[7:0];
            carry15_plain = sum[14:8] > ~carry[14:8];
            carry15_carried = sum[14:8] >= ~carry[14:8];
            middle_plain = {1'b0, sum[23:15]} + {1'b0, carry[23:15]};
            middle_carried = {1'b0, sum[23:15]} + {1'b0, carry[23:15]} + 10'd1;
            top_plain = sum[32:24] + carry[32:24];
            top_carried = sum[32:24] + carry[32:24] + 9'd1;
            resolve = {carry8 ? carry15_carried : carry15_plain, middle_carried, middle_plain,
                       top_carried, top_plain};
        end
    endfunction

    reg  [38:0] parts_i;
    reg  [38:0] parts_q;
    reg         resolve_done;
    reg         resolve_first;

    always @(posedge clk) begin
        if (sum_done) begin
            parts_i <= resolve(sum_i, carry_i);
            parts_q <= resolve(sum_q, carry_q);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            resolve_done <= 1'b0;
            resolve_first <= 1'b0;
        end else begin
            resolve_done <= sum_done;
            resolve_first <= sum_first;
        end
    end

    // Scale and saturate
    // total is the sum shifted right by 15.
    function [15:0] saturate;
        input [38:0] parts;
        reg   [9:0]  middle;
        reg   [8:0]  top;
        reg   [17:0] total;
        begin
            middle = parts[38] ? parts[37:28] : parts[27:18];
            top = middle[9] ? parts[17:9] : parts[8:0];
            total = {top, middle[8:0]};
            if (total[17:15] == 3'b000 || total[17:15] == 3'b111) begin
                saturate = total[15:0];
            end else if (total[17]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (resolve_done) begin
            yi <= saturate(parts_i);
            yq <= saturate(parts_q);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y_first <= 1'b0;
        end else begin
            y_valid <= resolve_done;
            y_first <= resolve_first;
        end
    end

endmodule
