// Vectoring CORDIC from (yI, yQ) to a 16-bit phase, one point a slot.
// The load folds the left half-plane over, which starts z at half a turn, and
// makes iteration 0 in the same step. Two units then run one iteration a
// cycle each. The first takes iterations 1 to 7 and hands the point on to the
// second, which takes 8 to 13, so a new point can enter the first unit every
// eight cycles. The sign of y after iteration 13 gives the last angle, and
// iteration 15 adds nothing.
module cordic_phase (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               y_valid,
    input  wire               y_first,
    input  wire signed [15:0] yi,
    input  wire signed [15:0] yq,
    output reg                phase_valid,
    output reg                phase_first,
    output reg         [15:0] phase
);

    // Adders
    // Every sum is cut into segments, and each segment above the lowest is
    // made for both carries into it and chosen by the carry from below, so no
    // carry chain is longer than eight bits.
    function [17:0] sum18;
        input [17:0] a;
        input [17:0] b;
        input        carry_in;
        reg   [6:0]  low;
        reg   [6:0]  middle_plain;
        reg   [6:0]  middle_carried;
        reg   [5:0]  high_plain;
        reg   [5:0]  high_carried;
        reg   [6:0]  middle;
        begin
            low = {1'b0, a[5:0]} + {1'b0, b[5:0]} + {6'd0, carry_in};
            middle_plain = {1'b0, a[11:6]} + {1'b0, b[11:6]};
            middle_carried = {1'b0, a[11:6]} + {1'b0, b[11:6]} + 7'd1;
            high_plain = a[17:12] + b[17:12];
            high_carried = a[17:12] + b[17:12] + 6'd1;
            middle = low[6] ? middle_carried : middle_plain;
            sum18 = {middle[6] ? high_carried : high_plain, middle[5:0], low[5:0]};
        end
    endfunction

    function [15:0] sum16;
        input [15:0] a;
        input [15:0] b;
        input        carry_in;
        reg   [8:0]  low;
        reg   [7:0]  high_plain;
        reg   [7:0]  high_carried;
        begin
            low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'd0, carry_in};
            high_plain = a[15:8] + b[15:8];
            high_carried = a[15:8] + b[15:8] + 8'd1;
            sum16 = {low[8] ? high_carried : high_plain, low[7:0]};
        end
    endfunction

    // Fold and iteration 0
    // After the fold X = s I and Y = s Q with s = -1 for I < 0. Iteration 0
    // then gives X + d Y and Y - d X, where d is +1 for Y >= 0, so both are
    // sums of I and Q with signs that the input bits decide. Each negated
    // term is inverted and its +1 added, one as the carry-in and one in a
    // carry-save step before the sum. The sums take d from the sign bit of Q
    // alone, and the one case that this gets wrong, I < 0 with Q = 0, where
    // Y = 0 and so X + d Y = -I and Y - d X = I, is put right after them, to
    // keep the zero test of Q off the sums.
    wire        [17:0] wide_i = {{2{yi[15]}}, yi};
    wire        [17:0] wide_q = {{2{yq[15]}}, yq};
    wire               fold = yi[15];
    wire               q_zero = (yq == 16'd0);
    wire               up0 = fold ? (yq[15] | q_zero) : ~yq[15];
    wire               cross_negative = yq[15];
    wire        [17:0] x_terms_i = wide_i ^ {18{fold}};
    wire        [17:0] x_terms_q = wide_q ^ {18{cross_negative}};
    wire        [17:0] y_terms_q = wide_q ^ {18{fold}};
    wire        [17:0] y_terms_i = wide_i ^ {18{~cross_negative}};
    wire        [17:0] x_partial = x_terms_i ^ x_terms_q ^ {17'd0, cross_negative};
    wire        [17:0] x_partial_carry = {(x_terms_i[16:0] & x_terms_q[16:0])
                                          | ({16'd0, cross_negative} & (x_terms_i[16:0] | x_terms_q[16:0])), 1'b0};
    wire        [17:0] y_partial = y_terms_q ^ y_terms_i ^ {17'd0, ~cross_negative};
    wire        [17:0] y_partial_carry = {(y_terms_q[16:0] & y_terms_i[16:0])
                                          | ({16'd0, ~cross_negative} & (y_terms_q[16:0] | y_terms_i[16:0])), 1'b0};
    wire signed [17:0] x_load = sum18(x_partial, x_partial_carry, fold);
    wire signed [17:0] y_sum = sum18(y_partial, y_partial_carry, fold);
    wire signed [17:0] y_load = (fold & q_zero) ? wide_i : y_sum;
    wire        [15:0] z_load = {fold, 15'd0} + (up0 ? 16'd8192 : -16'd8192);

    // First unit, iterations 1 to 7
    // first_step is one-hot in the iteration that the unit runs next. The
    // sign of y and the step each have a second copy, for x and z, to split
    // their fan-out.
    reg signed [17:0] first_x;
    reg signed [17:0] first_y;
    reg        [15:0] first_z;
    reg        [6:0]  first_step;
    reg               first_point;
    reg        [6:0]  first_step_copy;
    reg        [1:0]  first_sign;

    reg signed [17:0] first_x_shift;
    reg signed [17:0] first_y_shift;
    reg        [15:0] first_angle;
    reg signed [17:0] first_x_shifted;
    reg signed [17:0] first_y_shifted;
    integer           k;

    always @(*) begin
        first_x_shift = 18'sd0;
        first_y_shift = 18'sd0;
        for (k = 0; k < 7; k = k + 1) begin
            first_x_shifted = first_x >>> (k + 1);
            first_y_shifted = first_y >>> (k + 1);
            first_x_shift = first_x_shift | ({18{first_step[k]}} & first_x_shifted);
            first_y_shift = first_y_shift | ({18{first_step_copy[k]}} & first_y_shifted);
        end
    end

    always @(*) begin
        case (1'b1)
            first_step_copy[0]: first_angle = 16'd4836;
            first_step_copy[1]: first_angle = 16'd2555;
            first_step_copy[2]: first_angle = 16'd1297;
            first_step_copy[3]: first_angle = 16'd651;
            first_step_copy[4]: first_angle = 16'd326;
            first_step_copy[5]: first_angle = 16'd163;
            default: first_angle = 16'd81;
        endcase
    end

    wire               first_up = ~first_y[17];
    wire signed [17:0] first_x_next = sum18(first_x, first_y_shift ^ {18{first_sign[0]}}, first_sign[0]);
    wire signed [17:0] first_y_next = sum18(first_y, first_x_shift ^ {18{first_up}}, first_up);
    wire        [15:0] first_z_next = sum16(first_z, first_angle ^ {16{first_sign[1]}}, first_sign[1]);
    wire               handover = first_step[6];

    always @(posedge clk) begin
        if (y_valid) begin
            first_x <= x_load;
            first_y <= y_load;
            first_sign <= {2{y_load[17]}};
            first_z <= z_load;
            first_point <= y_first;
        end else if (first_step != 7'd0) begin
            first_x <= first_x_next;
            first_y <= first_y_next;
            first_sign <= {2{first_y_next[17]}};
            first_z <= first_z_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_step <= 7'd0;
            first_step_copy <= 7'd0;
        end else begin
            first_step <= {first_step[5:0], y_valid};
            first_step_copy <= {first_step_copy[5:0], y_valid};
        end
    end

    // Second unit, iterations 8 to 13, and the last angle
    reg signed [17:0] second_x;
    reg signed [17:0] second_y;
    reg        [15:0] second_z;
    reg        [6:0]  second_step;
    reg        [6:0]  second_step_copy;
    reg        [1:0]  second_sign;
    reg               second_point;

    reg signed [17:0] second_x_shift;
    reg signed [17:0] second_y_shift;
    reg        [15:0] second_angle;
    reg signed [17:0] second_x_shifted;
    reg signed [17:0] second_y_shifted;

    always @(*) begin
        second_x_shift = 18'sd0;
        second_y_shift = 18'sd0;
        for (k = 0; k < 6; k = k + 1) begin
            second_x_shifted = second_x >>> (k + 8);
            second_y_shifted = second_y >>> (k + 8);
            second_x_shift = second_x_shift | ({18{second_step[k]}} & second_x_shifted);
            second_y_shift = second_y_shift | ({18{second_step_copy[k]}} & second_y_shifted);
        end
    end

    always @(*) begin
        case (1'b1)
            second_step_copy[0]: second_angle = 16'd41;
            second_step_copy[1]: second_angle = 16'd20;
            second_step_copy[2]: second_angle = 16'd10;
            second_step_copy[3]: second_angle = 16'd5;
            second_step_copy[4]: second_angle = 16'd3;
            default: second_angle = 16'd1;
        endcase
    end

    wire               second_up = ~second_y[17];
    wire signed [17:0] second_x_next = sum18(second_x, second_y_shift ^ {18{second_sign[0]}}, second_sign[0]);
    wire signed [17:0] second_y_next = sum18(second_y, second_x_shift ^ {18{second_up}}, second_up);
    wire        [15:0] second_z_next = sum16(second_z, second_angle ^ {16{second_sign[1]}}, second_sign[1]);

    always @(posedge clk) begin
        if (handover) begin
            second_x <= first_x_next;
            second_y <= first_y_next;
            second_sign <= {2{first_y_next[17]}};
            second_z <= first_z_next;
            second_point <= first_point;
        end else if (second_step[5:0] != 6'd0) begin
            second_x <= second_x_next;
            second_y <= second_y_next;
            second_sign <= {2{second_y_next[17]}};
            second_z <= second_z_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            second_step <= 7'd0;
            second_step_copy <= 7'd0;
        end else begin
            second_step <= {second_step[5:0], handover};
            second_step_copy <= {second_step_copy[5:0], handover};
        end
    end

    // Phase
    // In the last step second_angle is A[14] = 1, and the unit's registers
    // are not written again before the next handover.
    always @(posedge clk) begin
        if (second_step[6]) begin
            phase <= second_z_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_first <= 1'b0;
        end else begin
            phase_valid <= second_step[6];
            phase_first <= second_step[6] & second_point;
        end
    end

endmodule
