// Channel registers, SRAM windows and waveform buffer control
//
// This is the slave of the configuration bus. A request is decoded in the
// cycle it arrives and executed in the next, where a record or wave window
// access waits until its RAM port is granted; a window read then takes the
// RAM output in the following cycle. The module also keeps the complete and
// pending flags of the two waveform buffers, swaps them at sweep start, starts
// the updates and inits of the lanes and measures UPDATE_CYCLES and
// DELTA_LATENCY.
module channel_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [12:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,

    input  wire         sweep_start,
    input  wire [14:0]  sweep_cycle,

    output wire         record_hold,
    output wire         retrace_park,
    output wire [31:0]  nco_freq,
    output wire [31:0]  start_freq,
    output wire [31:0]  chirp_rate,
    output wire [3:0]   err_shift,
    output wire [15:0]  loop_gain,
    output wire [15:0]  smooth_a1,
    output wire [15:0]  smooth_a2,
    output wire [15:0]  smooth_a3,
    output wire [15:0]  ramp_start,
    output wire [15:0]  ramp_step,
    output wire [15:0]  idle_code,

    input  wire [23:0]  fit_offset,
    input  wire [23:0]  fit_rate,
    input  wire         delta_valid,
    input  wire [15:0]  delta_offset,
    input  wire [15:0]  delta_rate,
    input  wire         last_point,

    input  wire         record_half,
    input  wire [15:0]  record_sequence,

    output wire         start_update,
    output wire         start_init,
    output wire         target_buffer,
    output wire         lanes_owner,
    input  wire         lanes_busy,
    input  wire         lanes_first_write,
    input  wire         lanes_last_write,

    output wire         active_buffer,
    output wire         active_complete,
    output wire         play_buffer,
    output wire         play_complete,

    output wire         window_request,
    output wire         window_write,
    output wire [2:0]   window_ram,
    output wire [7:0]   window_addr,
    output wire [63:0]  window_wdata,
    input  wire         window_free,
    input  wire [255:0] record_data,
    input  wire [255:0] wave_data
);

    localparam [1:0] ACCESS_IDLE = 2'd0;
    localparam [1:0] ACCESS_EXEC = 2'd1;
    localparam [1:0] ACCESS_CAPTURE = 2'd2;

    localparam [1:0] KIND_NONE = 2'd0;
    localparam [1:0] KIND_REGISTER = 2'd1;
    localparam [1:0] KIND_RECORD = 2'd2;
    localparam [1:0] KIND_WAVE = 2'd3;

    localparam [1:0] RUN_IDLE = 2'd0;
    localparam [1:0] RUN_WAIT = 2'd1;
    localparam [1:0] RUN_BUSY = 2'd2;

    // Register file
    reg        control_loop;
    reg        control_hold;
    reg        control_park;
    reg [31:0] nco_freq_reg;
    reg [31:0] start_freq_reg;
    reg [31:0] chirp_rate_reg;
    reg [3:0]  err_shift_reg;
    reg [15:0] loop_gain_reg;
    reg [15:0] smooth_a1_reg;
    reg [15:0] smooth_a2_reg;
    reg [15:0] smooth_a3_reg;
    reg [15:0] ramp_start_reg;
    reg [15:0] ramp_step_reg;
    reg [15:0] idle_code_reg;
    reg [15:0] update_cycles;
    reg [7:0]  delta_latency;
    reg        commit_refused;
    reg        wave_refused;

    // Access state
    reg [1:0]  access_state;
    reg [1:0]  access_kind;
    reg        ack;
    reg [31:0] rdata;
    reg [31:0] staging;

    // Buffer and lane state
    reg        active;
    reg [1:0]  complete;
    reg [1:0]  pending;
    reg [1:0]  run_state;
    reg        run_is_init;
    reg        run_abandoned;
    reg        init_request;
    reg [15:0] update_timer;
    reg [7:0]  latency_timer;

    // Request decode
    wire [1:0] decoded_kind =
        ((cfg_addr[12:5] == 8'd0) & (cfg_addr[4:0] <= 5'h13)) ? KIND_REGISTER :
        (cfg_addr[12:10] == 3'b010) ? KIND_RECORD :
        (cfg_addr[12:11] == 2'b10) ? KIND_WAVE :
        KIND_NONE;

    // Lane runs
    wire lanes_running = (run_state != RUN_IDLE);
    wire update_running = lanes_running & ~run_is_init;
    wire init_running = init_request | (lanes_running & run_is_init);
    wire inactive = ~active;

    assign start_update = delta_valid & control_loop & complete[active]
                        & ~pending[inactive] & ~init_request & ~lanes_running
                        & ~sweep_start;
    assign start_init = init_request & ~lanes_running & ~sweep_start;

    // Executed access
    wire execute = (access_state == ACCESS_EXEC) & ~sweep_start;
    wire is_register = (access_kind == KIND_REGISTER);
    wire is_record = (access_kind == KIND_RECORD);
    wire is_wave = (access_kind == KIND_WAVE);
    wire wave_buffer = cfg_addr[10];
    wire wave_odd = cfg_addr[0];
    // A buffer command that meets the start of an update in the same cycle is
    // refused, so that a written or committed buffer is never overwritten.
    wire wave_blocked = (wave_buffer == active) | lanes_running | init_request
                      | start_update;

    wire register_write = execute & is_register & cfg_write;
    wire command_write = register_write & (cfg_addr[4:0] == 5'h01);
    wire wave_write = execute & is_wave & cfg_write;
    wire wave_write_refused = wave_write & wave_blocked;
    wire wave_stage = wave_write & ~wave_blocked & ~wave_odd;
    wire wave_store = wave_write & ~wave_blocked & wave_odd & window_free;
    wire window_read = execute & (is_record | is_wave) & ~cfg_write;

    assign window_request = window_read | (wave_write & ~wave_blocked & wave_odd);
    assign window_write = cfg_write;
    assign window_ram = is_wave ? {1'b1, wave_buffer, cfg_addr[1]} : {1'b0, cfg_addr[2:1]};
    assign window_addr = is_wave ? cfg_addr[9:2] : {record_half, cfg_addr[9:3]};
    assign window_wdata = {cfg_wdata, staging};

    // window_free tells whether the addressed RAM has no other user in this
    // cycle. It does not depend on window_request, so the round trip through
    // the port multiplexers stays short.
    wire window_write_done = cfg_write & (is_record | ~wave_odd | wave_blocked);
    wire capture_next = window_read & window_free;
    wire exec_done = execute & (~(is_record | is_wave) | window_free | window_write_done);

    // Access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            access_kind <= KIND_NONE;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (cfg_req) begin
                        access_state <= ACCESS_EXEC;
                        access_kind <= decoded_kind;
                    end
                end
                ACCESS_EXEC: begin
                    if (capture_next) begin
                        access_state <= ACCESS_CAPTURE;
                    end else if (exec_done) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Commands
    wire command_init = command_write & cfg_wdata[0];
    wire command_commit = command_write & cfg_wdata[1];
    wire command_clear = command_write & cfg_wdata[2];
    wire commit_blocked = lanes_running | init_request | cfg_wdata[0] | start_update;
    wire commit_accept = command_commit & ~commit_blocked;
    wire commit_refuse = command_commit & commit_blocked;

    // Register writes
    always @(posedge clk) begin
        if (!rst_n) begin
            control_loop <= 1'b0;
            control_hold <= 1'b0;
            control_park <= 1'b0;
            nco_freq_reg <= 32'd0;
            start_freq_reg <= 32'd0;
            chirp_rate_reg <= 32'd0;
            err_shift_reg <= 4'd0;
            loop_gain_reg <= 16'd0;
            smooth_a1_reg <= 16'd0;
            smooth_a2_reg <= 16'd0;
            smooth_a3_reg <= 16'd0;
            ramp_start_reg <= 16'd0;
            ramp_step_reg <= 16'd0;
            idle_code_reg <= 16'd0;
        end else if (register_write) begin
            case (cfg_addr[4:0])
                5'h00: begin
                    control_loop <= cfg_wdata[0];
                    control_hold <= cfg_wdata[1];
                    control_park <= cfg_wdata[2];
                end
                5'h03: nco_freq_reg <= cfg_wdata;
                5'h04: start_freq_reg <= cfg_wdata;
                5'h05: chirp_rate_reg <= cfg_wdata;
                5'h06: err_shift_reg <= cfg_wdata[3:0];
                5'h07: loop_gain_reg <= cfg_wdata[15:0];
                5'h08: smooth_a1_reg <= cfg_wdata[15:0];
                5'h09: smooth_a2_reg <= cfg_wdata[15:0];
                5'h0A: smooth_a3_reg <= cfg_wdata[15:0];
                5'h0B: ramp_start_reg <= cfg_wdata[15:0];
                5'h0C: ramp_step_reg <= cfg_wdata[15:0];
                5'h0D: idle_code_reg <= cfg_wdata[15:0];
                default: begin
                end
            endcase
        end
    end

    // Refused flags, cleared before the same write can set them again
    always @(posedge clk) begin
        if (!rst_n) begin
            commit_refused <= 1'b0;
            wave_refused <= 1'b0;
        end else begin
            if (command_clear) begin
                commit_refused <= commit_refuse;
                wave_refused <= 1'b0;
            end else begin
                if (commit_refuse) begin
                    commit_refused <= 1'b1;
                end
                if (wave_write_refused) begin
                    wave_refused <= 1'b1;
                end
            end
        end
    end

    // Wave staging
    always @(posedge clk) begin
        if (!rst_n) begin
            staging <= 32'd0;
        end else if (wave_stage) begin
            staging <= cfg_wdata;
        end
    end

    // Read data
    reg [31:0] register_value;

    always @(*) begin
        case (cfg_addr[4:0])
            5'h00: register_value = {29'd0, control_park, control_hold, control_loop};
            5'h02: register_value = {record_sequence, 6'd0, wave_refused, commit_refused,
                                     record_half, init_running, update_running,
                                     pending[1], complete[1], pending[0], complete[0], active};
            5'h03: register_value = nco_freq_reg;
            5'h04: register_value = start_freq_reg;
            5'h05: register_value = chirp_rate_reg;
            5'h06: register_value = {28'd0, err_shift_reg};
            5'h07: register_value = {16'd0, loop_gain_reg};
            5'h08: register_value = {16'd0, smooth_a1_reg};
            5'h09: register_value = {16'd0, smooth_a2_reg};
            5'h0A: register_value = {16'd0, smooth_a3_reg};
            5'h0B: register_value = {16'd0, ramp_start_reg};
            5'h0C: register_value = {16'd0, ramp_step_reg};
            5'h0D: register_value = {16'd0, idle_code_reg};
            5'h0E: register_value = {{8{fit_offset[23]}}, fit_offset};
            5'h0F: register_value = {{8{fit_rate[23]}}, fit_rate};
            5'h10: register_value = {{16{delta_offset[15]}}, delta_offset};
            5'h11: register_value = {{16{delta_rate[15]}}, delta_rate};
            5'h12: register_value = {16'd0, update_cycles};
            5'h13: register_value = {24'd0, delta_latency};
            default: register_value = 32'd0;
        endcase
    end

    wire [63:0] window_word = is_wave ? wave_data[64 * {cfg_addr[10], cfg_addr[1]} +: 64]
                                      : record_data[64 * cfg_addr[2:1] +: 64];
    wire [31:0] window_half = cfg_addr[0] ? window_word[63:32] : window_word[31:0];
    wire register_read = execute & is_register & ~cfg_write;
    wire capture = (access_state == ACCESS_CAPTURE);

    // cfg_rdata stays zero outside the acknowledge cycle, so the top can OR
    // the six channels' buses.
    always @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
            rdata <= 32'd0;
        end else begin
            ack <= (exec_done & ~capture_next) | capture;
            if (capture) begin
                rdata <= window_half;
            end else if (register_read) begin
                rdata <= register_value;
            end else begin
                rdata <= 32'd0;
            end
        end
    end

    // Lane run tracking
    // A run counts from its start pulse, one cycle before the lanes raise busy.
    always @(posedge clk) begin
        if (!rst_n) begin
            run_state <= RUN_IDLE;
            run_is_init <= 1'b0;
            run_abandoned <= 1'b0;
            init_request <= 1'b0;
        end else begin
            case (run_state)
                RUN_IDLE: begin
                    if (start_update | start_init) begin
                        run_state <= RUN_WAIT;
                    end
                end
                RUN_WAIT: begin
                    if (lanes_busy) begin
                        run_state <= RUN_BUSY;
                    end
                end
                default: begin
                    if (!lanes_busy) begin
                        run_state <= RUN_IDLE;
                    end
                end
            endcase
            if (start_update | start_init) begin
                run_is_init <= start_init;
                run_abandoned <= 1'b0;
            end else if (sweep_start & update_running) begin
                run_abandoned <= 1'b1;
            end
            if (start_init) begin
                init_request <= 1'b0;
            end else if (command_init & ~init_running) begin
                init_request <= 1'b1;
            end
        end
    end

    // An update that meets sweep_start is abandoned, so its last word never
    // marks the target complete.
    wire run_finished = lanes_last_write & lanes_running
                      & (run_is_init | (~run_abandoned & ~sweep_start));
    // No swap while an init runs, even before its first word has cleared the
    // target's complete flag.
    wire swap = sweep_start & complete[inactive] & pending[inactive] & ~init_running;
    wire wave_clear = wave_stage | wave_store;

    // Buffer flags
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            complete <= 2'b00;
            pending <= 2'b00;
        end else begin
            if (swap) begin
                active <= inactive;
                pending[inactive] <= 1'b0;
            end
            if (lanes_first_write & lanes_running) begin
                complete[inactive] <= 1'b0;
            end
            if (run_finished | commit_accept) begin
                complete[inactive] <= 1'b1;
                pending[inactive] <= 1'b1;
            end
            if (wave_clear) begin
                complete[wave_buffer] <= 1'b0;
                pending[wave_buffer] <= 1'b0;
            end
        end
    end

    // Update length
    // sweep_cycle runs one cycle behind the count at the port, so the timer
    // reads 1 in port cycle 16,384 (the end of the last slot) and, in the cycle
    // of the last write, the count up to the cycle after it.
    always @(posedge clk) begin
        if (!rst_n) begin
            update_timer <= 16'hFFFF;
            update_cycles <= 16'd0;
        end else begin
            if (sweep_cycle == 15'd16382) begin
                update_timer <= 16'd1;
            end else if (update_timer != 16'hFFFF) begin
                update_timer <= update_timer + 16'd1;
            end
            if (run_finished & ~run_is_init) begin
                update_cycles <= update_timer;
            end
        end
    end

    // Cross-channel latency
    always @(posedge clk) begin
        if (!rst_n) begin
            latency_timer <= 8'hFF;
            delta_latency <= 8'd0;
        end else begin
            if (last_point) begin
                latency_timer <= 8'd1;
            end else if (latency_timer != 8'hFF) begin
                latency_timer <= latency_timer + 8'd1;
            end
            if (delta_valid) begin
                delta_latency <= latency_timer;
            end
        end
    end

    assign cfg_ack = ack;
    assign cfg_rdata = rdata;

    assign record_hold = control_hold;
    assign retrace_park = control_park;
    assign nco_freq = nco_freq_reg;
    assign start_freq = start_freq_reg;
    assign chirp_rate = chirp_rate_reg;
    assign err_shift = err_shift_reg;
    assign loop_gain = loop_gain_reg;
    assign smooth_a1 = smooth_a1_reg;
    assign smooth_a2 = smooth_a2_reg;
    assign smooth_a3 = smooth_a3_reg;
    assign ramp_start = ramp_start_reg;
    assign ramp_step = ramp_step_reg;
    assign idle_code = idle_code_reg;

    assign target_buffer = inactive;
    assign lanes_owner = lanes_running;
    assign active_buffer = active;
    assign active_complete = complete[active];
    assign play_buffer = active ^ swap;
    assign play_complete = swap | complete[active];

endmodule
