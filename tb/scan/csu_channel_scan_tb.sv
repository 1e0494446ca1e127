// Scan shift through the four chains of the laid-out csu_channel
`timescale 1ns/1ps
module csu_channel_scan_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    csu_channel dut (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .adc_data(24'd0),
        .sweep_start(1'b0),
        .fit_valid(),
        .fit_rate(),
        .fit_offset(),
        .delta_valid(1'b0),
        .delta_rate(16'd0),
        .delta_offset(16'd0),
        .cfg_req(1'b0),
        .cfg_write(1'b0),
        .cfg_addr(13'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(),
        .cfg_rdata(),
        .dac_code(),
        .dac_load()
    );

    scan_shift #(.CHAINS(4)) shift (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
