// Shendi-CSU top: six channel partitions and the strip along the south edge
// The strip holds the reset generation, the register port and its core-clock fabric,
// the sweep timer, the cross-channel solver and the ADC capture registers. Every path
// between a channel and the strip is registered at the partition's boundary, and the
// fits and deltas have a second register beside the solver, two stages each way.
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
    wire         top_rst_n;
    wire [5:0]   channel_rst_n;

    core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .top_rst_n(top_rst_n),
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

    wire         csr_req;
    wire         csr_write;
    wire [12:0]  csr_addr;
    wire [31:0]  csr_wdata;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire [5:0]   bus_req;
    wire         bus_write;
    wire [12:0]  bus_addr;
    wire [31:0]  bus_wdata;
    reg  [5:0]   bus_ack_b;
    reg  [191:0] bus_rdata_b;

    cfg_fabric u_cfg_fabric (
        .clk(clk),
        .rst_n(top_rst_n),
        .xfer_req(xfer_req),
        .xfer_write(xfer_write),
        .xfer_addr(xfer_addr),
        .xfer_wdata(xfer_wdata),
        .xfer_done(xfer_done),
        .xfer_rdata(xfer_rdata),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .csr_addr(csr_addr),
        .csr_wdata(csr_wdata),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .cfg_req(bus_req),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(bus_ack_b),
        .cfg_rdata(bus_rdata_b)
    );

    // Top registers and sweep timer
    wire         sweep_enable;
    wire [5:0]   laser_enable;
    wire [15:0]  gain_offset;
    wire [15:0]  gain_rate;
    wire         sweep_running;
    wire         sweep_retrace;
    wire [15:0]  sweep_count;
    wire [5:0]   sweep_start;

    csr_top u_csr_top (
        .clk(clk),
        .rst_n(top_rst_n),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .csr_addr(csr_addr),
        .csr_wdata(csr_wdata),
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
        .rst_n(top_rst_n),
        .enable(sweep_enable),
        .sweep_start(sweep_start),
        .sweep_sync(sweep_sync),
        .sweep_active(sweep_active),
        .running(sweep_running),
        .in_retrace(sweep_retrace),
        .sweep_count(sweep_count)
    );

    // Channel side of the strip, channel k in its slice of each bus
    wire [143:0] adc_in;
    reg  [143:0] adc_capture;
    wire [5:0]   fit_valid_ch;
    wire [143:0] fit_offset_ch;
    wire [143:0] fit_rate_ch;
    reg  [5:0]   fit_valid_b;
    reg  [143:0] fit_offset_b;
    reg  [143:0] fit_rate_b;
    reg  [5:0]   fit_valid_s;
    reg  [143:0] fit_offset_s;
    reg  [143:0] fit_rate_s;
    wire         delta_valid_solver;
    wire [95:0]  delta_offset_solver;
    wire [95:0]  delta_rate_solver;
    reg  [5:0]   delta_valid_s;
    reg  [95:0]  delta_offset_s;
    reg  [95:0]  delta_rate_s;
    reg  [5:0]   delta_valid_b;
    reg  [95:0]  delta_offset_b;
    reg  [95:0]  delta_rate_b;
    reg  [5:0]   cfg_req_b;
    reg  [5:0]   cfg_write_b;
    reg  [77:0]  cfg_addr_b;
    reg  [191:0] cfg_wdata_b;
    wire [5:0]   cfg_ack_ch;
    wire [191:0] cfg_rdata_ch;
    wire [95:0]  dac_code_ch;
    wire [5:0]   dac_load_ch;

    assign adc_in = {adc5_data, adc4_data, adc3_data, adc2_data, adc1_data, adc0_data};

    // ADC capture, the same depth as sweep_start
    always @(posedge clk) begin
        adc_capture <= adc_in;
    end

    // Fits to the solver: boundary stage, then beside the solver
    always @(posedge clk) begin
        fit_offset_b <= fit_offset_ch;
        fit_rate_b   <= fit_rate_ch;
        fit_offset_s <= fit_offset_b;
        fit_rate_s   <= fit_rate_b;
    end

    always @(posedge clk) begin
        if (!top_rst_n) begin
            fit_valid_s <= 6'd0;
        end else begin
            fit_valid_s <= fit_valid_b;
        end
    end

    xchan_solver u_xchan_solver (
        .clk(clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .fit_valid(fit_valid_s),
        .fit_offset(fit_offset_s),
        .fit_rate(fit_rate_s),
        .laser_enable(laser_enable),
        .gain_offset(gain_offset),
        .gain_rate(gain_rate),
        .delta_valid(delta_valid_solver),
        .delta_offset(delta_offset_solver),
        .delta_rate(delta_rate_solver)
    );

    // Deltas to the channels: beside the solver, then boundary stage
    always @(posedge clk) begin
        delta_offset_s <= delta_offset_solver;
        delta_rate_s   <= delta_rate_solver;
        delta_offset_b <= delta_offset_s;
        delta_rate_b   <= delta_rate_s;
    end

    always @(posedge clk) begin
        if (!top_rst_n) begin
            delta_valid_s <= 6'd0;
        end else begin
            delta_valid_s <= {6{delta_valid_solver}};
        end
    end

    // Configuration bus: boundary stage each way
    always @(posedge clk) begin
        cfg_write_b  <= {6{bus_write}};
        cfg_addr_b   <= {6{bus_addr}};
        cfg_wdata_b  <= {6{bus_wdata}};
        bus_rdata_b  <= cfg_rdata_ch;
    end

    // Boundary valids, reset by the channel's own copy, which is placed beside them
    genvar k;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_boundary
            always @(posedge clk) begin
                if (!channel_rst_n[k]) begin
                    fit_valid_b[k]   <= 1'b0;
                    delta_valid_b[k] <= 1'b0;
                    cfg_req_b[k]     <= 1'b0;
                    bus_ack_b[k]     <= 1'b0;
                end else begin
                    fit_valid_b[k]   <= fit_valid_ch[k];
                    delta_valid_b[k] <= delta_valid_s[k];
                    cfg_req_b[k]     <= bus_req[k];
                    bus_ack_b[k]     <= cfg_ack_ch[k];
                end
            end
        end
    endgenerate

    // Channel partitions, west to east
    csu_channel u_channel0 (
        .clk(clk),
        .rst_n(channel_rst_n[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .adc_data(adc_capture[23:0]),
        .sweep_start(sweep_start[0]),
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
        .sweep_start(sweep_start[1]),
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
        .sweep_start(sweep_start[2]),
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
        .sweep_start(sweep_start[3]),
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
        .sweep_start(sweep_start[4]),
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
        .sweep_start(sweep_start[5]),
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
