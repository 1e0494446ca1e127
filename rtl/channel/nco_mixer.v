// NCO and complex mixer, two samples a cycle.
// Two phase accumulators, one for each sample of a pair, step by twice
// NCO_FREQ and restart at the first pair of a sweep. The top ten bits of each
// phase address the quarter-wave table, and the quadrant gives the sign. We
// fold that sign into the sample, so each product is a signed sample times an
// unsigned magnitude.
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

    always @(posedge clk) begin
        if (!rst_n) begin
            first_phase <= 1'b0;
        end else begin
            first_phase <= first_input;
        end
    end

    always @(posedge clk) begin
        pair_phase <= pair_input;
        if (first_input) begin
            half_theta0 <= 31'd0;
            theta1 <= nco_freq;
        end else begin
            half_theta0 <= half_theta0 + nco_freq[30:0];
            theta1 <= theta1 + phase_step;
        end
    end

    // Table look-up
    wire [1:0] quadrant0 = half_theta0[30:29];
    wire [1:0] quadrant1 = theta1[31:30];
    wire [7:0] index0 = half_theta0[28:21];
    wire [7:0] index1 = theta1[29:22];

    // Odd quadrants read the table backwards for the sine, even ones for the cosine
    wire [7:0] sine_index0 = quadrant0[0] ? ~index0 : index0;
    wire [7:0] sine_index1 = quadrant1[0] ? ~index1 : index1;
    wire [7:0] cosine_index0 = quadrant0[0] ? index0 : ~index0;
    wire [7:0] cosine_index1 = quadrant1[0] ? index1 : ~index1;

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

    // Signed samples
    // The cosine is negative in quadrants 1 and 2. Q takes minus the sine,
    // which is negative in quadrants 0 and 1.
    wire signed [12:0] sample0 = {pair_phase[11], pair_phase[11:0]};
    wire signed [12:0] sample1 = {pair_phase[23], pair_phase[23:12]};
    wire signed [12:0] negated0 = -sample0;
    wire signed [12:0] negated1 = -sample1;

    reg               first_table;
    reg signed [12:0] sample_i0;
    reg signed [12:0] sample_i1;
    reg signed [12:0] sample_q0;
    reg signed [12:0] sample_q1;
    reg        [14:0] magnitude_i0;
    reg        [14:0] magnitude_i1;
    reg        [14:0] magnitude_q0;
    reg        [14:0] magnitude_q1;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_table <= 1'b0;
        end else begin
            first_table <= first_phase;
        end
    end

    always @(posedge clk) begin
        sample_i0 <= (quadrant0[1] ^ quadrant0[0]) ? negated0 : sample0;
        sample_i1 <= (quadrant1[1] ^ quadrant1[0]) ? negated1 : sample1;
        sample_q0 <= quadrant0[1] ? sample0 : negated0;
        sample_q1 <= quadrant1[1] ? sample1 : negated1;
        magnitude_i0 <= cosine_magnitude0;
        magnitude_i1 <= cosine_magnitude1;
        magnitude_q0 <= sine_magnitude0;
        magnitude_q1 <= sine_magnitude1;
    end

    // Products
    wire signed [28:0] product_i0 = sample_i0 * $signed({1'b0, magnitude_i0});
    wire signed [28:0] product_i1 = sample_i1 * $signed({1'b0, magnitude_i1});
    wire signed [28:0] product_q0 = sample_q0 * $signed({1'b0, magnitude_q0});
    wire signed [28:0] product_q1 = sample_q1 * $signed({1'b0, magnitude_q1});

    always @(posedge clk) begin
        if (!rst_n) begin
            first_out <= 1'b0;
        end else begin
            first_out <= first_table;
        end
    end

    always @(posedge clk) begin
        i0 <= product_i0[26:13];
        i1 <= product_i1[26:13];
        q0 <= product_q0[26:13];
        q1 <= product_q1[26:13];
    end

endmodule
