// Shendi-CSU top: six channel partitions and the strip along the south edge
// The strip holds the reset generation, the register port and its core-clock fabric,
// the sweep timer, the cross-channel solver and the ADC capture registers. Every path
// between a channel and the strip is registered under the partition, and the strip
// adds registers wherever a run would be much longer than 250 um: relays on the bus,
// halfway registers for the fits, deltas and sweep signals, three reset stages.
module shendi_csu (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [23:0] adc0_data,
    input  wire [23:0] adc1_data,
    input  wire [23:0] adc2_data,
    input  wire [23:0] adc3_data,
    input  wire [23:0] adc4_data,
    input  wire [23:0] adc5_data,

    output wire [15:0] dac0_code,
    output wire        dac0_load,
    output wire [15:0] dac1_code,
    output wire        dac1_load,
    output wire [15:0] dac2_code,
    output wire        dac2_load,
    output wire [15:0] dac3_code,
    output wire        dac3_load,
    output wire [15:0] dac4_code,
    output wire        dac4_load,
    output wire [15:0] dac5_code,
    output wire        dac5_load,

    output wire        sweep_sync,
    output wire        sweep_active,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [25:0] scan_in,
    output wire [25:0] scan_out
);

    // Resets
    wire         west_rst_n;
    wire         middle_rst_n;
    wire [5:0]   channel_rst_n;

    core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .west_rst_n(west_rst_n),
        .middle_rst_n(middle_rst_n),
        .channel_rst_n(channel_rst_n)
    );

    // Register port
    wire         xfer_req;
    wire         xfer_write;
    wire [15:0]  xfer_addr;
    wire [31:0]  xfer_wdata;
    wire         xfer_done;
    wire [31:0]  xfer_rdata;

    reg_port u_reg_port (
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .xfer_req(xfer_req),
        .xfer_write(xfer_write),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_done(xfer_done),
        .xfer_rdata(xfer_rdata)
    );

    wire         bus_csr_req;
    wire [5:0]   bus_req;
    wire         bus_write;
    wire [12:0]  bus_addr;
    wire [31:0]  bus_wdata;
    wire         bus_ack;
    wire [31:0]  bus_rdata;

    cfg_fabric u_cfg_fabric (
        .clk(clk),
        .rst_n(west_rst_n),
        .xfer_req(xfer_req),
        .xfer_write(xfer_write),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_done(xfer_done),
        .xfer_rdata(xfer_rdata),
        .csr_req(bus_csr_req),
        .cfg_req(bus_req),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(bus_ack),
        .cfg_rdata(bus_rdata)
    );

    // Bus relays along the strip
    // The fabric stands at the west end, so the bus to channels 2 to 5 and to the top's
    // registers passes a first relay near the border of channels 1 and 2, and the bus to
    // channels 4 and 5 a second one near the border of channels 3 and 4. No hop is then
    // much over 250 um. The responses come back the same way and are ORed at each relay.
    reg  [4:0]   relay1_req;
    reg          relay1_write;
    reg  [12:0]  relay1_addr;
    reg  [31:0]  relay1_wdata;
    reg  [1:0]   relay2_req;
    reg          relay2_write;
    reg  [12:0]  relay2_addr;
    reg  [31:0]  relay2_wdata;
    reg          return1_ack;
    reg  [31:0]  return1_rdata;
    reg          return2_ack;
    reg  [31:0]  return2_rdata;

    always @(posedge clk) begin
        if (!channel_rst_n[2]) begin
            relay1_req <= 5'd0;
        end else begin
            relay1_req <= {bus_csr_req, bus_req[5:2]};
        end
    end

    always @(posedge clk) begin
        if (!channel_rst_n[4]) begin
            relay2_req <= 2'd0;
        end else begin
            relay2_req <= relay1_req[3:2];
        end
    end

    always @(posedge clk) begin
        relay1_write <= bus_write;
        relay1_addr  <= bus_addr;
        relay1_wdata <= bus_wdata;
        relay2_write <= relay1_write;
        relay2_addr  <= relay1_addr;
        relay2_wdata <= relay1_wdata;
    end

    // Top registers and sweep timer, in the middle of the strip
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire         sweep_enable;
    wire [5:0]   laser_enable;
    wire [15:0]  gain_offset;
    wire [15:0]  gain_rate;
    wire         sweep_running;
    wire         sweep_retrace;
    wire [15:0]  sweep_count;
    wire [5:0]   timer_start;
    wire         timer_sync;
    wire         timer_active;

    csr_top u_csr_top (
        .clk(clk),
        .rst_n(middle_rst_n),
        .csr_req(relay1_req[4]),
        .csr_write(relay1_write),
        .csr_addr(relay1_addr),
        .csr_wdata(relay1_wdata),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .sweep_enable(sweep_enable),
        .laser_enable(laser_enable),
        .gain_offset(gain_offset),
        .gain_rate(gain_rate),
        .sweep_running(sweep_running),
        .sweep_retrace(sweep_retrace),
        .sweep_count(sweep_count)
    );

    sweep_timer u_sweep_timer (
        .clk(clk),
        .rst_n(middle_rst_n),
        .enable(sweep_enable),
        .sweep_start(timer_start),
        .sweep_sync(timer_sync),
        .sweep_active(timer_active),
        .running(sweep_running),
        .in_retrace(sweep_retrace),
        .sweep_count(sweep_count)
    );

    // Sweep outputs, three registers from the timer's decision to every end
    // sweep_sync and sweep_active pass a register halfway to the east edge and one at
    // it. Each sweep_start copy passes one halfway to its partition and one under it.
    // So sweep_sync rises in the cycle in which sweep_start is high at the partitions.
    reg          sync_half;
    reg          active_half;
    reg          sync_east;
    reg          active_east;
    reg  [5:0]   start_mid;
    reg  [5:0]   start_b;

    always @(posedge clk) begin
        if (!channel_rst_n[4]) begin
            sync_half   <= 1'b0;
            active_half <= 1'b0;
        end else begin
            sync_half   <= timer_sync;
            active_half <= timer_active;
        end
    end

    always @(posedge clk) begin
        if (!channel_rst_n[5]) begin
            sync_east   <= 1'b0;
            active_east <= 1'b0;
        end else begin
            sync_east   <= sync_half;
            active_east <= active_half;
        end
    end

    assign sweep_sync   = sync_east;
    assign sweep_active = active_east;

    // Channel side of the strip, channel k in its slice of each bus
    wire [143:0] adc_in;
    reg  [143:0] adc_capture;
    wire [5:0]   fit_valid_ch;
    wire [143:0] fit_offset_ch;
    wire [143:0] fit_rate_ch;
    reg  [5:0]   fit_valid_b;
    reg  [143:0] fit_offset_b;
    reg  [143:0] fit_rate_b;
    reg  [5:0]   fit_valid_mid;
    reg  [143:0] fit_offset_mid;
    reg  [143:0] fit_rate_mid;
    wire         delta_valid_solver;
    wire [95:0]  delta_offset_solver;
    wire [95:0]  delta_rate_solver;
    reg  [5:0]   delta_valid_mid;
    reg  [95:0]  delta_offset_mid;
    reg  [95:0]  delta_rate_mid;
    reg  [5:0]   delta_valid_b;
    reg  [95:0]  delta_offset_b;
    reg  [95:0]  delta_rate_b;
    reg  [5:0]   cfg_req_b;
    reg  [5:0]   cfg_write_b;
    reg  [77:0]  cfg_addr_b;
    reg  [191:0] cfg_wdata_b;
    reg  [5:0]   cfg_ack_b;
    reg  [191:0] cfg_rdata_b;
    wire [5:0]   cfg_ack_ch;
    wire [191:0] cfg_rdata_ch;
    wire [95:0]  dac_code_ch;
    wire [5:0]   dac_load_ch;

    assign adc_in = {adc5_data, adc4_data, adc3_data, adc2_data, adc1_data, adc0_data};

    // ADC capture, one register under each partition
    always @(posedge clk) begin
        adc_capture <= adc_in;
    end

    // Fits to the solver and deltas back
    // Each way has a register at the partition's boundary and one halfway between it
    // and the solver in the middle, so the far channels' 310 um come in two hops.
    always @(posedge clk) begin
        fit_offset_b     <= fit_offset_ch;
        fit_rate_b       <= fit_rate_ch;
        fit_offset_mid   <= fit_offset_b;
        fit_rate_mid     <= fit_rate_b;
        delta_offset_mid <= delta_offset_solver;
        delta_rate_mid   <= delta_rate_solver;
        delta_offset_b   <= delta_offset_mid;
        delta_rate_b     <= delta_rate_mid;
    end

    xchan_solver u_xchan_solver (
        .clk(clk),
        .rst_n(middle_rst_n),
        .scan_en(scan_en),
        .fit_valid(fit_valid_mid),
        .fit_offset(fit_offset_mid),
        .fit_rate(fit_rate_mid),
        .laser_enable(laser_enable),
        .gain_offset(gain_offset),
        .gain_rate(gain_rate),
        .delta_valid(delta_valid_solver),
        .delta_offset(delta_offset_solver),
        .delta_rate(delta_rate_solver)
    );

    // Boundary and halfway registers of each channel
    // Each channel has its own copies, reset by the channel's own reset copy, which
    // stands beside them. The bus comes from the fabric for channels 0 and 1, from the
    // first relay for 2 and 3 and from the second for 4 and 5.
    genvar k;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_boundary
            wire         source_req;
            wire         source_write;
            wire [12:0]  source_addr;
            wire [31:0]  source_wdata;

            if (k < 2) begin : g_fabric
                assign source_req   = bus_req[k];
                assign source_write = bus_write;
                assign source_addr  = bus_addr;
                assign source_wdata = bus_wdata;
            end else if (k < 4) begin : g_relay1
                assign source_req   = relay1_req[k - 2];
                assign source_write = relay1_write;
                assign source_addr  = relay1_addr;
                assign source_wdata = relay1_wdata;
            end else begin : g_relay2
                assign source_req   = relay2_req[k - 4];
                assign source_write = relay2_write;
                assign source_addr  = relay2_addr;
                assign source_wdata = relay2_wdata;
            end

            always @(posedge clk) begin
                cfg_write_b[k]            <= source_write;
                cfg_addr_b[13 * k +: 13]  <= source_addr;
                cfg_wdata_b[32 * k +: 32] <= source_wdata;
                cfg_rdata_b[32 * k +: 32] <= cfg_rdata_ch[32 * k +: 32];
            end

            always @(posedge clk) begin
                if (!channel_rst_n[k]) begin
                    fit_valid_b[k]     <= 1'b0;
                    fit_valid_mid[k]   <= 1'b0;
                    delta_valid_mid[k] <= 1'b0;
                    delta_valid_b[k]   <= 1'b0;
                    start_mid[k]       <= 1'b0;
                    start_b[k]         <= 1'b0;
                    cfg_req_b[k]       <= 1'b0;
                    cfg_ack_b[k]       <= 1'b0;
                end else begin
                    fit_valid_b[k]     <= fit_valid_ch[k];
                    fit_valid_mid[k]   <= fit_valid_b[k];
                    delta_valid_mid[k] <= delta_valid_solver;
                    delta_valid_b[k]   <= delta_valid_mid[k];
                    start_mid[k]       <= timer_start[k];
                    start_b[k]         <= start_mid[k];
                    cfg_req_b[k]       <= source_req;
                    cfg_ack_b[k]       <= cfg_ack_ch[k];
                end
            end
        end
    endgenerate

    // Responses, ORed on the way west
    // Only the addressed target answers, and every read word is zero outside its
    // acknowledge.
    always @(posedge clk) begin
        if (!channel_rst_n[4]) begin
            return2_ack <= 1'b0;
        end else begin
            return2_ack <= cfg_ack_b[4] | cfg_ack_b[5];
        end
    end

    always @(posedge clk) begin
        if (!channel_rst_n[2]) begin
            return1_ack <= 1'b0;
        end else begin
            return1_ack <= cfg_ack_b[2] | cfg_ack_b[3] | return2_ack | csr_ack;
        end
    end

    always @(posedge clk) begin
        return2_rdata <= cfg_rdata_b[159:128] | cfg_rdata_b[191:160];
        return1_rdata <= cfg_rdata_b[95:64] | cfg_rdata_b[127:96] | return2_rdata | csr_rdata;
    end

    assign bus_ack   = cfg_ack_b[0] | cfg_ack_b[1] | return1_ack;
    assign bus_rdata = cfg_rdata_b[31:0] | cfg_rdata_b[63:32] | return1_rdata;

    // Channel partitions, west to east
    csu_channel u_channel0 (
        .clk(clk),
        .rst_n(channel_rst_n[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .adc_data(adc_capture[23:0]),
        .sweep_start(start_b[0]),
        .fit_valid(fit_valid_ch[0]),
        .fit_rate(fit_rate_ch[23:0]),
        .fit_offset(fit_offset_ch[23:0]),
        .delta_valid(delta_valid_b[0]),
        .delta_rate(delta_rate_b[15:0]),
        .delta_offset(delta_offset_b[15:0]),
        .cfg_req(cfg_req_b[0]),
        .cfg_write(cfg_write_b[0]),
        .cfg_addr(cfg_addr_b[12:0]),
        .cfg_wdata(cfg_wdata_b[31:0]),
        .cfg_ack(cfg_ack_ch[0]),
        .cfg_rdata(cfg_rdata_ch[31:0]),
        .dac_code(dac_code_ch[15:0]),
        .dac_load(dac_load_ch[0])
    );

    csu_channel u_channel1 (
        .clk(clk),
        .rst_n(channel_rst_n[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .adc_data(adc_capture[47:24]),
        .sweep_start(start_b[1]),
        .fit_valid(fit_valid_ch[1]),
        .fit_rate(fit_rate_ch[47:24]),
        .fit_offset(fit_offset_ch[47:24]),
        .delta_valid(delta_valid_b[1]),
        .delta_rate(delta_rate_b[31:16]),
        .delta_offset(delta_offset_b[31:16]),
        .cfg_req(cfg_req_b[1]),
        .cfg_write(cfg_write_b[1]),
        .cfg_addr(cfg_addr_b[25:13]),
        .cfg_wdata(cfg_wdata_b[63:32]),
        .cfg_ack(cfg_ack_ch[1]),
        .cfg_rdata(cfg_rdata_ch[63:32]),
        .dac_code(dac_code_ch[31:16]),
        .dac_load(dac_load_ch[1])
    );

    csu_channel u_channel2 (
        .clk(clk),
        .rst_n(channel_rst_n[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .adc_data(adc_capture[71:48]),
        .sweep_start(start_b[2]),
        .fit_valid(fit_valid_ch[2]),
        .fit_rate(fit_rate_ch[71:48]),
        .fit_offset(fit_offset_ch[71:48]),
        .delta_valid(delta_valid_b[2]),
        .delta_rate(delta_rate_b[47:32]),
        .delta_offset(delta_offset_b[47:32]),
        .cfg_req(cfg_req_b[2]),
        .cfg_write(cfg_write_b[2]),
        .cfg_addr(cfg_addr_b[38:26]),
        .cfg_wdata(cfg_wdata_b[95:64]),
        .cfg_ack(cfg_ack_ch[2]),
        .cfg_rdata(cfg_rdata_ch[95:64]),
        .dac_code(dac_code_ch[47:32]),
        .dac_load(dac_load_ch[2])
    );

    csu_channel u_channel3 (
        .clk(clk),
        .rst_n(channel_rst_n[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .adc_data(adc_capture[95:72]),
        .sweep_start(start_b[3]),
        .fit_valid(fit_valid_ch[3]),
        .fit_rate(fit_rate_ch[95:72]),
        .fit_offset(fit_offset_ch[95:72]),
        .delta_valid(delta_valid_b[3]),
        .delta_rate(delta_rate_b[63:48]),
        .delta_offset(delta_offset_b[63:48]),
        .cfg_req(cfg_req_b[3]),
        .cfg_write(cfg_write_b[3]),
        .cfg_addr(cfg_addr_b[51:39]),
        .cfg_wdata(cfg_wdata_b[127:96]),
        .cfg_ack(cfg_ack_ch[3]),
        .cfg_rdata(cfg_rdata_ch[127:96]),
        .dac_code(dac_code_ch[63:48]),
        .dac_load(dac_load_ch[3])
    );

    csu_channel u_channel4 (
        .clk(clk),
        .rst_n(channel_rst_n[4]),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .adc_data(adc_capture[119:96]),
        .sweep_start(start_b[4]),
        .fit_valid(fit_valid_ch[4]),
        .fit_rate(fit_rate_ch[119:96]),
        .fit_offset(fit_offset_ch[119:96]),
        .delta_valid(delta_valid_b[4]),
        .delta_rate(delta_rate_b[79:64]),
        .delta_offset(delta_offset_b[79:64]),
        .cfg_req(cfg_req_b[4]),
        .cfg_write(cfg_write_b[4]),
        .cfg_addr(cfg_addr_b[64:52]),
        .cfg_wdata(cfg_wdata_b[159:128]),
        .cfg_ack(cfg_ack_ch[4]),
        .cfg_rdata(cfg_rdata_ch[159:128]),
        .dac_code(dac_code_ch[79:64]),
        .dac_load(dac_load_ch[4])
    );

    csu_channel u_channel5 (
        .clk(clk),
        .rst_n(channel_rst_n[5]),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20]),
        .adc_data(adc_capture[143:120]),
        .sweep_start(start_b[5]),
        .fit_valid(fit_valid_ch[5]),
        .fit_rate(fit_rate_ch[143:120]),
        .fit_offset(fit_offset_ch[143:120]),
        .delta_valid(delta_valid_b[5]),
        .delta_rate(delta_rate_b[95:80]),
        .delta_offset(delta_offset_b[95:80]),
        .cfg_req(cfg_req_b[5]),
        .cfg_write(cfg_write_b[5]),
        .cfg_addr(cfg_addr_b[77:65]),
        .cfg_wdata(cfg_wdata_b[191:160]),
        .cfg_ack(cfg_ack_ch[5]),
        .cfg_rdata(cfg_rdata_ch[191:160]),
        .dac_code(dac_code_ch[95:80]),
        .dac_load(dac_load_ch[5])
    );

    // The top's own chains, 24 on clk and 25 on reg_clk, are stitched after placement.
    assign scan_out[25:24] = 2'b00;

    // DAC ports, straight from the partitions' output registers
    assign dac0_code = dac_code_ch[15:0];
    assign dac1_code = dac_code_ch[31:16];
    assign dac2_code = dac_code_ch[47:32];
    assign dac3_code = dac_code_ch[63:48];
    assign dac4_code = dac_code_ch[79:64];
    assign dac5_code = dac_code_ch[95:80];
    assign dac0_load = dac_load_ch[0];
    assign dac1_load = dac_load_ch[1];
    assign dac2_load = dac_load_ch[2];
    assign dac3_load = dac_load_ch[3];
    assign dac4_load = dac_load_ch[4];
    assign dac5_load = dac_load_ch[5];

endmodule
