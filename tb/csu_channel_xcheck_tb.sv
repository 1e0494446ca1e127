// Four-state run of csu_channel: no control output may be unknown after reset
`timescale 1ns/1ps
module csu_channel_xcheck_tb;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        rst_n;
    logic        scan_en;
    logic [3:0]  scan_in;
    wire  [3:0]  scan_out;
    logic [23:0] adc_data;
    logic        sweep_start;
    wire         fit_valid;
    wire  [23:0] fit_rate;
    wire  [23:0] fit_offset;
    logic        delta_valid;
    logic [15:0] delta_rate;
    logic [15:0] delta_offset;
    logic        cfg_req;
    logic        cfg_write;
    logic [12:0] cfg_addr;
    logic [31:0] cfg_wdata;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire  [15:0] dac_code;
    wire         dac_load;

    csu_channel dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .adc_data(adc_data),
        .sweep_start(sweep_start),
        .fit_valid(fit_valid),
        .fit_rate(fit_rate),
        .fit_offset(fit_offset),
        .delta_valid(delta_valid),
        .delta_rate(delta_rate),
        .delta_offset(delta_offset),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .dac_code(dac_code),
        .dac_load(dac_load)
    );

    int cycle = 0;
    int checks = 0;
    int failures = 0;
    bit checking = 1'b0;
    bit fit_seen = 1'b0;
    int fit_pulses = 0;
    int loads = 0;
    longint sweep_from = -1;

    function automatic void fail(string what);
        failures++;
        $display("XCHECK FAIL cycle %0d: %s", cycle, what);
        $error("XCHECK FAIL %s", what);
    endfunction

    // Control outputs in every cycle, data outputs where the specification defines them
    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            checks++;
            if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
            if ($isunknown(fit_valid)) fail($sformatf("fit_valid is %b", fit_valid));
            if ($isunknown(dac_load)) fail($sformatf("dac_load is %b", dac_load));
            if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
            if ($isunknown(dac_code)) fail($sformatf("dac_code is %h", dac_code));
            if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0) fail($sformatf("cfg_rdata is %h outside cfg_ack", cfg_rdata));
            if (fit_seen && ($isunknown(fit_offset) || $isunknown(fit_rate)))
                fail($sformatf("fit outputs are %h %h after a fit", fit_offset, fit_rate));
            if (fit_valid === 1'b1) begin
                fit_seen = 1'b1;
                fit_pulses++;
                if ($isunknown(fit_offset) || $isunknown(fit_rate))
                    fail($sformatf("fit outputs are %h %h with fit_valid", fit_offset, fit_rate));
            end
            if (dac_load === 1'b1)
                loads++;
        end
    end

    // Samples: a known sawtooth in a sweep, unknown elsewhere
    always @(negedge clk) begin
        if (sweep_from >= 0 && cycle >= sweep_from && cycle < sweep_from + 17512) begin
            adc_data[11:0] = 12'((cycle * 37) % 3001 - 1500);
            adc_data[23:12] = 12'((cycle * 53) % 2999 - 1499);
        end else begin
            adc_data = 24'bx;
        end
    end

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic access(input bit write, input bit [12:0] addr, input bit [31:0] data, output logic [31:0] rdata);
        int waited;
        @(negedge clk);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = data;
        waited = 0;
        do begin
            @(negedge clk);
            cfg_req = 1'b0;
            waited++;
        end while (cfg_ack !== 1'b1 && waited < 2000);
        if (cfg_ack !== 1'b1)
            fail($sformatf("no cfg_ack for 0x%04h", addr));
        rdata = cfg_rdata;
        cfg_write = 1'bx;
        cfg_addr = 13'bx;
        cfg_wdata = 32'bx;
    endtask

    task automatic write_register(bit [12:0] addr, bit [31:0] data);
        logic [31:0] unused;
        access(1'b1, addr, data, unused);
    endtask

    task automatic read_register(bit [12:0] addr, output logic [31:0] data);
        access(1'b0, addr, 32'd0, data);
        checks++;
        if ($isunknown(data))
            fail($sformatf("register 0x%03h reads %h", addr, data));
    endtask

    task automatic wait_status_clear(int bits);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_register(13'h002, status);
            polls++;
        end while ((status & bits) != 0 && polls < 3000);
        if ((status & bits) != 0)
            fail($sformatf("STATUS bits %h still set", bits));
    endtask

    task automatic reset_for(int count);
        @(negedge clk);
        rst_n = 1'b0;
        cycles(count);
        rst_n = 1'b1;
    endtask

    initial begin
        logic [31:0] data;

        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'd0;
        sweep_start = 1'b0;
        delta_valid = 1'b0;
        delta_rate = 16'bx;
        delta_offset = 16'bx;
        cfg_req = 1'b0;
        cfg_write = 1'bx;
        cfg_addr = 13'bx;
        cfg_wdata = 32'bx;

        // Minimum reset from an unknown state
        cycles(8);
        rst_n = 1'b1;
        checking = 1'b1;
        cycles(20);

        // Registers, an init and a sweep that plays it
        write_register(13'h003, 32'h3B9E_6789);
        write_register(13'h004, 32'h03E8_0000);
        write_register(13'h005, 32'd307200);
        write_register(13'h006, 32'd4);
        write_register(13'h007, 32'd4096);
        write_register(13'h008, 32'd146);
        write_register(13'h009, 32'd293);
        write_register(13'h00A, 32'd439);
        write_register(13'h00B, 32'd26000);
        write_register(13'h00C, 32'd1200);
        write_register(13'h00D, 32'd24000);
        for (int a = 0; a < 20; a++)
            read_register(13'(a), data);
        write_register(13'h001, 32'd1);
        wait_status_clear(32'h40);
        write_register(13'h000, 32'd1);

        @(negedge clk);
        sweep_start = 1'b1;
        sweep_from = cycle;
        @(negedge clk);
        sweep_start = 1'b0;
        while (fit_valid !== 1'b1 && cycle < sweep_from + 16500)
            @(negedge clk);
        cycles(3);
        delta_valid = 1'b1;
        delta_offset = 16'sd12;
        delta_rate = -16'sd5;
        @(negedge clk);
        delta_valid = 1'b0;
        delta_offset = 16'bx;
        delta_rate = 16'bx;
        wait_status_clear(32'h20);
        for (int a = 0; a < 20; a++)
            read_register(13'(a), data);
        for (int i = 0; i < 1024; i += 97)
            access(1'b0, 13'h800 + 13'(i), 32'd0, data);
        for (int j = 0; j < 2048; j += 101)
            access(1'b0, 13'h1000 + 13'(j), 32'd0, data);

        // A second sweep, cut by a minimum reset in its middle
        @(negedge clk);
        sweep_start = 1'b1;
        sweep_from = cycle;
        @(negedge clk);
        sweep_start = 1'b0;
        cycles(3000);
        reset_for(8);
        cycles(40);
        for (int a = 0; a < 20; a++)
            read_register(13'(a), data);
        cycles(200);

        if (fit_pulses != 1)
            fail($sformatf("%0d fit_valid pulses, one expected", fit_pulses));
        if (loads < 2048)
            fail($sformatf("%0d dac_load pulses, the first sweep alone has 2048", loads));
        $display("%0d checks in %0d cycles, %0d failures", checks, cycle, failures);
        if (failures == 0 && checks > 0)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL");
        $finish;
    end

endmodule
