// Core reset generation and distribution
// rst_n is brought into clk by two plain flops and then delayed on assertion only, so
// the core reset asserts 64 cycles after rst_n falls and releases two cycles after it
// rises. The register port blocks new acknowledges within three reg_clk cycles, well
// inside that delay. Seven copies of equal depth go to the top's logic and the six
// channels, so everything leaves reset in the same cycle.
module core_reset (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    output wire       top_rst_n,
    output wire [5:0] channel_rst_n
);

    wire       rst_sync_n;
    reg [61:0] assert_delay;
    wire       derived_rst_n;
    wire       core_rst_n;
    reg [6:0]  spread_near;
    reg [6:0]  spread_far;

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
    // Each copy has its own pair of flops, so that the first can be placed halfway
    // along the strip and the second beside its loads.
    always @(posedge clk) begin
        spread_near <= {7{core_rst_n}};
        spread_far  <= spread_near;
    end

    assign top_rst_n     = spread_far[6];
    assign channel_rst_n = spread_far[5:0];

endmodule
