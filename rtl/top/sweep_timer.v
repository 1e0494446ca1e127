// Sweep timer
// While enabled, sweeps of 16,384 cycles and retraces of 1,128 follow back to back,
// counted by one cycle counter over the 17,512-cycle period. Once the enable clears,
// the current sweep and retrace run out and no sweep starts after them. The start of a
// sweep is decided in the cycle before the counter reads 0, so that the start pulses,
// sweep_sync and sweep_active leave from registers one cycle ahead of the counter and
// can take two more register stages on their way across the strip.
module sweep_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    output wire [5:0]  sweep_start,
    output wire        sweep_sync,
    output wire        sweep_active,
    output wire        running,
    output wire        in_retrace,
    output wire [15:0] sweep_count
);

    localparam [14:0] LAST_CYCLE = 15'd17511;
    localparam [14:0] LAST_SWEEP_CYCLE = 15'd16383;

    reg  [14:0] cycle;
    reg         running_q;
    reg  [15:0] count_q;
    reg  [5:0]  start_q;
    reg         sync_q;
    reg         active_q;
    wire        period_end;
    wire        launch;

    assign period_end = running_q & (cycle == LAST_CYCLE);
    assign launch     = enable & (~running_q | period_end);

    // Period counter
    // Cycle 16,384 is the first of the retrace, so bit 14 marks the retrace.
    always @(posedge clk) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            cycle     <= 15'd0;
        end else if (!running_q) begin
            running_q <= enable;
            cycle     <= 15'd0;
        end else if (period_end) begin
            running_q <= enable;
            cycle     <= 15'd0;
        end else begin
            cycle <= cycle + 15'd1;
        end
    end

    // Sweeps started
    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 16'd0;
        end else if (launch) begin
            count_q <= count_q + 16'd1;
        end
    end

    // Output registers, high in counter cycle 0 and through the sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            start_q  <= 6'd0;
            sync_q   <= 1'b0;
            active_q <= 1'b0;
        end else begin
            start_q  <= {6{launch}};
            sync_q   <= launch;
            active_q <= launch | (active_q & (cycle != LAST_SWEEP_CYCLE));
        end
    end

    assign sweep_start  = start_q;
    assign sweep_sync   = sync_q;
    assign sweep_active = active_q;
    assign running      = running_q;
    assign in_retrace   = running_q & cycle[14];
    assign sweep_count  = count_q;

endmodule
