// NCO and complex mixer, two samples a cycle.
// Two phase accumulators, one for each sample of a pair, step by twice
// NCO_FREQ and restart at the first pair of a sweep. The top ten bits of each
// phase address the quarter-wave table, and the quadrant gives the sign. We
// fold that sign into the radix-4 digits of the sample, so each product is a
// signed sample times an unsigned magnitude, added up from its rows in
// carry-save form in one cycle and resolved in the next two.
module nco_mixer (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               first_in,
    input  wire        [23:0] x_pair,
    input  wire        [31:0] nco_freq,
    output reg                first_out,
    output reg  signed [13:0] i0,
    output reg  signed [13:0] i1,
    output reg  signed [13:0] q0,
    output reg  signed [13:0] q1
);

    // Input register
    reg        first_input;
    reg [23:0] pair_input;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_input <= 1'b0;
        end else begin
            first_input <= first_in;
        end
    end

    always @(posedge clk) begin
        pair_input <= x_pair;
    end

    // Phase accumulators
    // nco_freq is the copy taken at sweep start, which is valid from the
    // cycle after first_in, so it is read only behind the input register.
    // Twice F k is always even, so the earlier sample's accumulator holds F k.
    wire [31:0] phase_step = {nco_freq[30:0], 1'b0};

    reg        first_phase;
    reg [23:0] pair_phase;
    reg [30:0] half_theta0;
    reg [31:0] theta1;

    // The phase sums are made in four 8-bit segments, each for both carries
    // into it. A segment generates a carry if its plain sum carries out and
    // passes one if its carried sum does, and the carries into the segments
    // follow from those in two gate levels, so no carry chain is longer than
    // eight bits.
    function [31:0] phase_sum;
        input [31:0] a;
        input [31:0] b;
        reg   [8:0]  plain [0:3];
        reg   [8:0]  carried [0:3];
        reg   [3:1]  carry;
        integer      segment;
        begin
            for (segment = 0; segment < 4; segment = segment + 1) begin
                plain[segment] = {1'b0, a[8 * segment +: 8]} + {1'b0, b[8 * segment +: 8]};
                carried[segment] = {1'b0, a[8 * segment +: 8]} + {1'b0, b[8 * segment +: 8]} + 9'd1;
            end
            carry[1] = plain[0][8];
            carry[2] = plain[1][8] | (carried[1][8] & plain[0][8]);
            carry[3] = plain[2][8] | (carried[2][8] & plain[1][8]) | (carried[2][8] & carried[1][8] & plain[0][8]);
            phase_sum[7:0] = plain[0][7:0];
            for (segment = 1; segment < 4; segment = segment + 1) begin
                phase_sum[8 * segment +: 8] = carry[segment] ? carried[segment][7:0] : plain[segment][7:0];
            end
        end
    endfunction

    wire [31:0] half_theta0_next = phase_sum({1'b0, half_theta0}, {1'b0, nco_freq[30:0]});
    wire [31:0] theta1_next = phase_sum(theta1, phase_step);

    always @(posedge clk) begin
        if (!rst_n) begin
            first_phase <= 1'b0;
        end else begin
            first_phase <= first_input;
        end
    end

    wire [30:0] half_theta0_value = first_input ? 31'd0 : half_theta0_next[30:0];
    wire [31:0] theta1_value = first_input ? nco_freq : theta1_next;

    // Table indices
    // The phase stage also registers the quadrants and the table indices of
    // the new phases, which keeps the phase registers' fan-out off the table.
    // Odd quadrants read the table backwards for the sine, even ones for the
    // cosine.
    reg [1:0] quadrant0;
    reg [1:0] quadrant1;
    reg [7:0] sine_index0;
    reg [7:0] sine_index1;
    reg [7:0] cosine_index0;
    reg [7:0] cosine_index1;

    always @(posedge clk) begin
        pair_phase <= pair_input;
        half_theta0 <= half_theta0_value;
        theta1 <= theta1_value;
        quadrant0 <= half_theta0_value[30:29];
        quadrant1 <= theta1_value[31:30];
        sine_index0 <= half_theta0_value[28:21] ^ {8{half_theta0_value[29]}};
        sine_index1 <= theta1_value[29:22] ^ {8{theta1_value[30]}};
        cosine_index0 <= half_theta0_value[28:21] ^ {8{~half_theta0_value[29]}};
        cosine_index1 <= theta1_value[29:22] ^ {8{~theta1_value[30]}};
    end

    // Table look-up

    wire [14:0] sine_magnitude0;
    wire [14:0] sine_magnitude1;
    wire [14:0] cosine_magnitude0;
    wire [14:0] cosine_magnitude1;

    sine_quarter_rom u_sine0 (
        .index(sine_index0),
        .value(sine_magnitude0)
    );

    sine_quarter_rom u_sine1 (
        .index(sine_index1),
        .value(sine_magnitude1)
    );

    sine_quarter_rom u_cosine0 (
        .index(cosine_index0),
        .value(cosine_magnitude0)
    );

    sine_quarter_rom u_cosine1 (
        .index(cosine_index1),
        .value(cosine_magnitude1)
    );

    // Booth digits of the samples
    // Each 12-bit sample is recoded into six radix-4 digits, digit j being
    // (-2 x[2j+1] + x[2j] + x[2j-1]). The quadrant's sign flips every digit,
    // which negates the product without a negated copy of the sample. The
    // cosine is negative in quadrants 1 and 2, and Q takes minus the sine,
    // which is negative in quadrants 0 and 1.
    wire [12:0] sample0_bits = {pair_phase[11:0], 1'b0};
    wire [12:0] sample1_bits = {pair_phase[23:12], 1'b0};
    wire        flip_i0 = quadrant0[1] ^ quadrant0[0];
    wire        flip_i1 = quadrant1[1] ^ quadrant1[0];
    wire        flip_q0 = ~quadrant0[1];
    wire        flip_q1 = ~quadrant1[1];

    reg  [5:0] digit_one0;
    reg  [5:0] digit_two0;
    reg  [5:0] digit_negative0;
    reg  [5:0] digit_one1;
    reg  [5:0] digit_two1;
    reg  [5:0] digit_negative1;
    integer    digit;

    always @(*) begin
        for (digit = 0; digit < 6; digit = digit + 1) begin
            digit_one0[digit] = sample0_bits[2 * digit + 1] ^ sample0_bits[2 * digit];
            digit_two0[digit] = (sample0_bits[2 * digit + 2] & ~sample0_bits[2 * digit + 1] & ~sample0_bits[2 * digit])
                              | (~sample0_bits[2 * digit + 2] & sample0_bits[2 * digit + 1] & sample0_bits[2 * digit]);
            digit_negative0[digit] = sample0_bits[2 * digit + 2];
            digit_one1[digit] = sample1_bits[2 * digit + 1] ^ sample1_bits[2 * digit];
            digit_two1[digit] = (sample1_bits[2 * digit + 2] & ~sample1_bits[2 * digit + 1] & ~sample1_bits[2 * digit])
                              | (~sample1_bits[2 * digit + 2] & sample1_bits[2 * digit + 1] & sample1_bits[2 * digit]);
            digit_negative1[digit] = sample1_bits[2 * digit + 2];
        end
    end

    reg        first_table;
    reg [5:0]  one_i0;
    reg [5:0]  one_i1;
    reg [5:0]  one_q0;
    reg [5:0]  one_q1;
    reg [5:0]  two_i0;
    reg [5:0]  two_i1;
    reg [5:0]  two_q0;
    reg [5:0]  two_q1;
    reg [5:0]  negative_i0;
    reg [5:0]  negative_i1;
    reg [5:0]  negative_q0;
    reg [5:0]  negative_q1;
    reg [14:0] magnitude_i0;
    reg [14:0] magnitude_i1;
    reg [14:0] magnitude_q0;
    reg [14:0] magnitude_q1;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_table <= 1'b0;
        end else begin
            first_table <= first_phase;
        end
    end

    always @(posedge clk) begin
        one_i0 <= digit_one0;
        one_i1 <= digit_one1;
        one_q0 <= digit_one0;
        one_q1 <= digit_one1;
        two_i0 <= digit_two0;
        two_i1 <= digit_two1;
        two_q0 <= digit_two0;
        two_q1 <= digit_two1;
        negative_i0 <= digit_negative0 ^ {6{flip_i0}};
        negative_i1 <= digit_negative1 ^ {6{flip_i1}};
        negative_q0 <= digit_negative0 ^ {6{flip_q0}};
        negative_q1 <= digit_negative1 ^ {6{flip_q1}};
        magnitude_i0 <= cosine_magnitude0;
        magnitude_i1 <= cosine_magnitude1;
        magnitude_q0 <= sine_magnitude0;
        magnitude_q1 <= sine_magnitude1;
    end

    // Rows
    // Row j is the digit times the magnitude, moved up by 2j, in 27 bits, which
    // hold every product. An inverted row takes its +1 from a separate word.
    // The rows are not sign-extended. Each row's sign bit is inverted instead,
    // which adds 2^16 to the row, and the same word takes those constants off
    // again.
    localparam [26:0] EXTENSION = 27'h2ab0000;

    function [26:0] booth_row;
        input [14:0] magnitude;
        input        one;
        input        two;
        input        negative;
        input integer position;
        reg   [16:0] multiple;
        reg   [16:0] signed_multiple;
        begin
            multiple = ({17{one}} & {2'b00, magnitude}) | ({17{two}} & {1'b0, magnitude, 1'b0});
            signed_multiple = {17{negative}} ^ multiple;
            booth_row = {10'd0, ~signed_multiple[16], signed_multiple[15:0]} << (2 * position);
        end
    endfunction

    function [26:0] corrections;
        input [5:0] negative;
        integer     position;
        begin
            corrections = EXTENSION;
            for (position = 0; position < 6; position = position + 1) begin
                corrections[2 * position] = negative[position];
            end
        end
    endfunction

    // Carry-save adder, three words in, sum and carry words out
    function [53:0] compress;
        input [26:0] a;
        input [26:0] b;
        input [26:0] c;
        begin
            compress = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), 1'b0, a ^ b ^ c};
        end
    endfunction

    // Seven words to two in four levels
    function [53:0] reduce;
        input [14:0] magnitude;
        input [5:0]  one;
        input [5:0]  two;
        input [5:0]  negative;
        reg   [53:0] level1a;
        reg   [53:0] level1b;
        reg   [53:0] level2;
        reg   [53:0] level3;
        begin
            level1a = compress(booth_row(magnitude, one[0], two[0], negative[0], 0),
                               booth_row(magnitude, one[1], two[1], negative[1], 1),
                               booth_row(magnitude, one[2], two[2], negative[2], 2));
            level1b = compress(booth_row(magnitude, one[3], two[3], negative[3], 3),
                               booth_row(magnitude, one[4], two[4], negative[4], 4),
                               booth_row(magnitude, one[5], two[5], negative[5], 5));
            level2 = compress(level1a[26:0], level1a[53:27], level1b[26:0]);
            level3 = compress(level2[26:0], level2[53:27], level1b[53:27]);
            reduce = compress(level3[26:0], level3[53:27], corrections(negative));
        end
    endfunction

    reg        first_rows;
    reg [53:0] rows_i0;
    reg [53:0] rows_i1;
    reg [53:0] rows_q0;
    reg [53:0] rows_q1;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_rows <= 1'b0;
        end else begin
            first_rows <= first_table;
        end
    end

    always @(posedge clk) begin
        rows_i0 <= reduce(magnitude_i0, one_i0, two_i0, negative_i0);
        rows_i1 <= reduce(magnitude_i1, one_i1, two_i1, negative_i1);
        rows_q0 <= reduce(magnitude_q0, one_q0, two_q0, negative_q0);
        rows_q1 <= reduce(magnitude_q1, one_q1, two_q1, negative_q1);
    end

    // Products, bits 26:13
    // The first stage finds the carry into bit 13 and makes bits 19:13 and
    // 26:20 for both carries into them, with their carries out, and the second
    // chooses. No carry chain is longer than seven bits.
    function [30:0] product_parts;
        input [53:0] rows;
        reg   [26:0] sum;
        reg   [26:0] carry;
        reg          carry7;
        reg          carry13;
        reg   [7:0]  middle_plain;
        reg   [7:0]  middle_carried;
        reg   [6:0]  top_plain;
        reg   [6:0]  top_carried;
        begin
            sum = rows[26:0];
            carry = rows[53:27];
            carry7 = sum[6:0] > ~carry[6:0];
            carry13 = carry7 ? (sum[12:7] >= ~carry[12:7]) : (sum[12:7] > ~carry[12:7]);
            middle_plain = {1'b0, sum[19:13]} + {1'b0, carry[19:13]};
            middle_carried = {1'b0, sum[19:13]} + {1'b0, carry[19:13]} + 8'd1;
            top_plain = sum[26:20] + carry[26:20];
            top_carried = sum[26:20] + carry[26:20] + 7'd1;
            product_parts = {carry13, middle_carried, middle_plain, top_carried, top_plain};
        end
    endfunction

    function [13:0] product_bits;
        input [30:0] parts;
        reg   [7:0]  middle;
        begin
            middle = parts[30] ? parts[29:22] : parts[21:14];
            product_bits = {middle[7] ? parts[13:7] : parts[6:0], middle[6:0]};
        end
    endfunction

    reg        first_parts;
    reg [30:0] parts_i0;
    reg [30:0] parts_i1;
    reg [30:0] parts_q0;
    reg [30:0] parts_q1;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_parts <= 1'b0;
        end else begin
            first_parts <= first_rows;
        end
    end

    always @(posedge clk) begin
        parts_i0 <= product_parts(rows_i0);
        parts_i1 <= product_parts(rows_i1);
        parts_q0 <= product_parts(rows_q0);
        parts_q1 <= product_parts(rows_q1);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_out <= 1'b0;
        end else begin
            first_out <= first_parts;
        end
    end

    always @(posedge clk) begin
        i0 <= product_bits(parts_i0);
        i1 <= product_bits(parts_i1);
        q0 <= product_bits(parts_q0);
        q1 <= product_bits(parts_q1);
    end

endmodule
