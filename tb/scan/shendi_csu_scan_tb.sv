// Scan shift through the 26 chains of the laid-out top, partitions included
`timescale 1ns/1ps
module shendi_csu_scan_tb;

    // Both clocks pulse together, so chains 24 (clk) and 25 (reg_clk) shift in step.
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [25:0] scan_in;
    wire  [25:0] scan_out;

    shendi_csu dut (
        .clk(clk),
        .rst_n(1'b1),
        .reg_clk(clk),
        .reg_rst_n(1'b1),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .adc0_data(24'd0),
        .adc1_data(24'd0),
        .adc2_data(24'd0),
        .adc3_data(24'd0),
        .adc4_data(24'd0),
        .adc5_data(24'd0),
        .dac0_code(),
        .dac0_load(),
        .dac1_code(),
        .dac1_load(),
        .dac2_code(),
        .dac2_load(),
        .dac3_code(),
        .dac3_load(),
        .dac4_code(),
        .dac4_load(),
        .dac5_code(),
        .dac5_load(),
        .sweep_sync(),
        .sweep_active(),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(16'd0),
        .reg_wdata(32'd0),
        .reg_ack(),
        .reg_rdata()
    );

    scan_shift #(.CHAINS(26)) shift (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
