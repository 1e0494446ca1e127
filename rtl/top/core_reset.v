// Core reset generation and distribution
// rst_n is brought into clk by two plain flops and then delayed on assertion only, so
// the core reset asserts 64 cycles after rst_n falls and releases two cycles after it
// rises. Each copy then passes three more flops of its own, so every destination sees
// it 67 cycles after the fall and 5 after the rise, all in the same cycle.
module core_reset (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    output wire       west_rst_n,
    output wire       middle_rst_n,
    output wire [5:0] channel_rst_n
);

    wire       rst_sync_n;
    reg [61:0] assert_delay;
    wire       derived_rst_n;
    wire       core_rst_n;
    reg [7:0]  spread_first;
    reg [7:0]  spread_second;
    reg [7:0]  spread_last;

    sync_2ff u_rst_sync (
        .clk(clk),
        .d(rst_n),
        .q(rst_sync_n)
    );

    // Assertion delay
    // A shift register rather than a counter, so that its state is flushed to a known
    // value while rst_n is held low, also from an unknown power-up state.
    always @(posedge clk) begin
        assert_delay <= {assert_delay[60:0], rst_sync_n};
    end

    assign derived_rst_n = rst_sync_n | assert_delay[61];

    // Scan bypass
    assign core_rst_n = test_mode ? rst_n : derived_rst_n;

    // Equal-depth distribution
    // The channel copies run up to 680 um from the corner, so each copy has three flops
    // of its own, spaced along the strip, with the last beside its loads. Bits 0 to 5
    // serve channels 0 to 5 and the strip's registers near them, bit 6 the west end
    // and bit 7 the middle.
    always @(posedge clk) begin
        spread_first  <= {8{core_rst_n}};
        spread_second <= spread_first;
        spread_last   <= spread_second;
    end

    assign channel_rst_n = spread_last[5:0];
    assign west_rst_n    = spread_last[6];
    assign middle_rst_n  = spread_last[7];

endmodule
