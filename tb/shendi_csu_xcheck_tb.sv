`timescale 1ns/1ps

// Four-state check of the top: no control output is unknown once both resets have acted
module shendi_csu_xcheck_tb;

    localparam int CORE_RESET_CYCLES = 100;
    localparam int PORT_RESET_CYCLES = 3;
    localparam int SETTLE_CYCLES = 8;
    localparam int SWEEP_PERIOD = 17512;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = 16'h0000;
    logic [31:0] reg_wdata = 32'h0000_0000;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    logic [23:0] adc_data = 24'h000000;
    wire  [15:0] dac_code [6];
    wire         dac_load [6];
    wire         sweep_sync;
    wire         sweep_active;
    wire  [25:0] scan_out;

    shendi_csu dut (
        .clk(clk),
        .rst_n(rst_n),
        .adc0_data(adc_data),
        .adc1_data(adc_data ^ 24'h5A5A5A),
        .adc2_data(adc_data),
        .adc3_data(adc_data ^ 24'h0F0F0F),
        .adc4_data(adc_data),
        .adc5_data(adc_data ^ 24'hFFF000),
        .dac0_code(dac_code[0]),
        .dac0_load(dac_load[0]),
        .dac1_code(dac_code[1]),
        .dac1_load(dac_load[1]),
        .dac2_code(dac_code[2]),
        .dac2_load(dac_load[2]),
        .dac3_code(dac_code[3]),
        .dac3_load(dac_load[3]),
        .dac4_code(dac_code[4]),
        .dac4_load(dac_load[4]),
        .dac5_code(dac_code[5]),
        .dac5_load(dac_load[5]),
        .sweep_sync(sweep_sync),
        .sweep_active(sweep_active),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(26'd0),
        .scan_out(scan_out)
    );

    real clk_period = 0.709;
    int  checks = 0;
    int  failures = 0;
    bit  watching = 1'b0;
    int  loads = 0;

    initial begin : core_clock
        real high;
        void'($value$plusargs("period_ns=%f", clk_period));
        high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
        forever begin
            #(clk_period - high) clk = 1'b1;
            #(high) clk = 1'b0;
        end
    end

    initial begin : port_clock
        #3.1;
        forever begin
            reg_clk = 1'b1;
            #5.0;
            reg_clk = 1'b0;
            #5.0;
        end
    end

    function automatic void fail(string what);
        failures++;
        $display("BENCH FAIL run=xcheck time=%0.3f ns: %s", $realtime, what);
        $error("%s", what);
    endfunction

    // Control outputs, on every core clock edge once the resets have acted
    always @(posedge clk) begin
        if (watching) begin
            checks++;
            if ($isunknown(sweep_sync) || $isunknown(sweep_active))
                fail($sformatf("sweep_sync %b, sweep_active %b", sweep_sync, sweep_active));
            for (int k = 0; k < 6; k++) begin
                if ($isunknown(dac_load[k]))
                    fail($sformatf("dac%0d_load is %b", k, dac_load[k]));
                if (dac_load[k] === 1'b1)
                    loads++;
            end
            if ($isunknown(scan_out))
                fail($sformatf("scan_out is %b", scan_out));
            adc_data <= adc_data + 24'h013579;
        end
    end

    always @(posedge reg_clk) begin
        if (watching) begin
            checks++;
            if ($isunknown(reg_ack))
                fail($sformatf("reg_ack is %b", reg_ack));
        end
    end

    task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output logic [31:0] value);
        int waited;
        @(posedge reg_clk);
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 400);
        if (waited >= 400)
            fail($sformatf("no reg_ack for 0x%04h", address));
        value = reg_rdata;
        reg_req <= 1'b0;
        do
            @(posedge reg_clk);
        while (reg_ack !== 1'b0);
    endtask

    initial begin : watchdog
        #40000.0;
        fail("watchdog: the run did not end within 40 us");
        $finish;
    end

    initial begin : main
        logic [31:0] value;

        fork
            begin
                repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
                #3.3;
                reg_rst_n = 1'b1;
            end
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(clk_period * 0.3);
                rst_n = 1'b1;
            end
        join
        repeat (SETTLE_CYCLES) @(posedge clk);
        watching = 1'b1;

        // a ramp in channel 0 so that a complete buffer plays in the second sweep
        access(1'b0, 16'h0000, 32'd0, value);
        if (value !== 32'h4353_5501)
            fail($sformatf("ID reads 0x%08h", value));
        access(1'b1, 16'h200B, 32'd21000, value);
        access(1'b1, 16'h200C, 32'd1300, value);
        access(1'b1, 16'h2001, 32'd1, value);
        repeat (1200) @(posedge clk);
        access(1'b1, 16'h0001, 32'd1, value);
        repeat (SWEEP_PERIOD + 200) @(posedge clk);
        access(1'b0, 16'h200E, 32'd0, value);
        if ($isunknown(value))
            fail($sformatf("FIT_OFFSET reads 0x%08h", value));
        access(1'b0, 16'h2002, 32'd0, value);
        if ($isunknown(value))
            fail($sformatf("STATUS reads 0x%08h", value));

        if (loads == 0)
            fail("channel 0 loaded no code");
        $display("checks %0d, loads %0d", checks, loads);
        if (failures == 0 && checks > 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
