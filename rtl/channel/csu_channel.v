// Chirp synchronizer channel partition
//
// The front end turns each sweep's samples into 2,048 phase-error points,
// which the record writer stores and the fit reduces to one offset and one
// rate for the solver in the top. In the retrace the lanes rewrite the
// inactive waveform buffer from the record and the solver's deltas, while the
// player sends the active buffer to the DAC during the sweep. Each of the eight
// RAMs is shared by priority: player, lanes, record writer, then the register
// port.
module csu_channel #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire [23:0] adc_data,
    input  wire        sweep_start,

    output wire        fit_valid,
    output wire [23:0] fit_rate,
    output wire [23:0] fit_offset,

    input  wire        delta_valid,
    input  wire [15:0] delta_rate,
    input  wire [15:0] delta_offset,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [12:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    output wire [15:0] dac_code,
    output wire        dac_load
);

    // Scan chains are stitched after placement.
    assign scan_out = 4'b0000;

    // Boundary registers
    // Every functional input is registered here, and every output comes from
    // a register. The request and strobe inputs are cleared by the port's own
    // reset, so a transfer offered in the last reset cycle is not taken, while
    // one in the first cycle after it reaches logic that has just left reset.
    reg        rst_n_r;
    reg        sweep_start_r;
    reg [23:0] adc_r;
    reg        delta_valid_r;
    reg [15:0] delta_rate_r;
    reg [15:0] delta_offset_r;
    reg        cfg_req_r;
    reg        cfg_write_r;
    reg [12:0] cfg_addr_r;
    reg [31:0] cfg_wdata_r;

    always @(posedge clk) begin
        rst_n_r <= rst_n;
        adc_r <= adc_data;
        cfg_write_r <= cfg_write;
        cfg_addr_r <= cfg_addr;
        cfg_wdata_r <= cfg_wdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_start_r <= 1'b0;
            delta_valid_r <= 1'b0;
            delta_rate_r <= 16'd0;
            delta_offset_r <= 16'd0;
            cfg_req_r <= 1'b0;
        end else begin
            sweep_start_r <= sweep_start;
            delta_valid_r <= delta_valid;
            cfg_req_r <= cfg_req;
            if (delta_valid) begin
                delta_rate_r <= delta_rate;
                delta_offset_r <= delta_offset;
            end
        end
    end

    // Sweep cycle counter
    // It reads 0 in the cycle of sweep_start_r and saturates at all ones
    // when no sweep follows, which also stands for "no sweep since reset".
    reg  [14:0] cycle_count;
    wire [14:0] sweep_cycle = sweep_start_r ? 15'd0 : cycle_count;

    always @(posedge clk) begin
        if (!rst_n_r) begin
            cycle_count <= 15'h7FFF;
        end else if (sweep_start_r) begin
            cycle_count <= 15'd1;
        end else if (cycle_count != 15'h7FFF) begin
            cycle_count <= cycle_count + 15'd1;
        end
    end

    // Registers and buffer control
    wire        record_hold;
    wire        retrace_park;
    wire [31:0] nco_freq;
    wire [31:0] start_freq;
    wire [31:0] chirp_rate;
    wire [3:0]  err_shift;
    wire [15:0] loop_gain;
    wire [15:0] smooth_a1;
    wire [15:0] smooth_a2;
    wire [15:0] smooth_a3;
    wire [15:0] ramp_start;
    wire [15:0] ramp_step;
    wire [15:0] idle_code;

    wire        start_update;
    wire        start_init;
    wire        target_buffer;
    wire        lanes_owner;
    wire        lanes_busy;
    wire        lanes_first_write;
    wire        lanes_last_write;
    wire        active_buffer;
    wire        active_complete;
    wire        play_buffer;
    wire        play_complete;

    wire        window_request;
    wire        window_write;
    wire [2:0]  window_ram;
    wire [7:0]  window_addr;
    wire [63:0] window_wdata;
    wire        window_free;

    wire [63:0] record_rdata [0:3];
    wire [63:0] wave_rdata [0:3];
    wire [255:0] record_bus = {record_rdata[3], record_rdata[2], record_rdata[1], record_rdata[0]};
    wire [255:0] wave_bus = {wave_rdata[3], wave_rdata[2], wave_rdata[1], wave_rdata[0]};

    wire        record_complete_half;
    wire [15:0] record_sequence;
    wire        record_write_half;

    wire        point_valid;
    wire [10:0] point_index;
    wire [15:0] point_error;
    wire        last_point = point_valid & (point_index == 11'd2035);

    reg         fit_valid_r;
    reg  [23:0] fit_rate_r;
    reg  [23:0] fit_offset_r;

    channel_regs u_regs (
        .clk(clk),
        .rst_n(rst_n_r),
        .cfg_req(cfg_req_r),
        .cfg_write(cfg_write_r),
        .cfg_addr(cfg_addr_r),
        .cfg_wdata(cfg_wdata_r),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .sweep_start(sweep_start_r),
        .sweep_cycle(sweep_cycle),
        .record_hold(record_hold),
        .retrace_park(retrace_park),
        .nco_freq(nco_freq),
        .start_freq(start_freq),
        .chirp_rate(chirp_rate),
        .err_shift(err_shift),
        .loop_gain(loop_gain),
        .smooth_a1(smooth_a1),
        .smooth_a2(smooth_a2),
        .smooth_a3(smooth_a3),
        .ramp_start(ramp_start),
        .ramp_step(ramp_step),
        .idle_code(idle_code),
        .fit_offset(fit_offset_r),
        .fit_rate(fit_rate_r),
        .delta_valid(delta_valid_r),
        .delta_offset(delta_offset_r),
        .delta_rate(delta_rate_r),
        .last_point(last_point),
        .record_half(record_complete_half),
        .record_sequence(record_sequence),
        .start_update(start_update),
        .start_init(start_init),
        .target_buffer(target_buffer),
        .lanes_owner(lanes_owner),
        .lanes_busy(lanes_busy),
        .lanes_first_write(lanes_first_write),
        .lanes_last_write(lanes_last_write),
        .active_buffer(active_buffer),
        .active_complete(active_complete),
        .play_buffer(play_buffer),
        .play_complete(play_complete),
        .window_request(window_request),
        .window_write(window_write),
        .window_ram(window_ram),
        .window_addr(window_addr),
        .window_wdata(window_wdata),
        .window_free(window_free),
        .record_data(record_bus),
        .wave_data(wave_bus)
    );

    // Front-end configuration copies, taken at sweep start
    reg [31:0] nco_freq_copy;
    reg [31:0] start_freq_copy;
    reg [31:0] chirp_rate_copy;
    reg [3:0]  err_shift_copy;

    always @(posedge clk) begin
        if (!rst_n_r) begin
            nco_freq_copy <= 32'd0;
            start_freq_copy <= 32'd0;
            chirp_rate_copy <= 32'd0;
            err_shift_copy <= 4'd0;
        end else if (sweep_start_r) begin
            nco_freq_copy <= nco_freq;
            start_freq_copy <= start_freq;
            chirp_rate_copy <= chirp_rate;
            err_shift_copy <= err_shift;
        end
    end

    // Front end
    wire               mixer_first;
    wire signed [13:0] mixer_i0;
    wire signed [13:0] mixer_i1;
    wire signed [13:0] mixer_q0;
    wire signed [13:0] mixer_q1;

    nco_mixer u_nco_mixer (
        .clk(clk),
        .rst_n(rst_n_r),
        .first_in(sweep_start_r),
        .x_pair(adc_r),
        .nco_freq(nco_freq_copy),
        .first_out(mixer_first),
        .i0(mixer_i0),
        .i1(mixer_i1),
        .q0(mixer_q0),
        .q1(mixer_q1)
    );

    wire        cic_valid;
    wire        cic_first;
    wire [15:0] cic_i;
    wire [15:0] cic_q;

    cic_decimator u_cic_i (
        .clk(clk),
        .rst_n(rst_n_r),
        .first_in(mixer_first),
        .a0(mixer_i0),
        .a1(mixer_i1),
        .w_valid(cic_valid),
        .w_first(cic_first),
        .w(cic_i)
    );

    // The Q decimator runs in step with the I one, so only the I strobes are used.
    cic_decimator u_cic_q (
        .clk(clk),
        .rst_n(rst_n_r),
        .first_in(mixer_first),
        .a0(mixer_q0),
        .a1(mixer_q1),
        .w_valid(),
        .w_first(),
        .w(cic_q)
    );

    wire        comp_valid;
    wire        comp_first;
    wire [15:0] comp_i;
    wire [15:0] comp_q;

    comp_filter u_comp_filter (
        .clk(clk),
        .rst_n(rst_n_r),
        .w_valid(cic_valid),
        .w_first(cic_first),
        .wi(cic_i),
        .wq(cic_q),
        .y_valid(comp_valid),
        .y_first(comp_first),
        .yi(comp_i),
        .yq(comp_q)
    );

    wire        phase_valid;
    wire        phase_first;
    wire [15:0] phase;

    cordic_phase u_cordic_phase (
        .clk(clk),
        .rst_n(rst_n_r),
        .y_valid(comp_valid),
        .y_first(comp_first),
        .yi(comp_i),
        .yq(comp_q),
        .phase_valid(phase_valid),
        .phase_first(phase_first),
        .phase(phase)
    );

    phase_unwrap u_phase_unwrap (
        .clk(clk),
        .rst_n(rst_n_r),
        .phase_valid(phase_valid),
        .phase_first(phase_first),
        .phase(phase),
        .start_freq(start_freq_copy),
        .chirp_rate(chirp_rate_copy),
        .err_shift(err_shift_copy),
        .point_valid(point_valid),
        .point_index(point_index),
        .point_error(point_error)
    );

    // Fit and its output registers
    wire        fit_done;
    wire [23:0] fit_offset_value;
    wire [23:0] fit_rate_value;

    lsq_fit u_lsq_fit (
        .clk(clk),
        .rst_n(rst_n_r),
        .scan_en(scan_en),
        .point_valid(point_valid),
        .point_index(point_index),
        .point_error(point_error),
        .fit_valid(fit_done),
        .fit_offset(fit_offset_value),
        .fit_rate(fit_rate_value)
    );

    always @(posedge clk) begin
        if (!rst_n_r) begin
            fit_valid_r <= 1'b0;
            fit_rate_r <= 24'd0;
            fit_offset_r <= 24'd0;
        end else begin
            fit_valid_r <= fit_done;
            if (fit_done) begin
                fit_rate_r <= fit_rate_value;
                fit_offset_r <= fit_offset_value;
            end
        end
    end

    assign fit_valid = fit_valid_r;
    assign fit_rate = fit_rate_r;
    assign fit_offset = fit_offset_r;

    // Record writer
    wire        writer_request;
    wire [1:0]  writer_ram;
    wire [7:0]  writer_addr;
    wire [63:0] writer_data;
    wire        writer_grant;

    record_writer u_record_writer (
        .clk(clk),
        .rst_n(rst_n_r),
        .sweep_start(sweep_start_r),
        .record_hold(record_hold),
        .point_valid(point_valid),
        .point_index(point_index),
        .point_error(point_error),
        .write_request(writer_request),
        .write_ram(writer_ram),
        .write_addr(writer_addr),
        .write_data(writer_data),
        .write_grant(writer_grant),
        .write_half(record_write_half),
        .complete_half(record_complete_half),
        .sequence_number(record_sequence)
    );

    // Update lanes
    wire         lanes_record_read;
    wire [7:0]   lanes_record_addr;
    wire         lanes_wave_read;
    wire [7:0]   lanes_wave_read_addr;
    wire         lanes_wave_write;
    wire [7:0]   lanes_wave_write_addr;
    wire [127:0] lanes_wave_write_data;
    reg          lanes_read_buffer;
    wire [127:0] lanes_wave_read_data = lanes_read_buffer ? {wave_rdata[3], wave_rdata[2]}
                                                          : {wave_rdata[1], wave_rdata[0]};

    // The lanes' read data is selected by the buffer of the read itself, which
    // also keeps the wide select off the flag register.
    always @(posedge clk) begin
        if (!rst_n_r) begin
            lanes_read_buffer <= 1'b0;
        end else if (lanes_wave_read) begin
            lanes_read_buffer <= active_buffer;
        end
    end

    update_lanes #(
        .LANES(LANES)
    ) u_update_lanes (
        .clk(clk),
        .rst_n(rst_n_r),
        .scan_en(scan_en),
        .start_update(start_update),
        .start_init(start_init),
        .abort(sweep_start_r),
        .target_buffer(target_buffer),
        .record_half(record_write_half),
        .loop_gain(loop_gain),
        .smooth_a1(smooth_a1),
        .smooth_a2(smooth_a2),
        .smooth_a3(smooth_a3),
        .delta_offset(delta_offset_r),
        .delta_rate(delta_rate_r),
        .ramp_start(ramp_start),
        .ramp_step(ramp_step),
        .rec_rd_en(lanes_record_read),
        .rec_rd_addr(lanes_record_addr),
        .rec_rd_data(record_bus),
        .wave_rd_en(lanes_wave_read),
        .wave_rd_addr(lanes_wave_read_addr),
        .wave_rd_data(lanes_wave_read_data),
        .wave_wr_en(lanes_wave_write),
        .wave_wr_addr(lanes_wave_write_addr),
        .wave_wr_data(lanes_wave_write_data),
        .busy(lanes_busy),
        .is_init(),
        .first_write(lanes_first_write),
        .last_write(lanes_last_write)
    );

    // Waveform player
    wire        player_read;
    wire [1:0]  player_ram;
    wire [7:0]  player_addr;

    waveform_player u_waveform_player (
        .clk(clk),
        .rst_n(rst_n_r),
        .sweep_cycle(sweep_cycle),
        .play_buffer(play_buffer),
        .play_complete(play_complete),
        .active_complete(active_complete),
        .retrace_park(retrace_park),
        .idle_code(idle_code),
        .read_enable(player_read),
        .read_ram(player_ram),
        .read_addr(player_addr),
        .read_data(wave_bus),
        .dac_code(dac_code),
        .dac_load(dac_load)
    );

    // Record RAM ports: lanes, then the writer, then the register window.
    // The lanes read all four RAMs at once.
    wire [3:0] record_writer_use;
    wire [3:0] record_free;
    wire [3:0] record_window_use;
    wire [3:0] record_ce;
    wire [3:0] record_we;
    wire [7:0] record_addr [0:3];

    // Waveform RAM ports: player, lanes, then the register window. Buffer A
    // is RAMs 0 and 1, buffer B RAMs 2 and 3. The write data is chosen by the
    // registered run state rather than by the lanes' write strobe, because a
    // window write is refused for as long as a lane run lasts.
    wire [3:0] wave_player_use;
    wire [3:0] wave_read_use;
    wire [3:0] wave_write_use;
    wire [3:0] wave_free;
    wire [3:0] wave_window_use;
    wire [3:0] wave_ce;
    wire [3:0] wave_we;
    wire [7:0] wave_addr [0:3];
    wire [63:0] wave_wdata [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_port
            localparam [1:0] INDEX = k;

            assign record_writer_use[k] = writer_request & (writer_ram == INDEX) & ~lanes_record_read;
            assign record_free[k] = ~lanes_record_read & ~record_writer_use[k];
            assign record_window_use[k] = window_request & (window_ram == {1'b0, INDEX})
                                        & record_free[k];
            assign record_ce[k] = lanes_record_read | record_writer_use[k] | record_window_use[k];
            assign record_we[k] = record_writer_use[k];
            assign record_addr[k] = lanes_record_read ? lanes_record_addr
                                  : record_writer_use[k] ? writer_addr
                                  : window_addr;

            assign wave_player_use[k] = player_read & (player_ram == INDEX);
            assign wave_read_use[k] = lanes_wave_read & (active_buffer == INDEX[1]);
            assign wave_write_use[k] = lanes_wave_write & (target_buffer == INDEX[1]);
            assign wave_free[k] = ~wave_player_use[k] & ~wave_read_use[k] & ~wave_write_use[k];
            assign wave_window_use[k] = window_request & (window_ram == {1'b1, INDEX})
                                      & wave_free[k];
            assign wave_ce[k] = wave_player_use[k] | wave_read_use[k] | wave_write_use[k]
                              | wave_window_use[k];
            assign wave_we[k] = wave_write_use[k] | (wave_window_use[k] & window_write);
            assign wave_addr[k] = wave_player_use[k] ? player_addr
                                : wave_read_use[k] ? lanes_wave_read_addr
                                : wave_write_use[k] ? lanes_wave_write_addr
                                : window_addr;
            assign wave_wdata[k] = lanes_owner ? lanes_wave_write_data[64 * INDEX[0] +: 64]
                                               : window_wdata;
        end
    endgenerate

    assign writer_grant = writer_request & ~lanes_record_read;
    wire [7:0] ram_free = {wave_free, record_free};

    assign window_free = ram_free[window_ram];

    // SRAMs
    sram_256x64 u_record_ram0 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(record_ce[0]),
        .we(record_we[0]),
        .addr(record_addr[0]),
        .wdata(writer_data),
        .rdata(record_rdata[0])
    );

    sram_256x64 u_record_ram1 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(record_ce[1]),
        .we(record_we[1]),
        .addr(record_addr[1]),
        .wdata(writer_data),
        .rdata(record_rdata[1])
    );

    sram_256x64 u_record_ram2 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(record_ce[2]),
        .we(record_we[2]),
        .addr(record_addr[2]),
        .wdata(writer_data),
        .rdata(record_rdata[2])
    );

    sram_256x64 u_record_ram3 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(record_ce[3]),
        .we(record_we[3]),
        .addr(record_addr[3]),
        .wdata(writer_data),
        .rdata(record_rdata[3])
    );

    sram_256x64 u_wave_ram0 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(wave_ce[0]),
        .we(wave_we[0]),
        .addr(wave_addr[0]),
        .wdata(wave_wdata[0]),
        .rdata(wave_rdata[0])
    );

    sram_256x64 u_wave_ram1 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(wave_ce[1]),
        .we(wave_we[1]),
        .addr(wave_addr[1]),
        .wdata(wave_wdata[1]),
        .rdata(wave_rdata[1])
    );

    sram_256x64 u_wave_ram2 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(wave_ce[2]),
        .we(wave_we[2]),
        .addr(wave_addr[2]),
        .wdata(wave_wdata[2]),
        .rdata(wave_rdata[2])
    );

    sram_256x64 u_wave_ram3 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(wave_ce[3]),
        .we(wave_we[3]),
        .addr(wave_addr[3]),
        .wdata(wave_wdata[3]),
        .rdata(wave_rdata[3])
    );

endmodule
