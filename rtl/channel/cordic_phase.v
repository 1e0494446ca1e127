// Vectoring CORDIC from (yI, yQ) to a 16-bit phase, one point a slot.
// A point has its left half-plane folded over as it is loaded, which starts z
// at half a turn. One unit then runs two of the sixteen iterations a cycle
// for eight cycles, with shifts chosen by the cycle count, and the angle sum
// follows a cycle behind from the registered directions.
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

    // Fold to the right half-plane
    // The fold loads x and y straight from the input. The eighth step of the
    // point before writes only its angle, so the load may share that cycle.
    wire signed [17:0] wide_i = {{2{yi[15]}}, yi};
    wire signed [17:0] wide_q = {{2{yq[15]}}, yq};
    wire signed [17:0] folded_i = yi[15] ? -wide_i : wide_i;
    wire signed [17:0] folded_q = yi[15] ? -wide_q : wide_q;

    // Iteration state
    reg signed [17:0] x;
    reg signed [17:0] y;
    reg        [2:0]  count;
    reg        [7:0]  step;
    reg               busy;
    reg               half_turn;
    reg               point_first;

    // Two iterations
    // The shifters select by a one-hot copy of count, which keeps the
    // decoding and its fan-out off the iteration path.
    reg signed [17:0] y_shift_even;
    reg signed [17:0] x_shift_even;
    reg signed [17:0] y_shift_odd;
    reg signed [17:0] x_shift_odd;
    reg signed [17:0] y_shifted_even;
    reg signed [17:0] x_shifted_even;
    reg signed [17:0] y_shifted_odd;
    reg signed [17:0] x_shifted_odd;

    wire               up_even = ~y[17];
    wire signed [17:0] x_mid = up_even ? x + y_shift_even : x - y_shift_even;
    wire signed [17:0] y_mid = up_even ? y - x_shift_even : y + x_shift_even;
    wire               up_odd = ~y_mid[17];

    integer k;

    always @(*) begin
        y_shift_even = 18'sd0;
        x_shift_even = 18'sd0;
        y_shift_odd = 18'sd0;
        x_shift_odd = 18'sd0;
        for (k = 0; k < 8; k = k + 1) begin
            y_shifted_even = y >>> (2 * k);
            x_shifted_even = x >>> (2 * k);
            y_shifted_odd = y_mid >>> (2 * k + 1);
            x_shifted_odd = x_mid >>> (2 * k + 1);
            y_shift_even = y_shift_even | ({18{step[k]}} & y_shifted_even);
            x_shift_even = x_shift_even | ({18{step[k]}} & x_shifted_even);
            y_shift_odd = y_shift_odd | ({18{step[k]}} & y_shifted_odd);
            x_shift_odd = x_shift_odd | ({18{step[k]}} & x_shifted_odd);
        end
    end

    wire signed [17:0] x_next = up_odd ? x_mid + y_shift_odd : x_mid - y_shift_odd;
    wire signed [17:0] y_next = up_odd ? y_mid - x_shift_odd : y_mid + x_shift_odd;

    always @(posedge clk) begin
        if (y_valid) begin
            x <= folded_i;
            y <= folded_q;
            half_turn <= yi[15];
        end else if (busy) begin
            x <= x_next;
            y <= y_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            step <= 8'd1;
            busy <= 1'b0;
            point_first <= 1'b0;
        end else begin
            if (y_valid) begin
                count <= 3'd0;
                step <= 8'd1;
                point_first <= y_first;
            end else if (busy) begin
                count <= count + 3'd1;
                step <= {step[6:0], step[7]};
            end
            busy <= y_valid | (busy & (count != 3'd7));
        end
    end

    // Angle sum
    // z trails the iterations by one cycle, from the registered angles and
    // directions, to keep it off the iteration path.
    reg [15:0] angle_even;
    reg [15:0] angle_odd;

    always @(*) begin
        case (count)
            3'd0: begin
                angle_even = 16'd8192;
                angle_odd = 16'd4836;
            end
            3'd1: begin
                angle_even = 16'd2555;
                angle_odd = 16'd1297;
            end
            3'd2: begin
                angle_even = 16'd651;
                angle_odd = 16'd326;
            end
            3'd3: begin
                angle_even = 16'd163;
                angle_odd = 16'd81;
            end
            3'd4: begin
                angle_even = 16'd41;
                angle_odd = 16'd20;
            end
            3'd5: begin
                angle_even = 16'd10;
                angle_odd = 16'd5;
            end
            3'd6: begin
                angle_even = 16'd3;
                angle_odd = 16'd1;
            end
            default: begin
                angle_even = 16'd1;
                angle_odd = 16'd0;
            end
        endcase
    end

    reg        [15:0] term_even;
    reg        [15:0] angle_odd_step;
    reg               angle_up_odd;
    reg               angle_open;
    reg               angle_close;
    reg               angle_busy;
    reg               angle_first;
    reg        [15:0] z;

    always @(posedge clk) begin
        term_even <= up_even ? angle_even : -angle_even;
        angle_odd_step <= angle_odd;
        angle_up_odd <= up_odd;
        angle_open <= (count == 3'd0);
        angle_close <= (count == 3'd7);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            angle_busy <= 1'b0;
            angle_first <= 1'b0;
        end else begin
            angle_busy <= busy;
            angle_first <= point_first;
        end
    end

    wire [15:0] z_base = angle_open ? {half_turn, 15'd0} : z;
    wire [15:0] term_odd = angle_up_odd ? angle_odd_step : -angle_odd_step;
    wire [15:0] z_next = z_base + term_even + term_odd;
    wire        done = angle_busy & angle_close;

    always @(posedge clk) begin
        if (angle_busy) begin
            z <= z_next;
        end
        if (done) begin
            phase <= z_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_first <= 1'b0;
        end else begin
            phase_valid <= done;
            phase_first <= done & angle_first;
        end
    end

endmodule
