// Self-checking testbench of the csu_channel partition
`timescale 1ns/1ps
module csu_channel_tb;
    import csu_model_pkg::*;
    import plant_pkg::*;

    // Bounds that the specification leaves to the design. The last valid point
    // enters the fit by the front end's deadline, 39 cycles after its slot n+7
    // ends. fit_valid comes after the last valid point's slot and at most 7
    // cycles and an output register after the front end's deadline. The record
    // changes over between the end of the sweep and sweep cycle 16,700. A lane
    // pass starts within 8 cycles of its cause, writes its first word within 40
    // more and takes 256 to 1,064 cycles for any LANES from 2 to 8. Outputs are
    // judged from the third cycle of a reset, since the partition registers
    // rst_n at its boundary.
    localparam int FIT_EARLIEST     = 8 * (LAST_VALID + 8);
    localparam int FRONT_END_LATEST = 8 * (LAST_VALID + 8) + 39;
    localparam int FIT_LATEST       = 16391;
    localparam int SWITCH_FROM      = 16384;
    localparam int SWITCH_UNTIL     = 16700;
    localparam int LANE_START_MAX   = 8;
    localparam int FIRST_WORD_MAX   = 40;
    localparam int LANE_MIN_CYCLES  = 256;
    localparam int LANE_MAX_CYCLES  = 1024 + 24 + 16;
    localparam int ACK_TIMEOUT      = 4096;

    // Register map
    localparam bit [12:0] CONTROL       = 13'h000;
    localparam bit [12:0] COMMAND       = 13'h001;
    localparam bit [12:0] STATUS        = 13'h002;
    localparam bit [12:0] NCO_FREQ      = 13'h003;
    localparam bit [12:0] START_FREQ    = 13'h004;
    localparam bit [12:0] CHIRP_RATE    = 13'h005;
    localparam bit [12:0] ERR_SHIFT     = 13'h006;
    localparam bit [12:0] LOOP_GAIN     = 13'h007;
    localparam bit [12:0] SMOOTH_A1     = 13'h008;
    localparam bit [12:0] SMOOTH_A2     = 13'h009;
    localparam bit [12:0] SMOOTH_A3     = 13'h00A;
    localparam bit [12:0] RAMP_START    = 13'h00B;
    localparam bit [12:0] RAMP_STEP     = 13'h00C;
    localparam bit [12:0] IDLE_CODE     = 13'h00D;
    localparam bit [12:0] FIT_OFFSET    = 13'h00E;
    localparam bit [12:0] FIT_RATE      = 13'h00F;
    localparam bit [12:0] DELTA_OFFSET  = 13'h010;
    localparam bit [12:0] DELTA_RATE    = 13'h011;
    localparam bit [12:0] UPDATE_CYCLES = 13'h012;
    localparam bit [12:0] DELTA_LATENCY = 13'h013;
    localparam bit [12:0] RECORD_BASE   = 13'h800;
    localparam bit [12:0] WAVE_A_BASE   = 13'h1000;
    localparam bit [12:0] WAVE_B_BASE   = 13'h1400;

    localparam bit [31:0] CMD_INIT   = 32'h1;
    localparam bit [31:0] CMD_COMMIT = 32'h2;
    localparam bit [31:0] CMD_CLEAR  = 32'h4;

    // Clock
    logic clk = 1'b0;
    real period_ns;
    int high_ps;
    int low_ps;

    initial begin
        period_ns = 0.709;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ps = int'(period_ns * 1000.0) / 2;
        low_ps = int'(period_ns * 1000.0) - high_ps;
        forever begin
            #(high_ps * 0.001) clk = 1'b1;
            #(low_ps * 0.001) clk = 1'b0;
        end
    end

    // Partition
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

    // Results
    longint    sweep_s = -1000000;
    int        sweep_count = 0;
    string test_name;
    int seed;
    longint cycle = 0;
    int failures = 0;
    int checks_total = 0;
    int check_count[string];
    string planned[$];
    bit monitors_on = 1'b0;
    longint watchdog_cycles = -1;

    function automatic void fail(string what, string detail);
        failures++;
        if (sweep_count > 0)
            $display("BENCH FAIL run %s cycle %0d (sweep %0d cycle %0d): %s: %s", test_name, cycle, sweep_count - 1,
                     cycle - sweep_s, what, detail);
        else
            $display("BENCH FAIL run %s cycle %0d: %s: %s", test_name, cycle, what, detail);
        $error("BENCH FAIL %s", what);
    endfunction

    function automatic void check(string category, string what, bit ok, string detail = "");
        checks_total++;
        if (check_count.exists(category))
            check_count[category]++;
        else
            check_count[category] = 1;
        if (!ok)
            fail(what, detail);
    endfunction

    function automatic void check_value(string category, string what, longint expected, longint got);
        checks_total++;
        if (check_count.exists(category))
            check_count[category]++;
        else
            check_count[category] = 1;
        if (expected != got)
            fail(what, $sformatf("expected %0d (0x%0h), got %0d (0x%0h)", expected, expected, got, got));
    endfunction

    function automatic void bench_error(string what);
        fail("bench schedule", what);
    endfunction

    function automatic int sext24(bit [23:0] value);
        return int'({{8{value[23]}}, value});
    endfunction

    // Driven inputs and their schedules
    longint reset_from = -1;
    longint reset_until = -1;
    bit rst_driven_1 = 1'b1;
    bit rst_driven_2 = 1'b1;

    longint next_sweep = -1;
    int sweeps_left = 0;
    int sweep_period = SWEEP_PERIOD;

    typedef enum int {INPUT_PLANT, INPUT_RANDOM, INPUT_CONSTANT} input_mode_t;
    input_mode_t input_mode = INPUT_PLANT;
    bit [23:0] input_constant = 24'h0;
    bit [31:0] input_random = 32'h2468_ACE1;
    csu_plant plant;

    typedef enum int {DELTA_OFF, DELTA_FIXED, DELTA_SOLVER} delta_mode_t;
    delta_mode_t delta_mode = DELTA_OFF;
    int delta_delay = 2;
    int delta_at_k = -1;
    shortint fixed_delta_offset = 16'sd0;
    shortint fixed_delta_rate = 16'sd0;
    int virtual_fit_offset[6] = '{0, 0, 0, 0, 0, 0};
    int virtual_fit_rate[6] = '{0, 0, 0, 0, 0, 0};
    int own_channel = 0;
    bit [5:0] laser_enable = 6'h3F;
    shortint solver_gain_offset = 16'sd0;
    shortint solver_gain_rate = 16'sd0;
    longint delta_cycle = -1;
    shortint delta_offset_value;
    shortint delta_rate_value;

    // Register bus
    typedef enum int {BUS_IDLE, BUS_WAIT} bus_state_t;
    bus_state_t bus_state = BUS_IDLE;
    bit req_pending = 1'b0;
    bit req_write;
    bit [12:0] req_addr;
    bit [31:0] req_wdata;
    longint req_not_before = 0;
    bit req_done;
    bit req_lost;
    bit [31:0] req_rdata;
    longint req_issue;
    longint req_ack;
    longint bus_drop_at = -1;
    bit ack_previous = 1'b0;
    bit hold_fields = 1'b0;
    longint longest_access = 0;
    longint shortest_access = 1000;
    int reset_on_issue = 0;
    int reset_issue_offset = 1;

    // Expected registers
    bit [2:0]  reg_control;
    bit [31:0] reg_nco;
    bit [31:0] reg_start;
    bit [31:0] reg_chirp;
    bit [3:0]  reg_shift;
    shortint   reg_loop_gain;
    shortint   reg_a1;
    shortint   reg_a2;
    shortint   reg_a3;
    bit [15:0] reg_ramp_start;
    shortint   reg_ramp_step;
    bit [15:0] reg_idle;
    bit [15:0] idle_before;
    longint    idle_changed = -100;
    int        exp_fit_offset;
    int        exp_fit_rate;
    longint    fit_register_from;
    shortint   exp_delta_offset;
    shortint   exp_delta_rate;
    longint    delta_register_from;
    int        latency_low;
    int        latency_high;
    bit        latency_known;
    int        latency_offset_seen = 0;
    longint    delta_span = 0;
    int        delta_fit_k;
    bit        latency_offset_known = 1'b0;

    // Expected waveform buffers and lane operation
    bit [15:0] buffer [2][2048];
    bit        buffer_known [2];
    bit        complete [2];
    bit        pending [2];
    bit        active;
    bit        commit_refused;
    bit        write_refused;
    bit [31:0] staging;

    typedef enum int {OP_NONE, OP_UPDATE, OP_INIT} op_kind_t;
    op_kind_t  op_kind = OP_NONE;
    bit        op_target;
    longint    op_start_min;
    longint    op_start_max;
    longint    op_end_min;
    longint    op_end_max;
    bit [15:0] op_result [2048];
    bit        op_result_known;
    bit [15:0] op_old [2048];
    bit        op_old_known;
    bit        init_queued = 1'b0;

    // Updates of the run, for UPDATE_CYCLES
    longint    update_delta_cycle;
    longint    update_sweep_start;
    bit        update_nominal;
    bit        update_logged = 1'b0;
    bit        update_cycles_known = 1'b0;
    int        worst_update_cycles = -1;

    // Expected record
    bit        last_half;
    int        record_seq;
    shortint   record_e [2][2048];
    bit        record_known [2];
    bit        switch_pending = 1'b0;
    bit        switch_hold;
    bit        write_half;

    // Current sweep
    bit        sweep_live = 1'b0;
    bit [23:0] pairs [];
    bit [31:0] sweep_nco;
    bit [31:0] sweep_start_freq;
    bit [31:0] sweep_chirp;
    bit [3:0]  sweep_shift;
    shortint   e_fit [2048];
    shortint   e_full [2048];
    bit        e_fit_ready;
    int        model_offset;
    int        model_rate;
    bit        fit_seen;
    longint    fit_cycle;
    int        held_fit_offset = 0;
    int        held_fit_rate = 0;

    // Results kept per sweep for the tests
    localparam int LOG_SWEEPS = 12;
    int        fit_log_offset [LOG_SWEEPS];
    int        fit_log_rate [LOG_SWEEPS];
    shortint   record_log [LOG_SWEEPS][2048];
    bit [15:0] played_log [LOG_SWEEPS][2048];

    // Player
    bit        player_started = 1'b0;
    bit        play_active;
    bit [15:0] play_code [2048];
    bit        play_known;
    bit [15:0] dac_hold;
    bit        dac_hold_known;

    // The port belongs to the previous sweep until two cycles after sweep_start.
    longint    previous_s = -1000000;
    bit        previous_live = 1'b0;
    bit        previous_playing = 1'b0;
    bit        park_before = 1'b0;
    bit [15:0] idle_previous = 16'd0;

    // Strobes seen at the port, by sweep
    int        port_loads [LOG_SWEEPS];
    int        retrace_loads [LOG_SWEEPS];
    int        first_load_k [LOG_SWEEPS];
    int        first_retrace_k [LOG_SWEEPS];
    int        last_load_k [LOG_SWEEPS];
    bit [15:0] last_sweep_code [LOG_SWEEPS];
    bit [15:0] first_park_code [LOG_SWEEPS];

    // Expected model: reset
    function automatic void model_reset();
        reg_control = 3'd0;
        reg_nco = 32'd0;
        reg_start = 32'd0;
        reg_chirp = 32'd0;
        reg_shift = 4'd0;
        reg_loop_gain = 16'sd0;
        reg_a1 = 16'sd0;
        reg_a2 = 16'sd0;
        reg_a3 = 16'sd0;
        reg_ramp_start = 16'd0;
        reg_ramp_step = 16'sd0;
        reg_idle = 16'd0;
        idle_changed = -100;
        exp_fit_offset = 0;
        exp_fit_rate = 0;
        fit_register_from = cycle;
        exp_delta_offset = 16'sd0;
        exp_delta_rate = 16'sd0;
        delta_register_from = cycle;
        latency_low = 0;
        latency_high = 0;
        latency_known = 1'b1;
        update_cycles_known = 1'b1;
        update_logged = 1'b0;

        // Contents stay, but a pass cut short leaves its target unknown.
        if (op_kind != OP_NONE)
            buffer_known[op_target] = 1'b0;
        op_kind = OP_NONE;
        init_queued = 1'b0;
        for (int b = 0; b < 2; b++) begin
            complete[b] = 1'b0;
            pending[b] = 1'b0;
        end
        active = 1'b0;
        commit_refused = 1'b0;
        write_refused = 1'b0;

        if (sweep_live)
            record_known[write_half] = 1'b0;
        switch_pending = 1'b0;
        last_half = 1'b0;
        record_seq = 0;
        sweep_live = 1'b0;

        player_started = 1'b0;
        play_active = 1'b0;
        previous_live = 1'b0;
        dac_hold = 16'd0;
        dac_hold_known = 1'b1;
        held_fit_offset = 0;
        held_fit_rate = 0;
        delta_cycle = -1;
    endfunction

    // Expected model: sweep start
    function automatic void model_sweep_start();
        if (op_kind != OP_NONE) begin
            if (cycle < op_start_max + FIRST_WORD_MAX)
                bench_error("sweep_start too close to the start of a lane pass");
            else if (cycle >= op_end_min && cycle < op_end_max)
                bench_error("sweep_start while a lane pass may or may not have ended");
            else if (cycle < op_end_min && op_kind == OP_UPDATE) begin
                buffer_known[op_target] = 1'b0;
                complete[op_target] = 1'b0;
                pending[op_target] = 1'b0;
                op_kind = OP_NONE;
                if (init_queued)
                    bench_error("init queued behind an abandoned update");
            end
        end
        if (switch_pending)
            bench_error("sweep_start before the record changed over");

        previous_s = sweep_s;
        previous_live = sweep_live;
        previous_playing = play_active;
        if (complete[!active] && pending[!active]) begin
            active = !active;
            pending[active] = 1'b0;
        end
        play_active = complete[active];
        play_code = buffer[active];
        play_known = buffer_known[active];
        if (play_active && !player_started) begin
            player_started = 1'b1;
            dac_hold = reg_idle;
            dac_hold_known = 1'b1;
        end

        write_half = !last_half;
        record_known[write_half] = 1'b0;

        sweep_live = 1'b1;
        sweep_s = cycle;
        sweep_count++;
        if (sweep_count <= LOG_SWEEPS) begin
            port_loads[sweep_count - 1] = 0;
            retrace_loads[sweep_count - 1] = 0;
            first_load_k[sweep_count - 1] = -1;
            first_retrace_k[sweep_count - 1] = -1;
            last_load_k[sweep_count - 1] = -1;
        end
        pairs = new[PAIRS_NEEDED];
        sweep_nco = reg_nco;
        sweep_start_freq = reg_start;
        sweep_chirp = reg_chirp;
        sweep_shift = reg_shift;
        e_fit_ready = 1'b0;
        fit_seen = 1'b0;
        delta_cycle = -1;
    endfunction

    // Expected model: a lane pass
    function automatic void start_lane_pass(op_kind_t kind, longint from, longint latest);
        op_kind = kind;
        op_target = !active;
        op_start_min = from;
        op_start_max = latest;
        op_end_min = from + LANE_MIN_CYCLES;
        op_end_max = latest + LANE_MAX_CYCLES;
        op_old = buffer[op_target];
        op_old_known = buffer_known[op_target];
        complete[op_target] = 1'b0;
        if (kind == OP_INIT) begin
            csu_ramp(reg_ramp_start, reg_ramp_step, op_result);
            op_result_known = 1'b1;
        end
    endfunction

    function automatic void finish_lane_pass();
        buffer[op_target] = op_result;
        buffer_known[op_target] = op_result_known;
        complete[op_target] = 1'b1;
        pending[op_target] = 1'b1;
        op_kind = OP_NONE;
        if (init_queued) begin
            init_queued = 1'b0;
            start_lane_pass(OP_INIT, op_end_min, op_end_max + LANE_START_MAX);
        end
    endfunction

    // Expected model: delta_valid
    function automatic void model_delta(shortint offset_value, shortint rate_value);
        exp_delta_offset = offset_value;
        exp_delta_rate = rate_value;
        delta_register_from = cycle + 4;
        if (fit_seen) begin
            longint span;
            span = cycle - fit_cycle;
            delta_span = span;
            delta_fit_k = int'(fit_cycle - sweep_s);
            latency_low = int'(span) + 2;
            latency_high = int'(span) + 9;
            if (latency_low > 255) latency_low = 255;
            if (latency_high > 255) latency_high = 255;
            latency_known = 1'b1;
        end else begin
            latency_known = 1'b0;
        end

        if (reg_control[0] && complete[active] && !pending[!active] && op_kind == OP_NONE
                && sweep_live && e_fit_ready) begin
            start_lane_pass(OP_UPDATE, cycle, cycle + LANE_START_MAX);
            csu_update(e_fit, buffer[active], reg_loop_gain, reg_a1, reg_a2, reg_a3, rate_value,
                       offset_value, op_result);
            op_result_known = buffer_known[active];
            update_logged = 1'b1;
            update_cycles_known = 1'b0;
            update_delta_cycle = cycle;
            update_sweep_start = sweep_s;
            update_nominal = fit_seen && (cycle - fit_cycle <= 15);
        end else if (op_kind == OP_UPDATE) begin
            bench_error("delta_valid while an update runs");
        end
    endfunction

    // Expected model: register writes, applied in the acknowledge cycle
    function automatic void model_write(bit [12:0] addr, bit [31:0] data);
        case (addr)
            CONTROL: reg_control = 3'(control_read(data));
            COMMAND: begin
                if (data[2]) begin
                    commit_refused = 1'b0;
                    write_refused = 1'b0;
                end
                if (data[0]) begin
                    if (op_kind == OP_INIT || init_queued) begin
                    end else if (op_kind == OP_UPDATE) begin
                        init_queued = 1'b1;
                    end else begin
                        start_lane_pass(OP_INIT, cycle, cycle + LANE_START_MAX);
                    end
                end
                if (data[1]) begin
                    if (op_kind != OP_NONE || init_queued) begin
                        commit_refused = 1'b1;
                    end else begin
                        complete[!active] = 1'b1;
                        pending[!active] = 1'b1;
                    end
                end
            end
            NCO_FREQ: reg_nco = data;
            START_FREQ: reg_start = data;
            CHIRP_RATE: reg_chirp = data;
            ERR_SHIFT: reg_shift = data[3:0];
            LOOP_GAIN: reg_loop_gain = shortint'(data[15:0]);
            SMOOTH_A1: reg_a1 = shortint'(data[15:0]);
            SMOOTH_A2: reg_a2 = shortint'(data[15:0]);
            SMOOTH_A3: reg_a3 = shortint'(data[15:0]);
            RAMP_START: reg_ramp_start = data[15:0];
            RAMP_STEP: reg_ramp_step = shortint'(data[15:0]);
            IDLE_CODE: begin
                idle_before = reg_idle;
                idle_changed = cycle;
                reg_idle = data[15:0];
            end
            default: begin
                if (addr >= WAVE_A_BASE && addr < WAVE_A_BASE + 13'h800) begin
                    bit which;
                    int j;
                    which = addr[10];
                    j = int'(addr[9:0]);
                    if (j % 2 == 0) begin
                        staging = data;
                    end else if (which == active || op_kind != OP_NONE || init_queued) begin
                        write_refused = 1'b1;
                    end else begin
                        int base;
                        base = 2 * (j - 1);
                        buffer[which][base] = staging[15:0];
                        buffer[which][base + 1] = staging[31:16];
                        buffer[which][base + 2] = data[15:0];
                        buffer[which][base + 3] = data[31:16];
                        complete[which] = 1'b0;
                        pending[which] = 1'b0;
                    end
                end
            end
        endcase
    endfunction

    // Quiet points for STATUS
    function automatic bit overlaps(longint from, longint to, longint low, longint high);
        return from <= high && to >= low;
    endfunction

    // STATUS bits whose value is certain over a read, given the windows in doubt
    function automatic bit [31:0] status_mask(longint from, longint to);
        bit [31:0] mask;
        mask = 32'hFFFF_FFFF;
        if (op_kind != OP_NONE && (overlaps(from, to, op_start_min, op_start_max + FIRST_WORD_MAX)
                                   || overlaps(from, to, op_end_min, op_end_max))) begin
            mask[6:5] = 2'b00;
            if (op_target)
                mask[4:3] = 2'b00;
            else
                mask[2:1] = 2'b00;
        end
        if (init_queued)
            mask[6:1] = 6'd0;
        if (switch_pending && overlaps(from, to, sweep_s + SWITCH_FROM, sweep_s + SWITCH_UNTIL)) begin
            mask[7] = 1'b0;
            mask[31:16] = 16'd0;
        end
        if (overlaps(from, to, sweep_s, sweep_s + 4))
            mask[4:0] = 5'd0;
        return mask;
    endfunction

    function automatic bit [31:0] expected_status();
        bit [31:0] value;
        value = 32'd0;
        value[0] = active;
        value[1] = complete[0];
        value[2] = pending[0];
        value[3] = complete[1];
        value[4] = pending[1];
        value[5] = (op_kind == OP_UPDATE);
        value[6] = (op_kind == OP_INIT);
        value[7] = last_half;
        value[8] = commit_refused;
        value[9] = write_refused;
        value[31:16] = 16'(record_seq);
        return value;
    endfunction

    // Read checks, made in the acknowledge cycle
    bit [31:0] last_status_mask;

    function automatic void check_read(bit [12:0] addr, bit [31:0] data, longint issue);
        case (addr)
            CONTROL: check_value("register", "CONTROL read", control_read(32'(reg_control)), data);
            COMMAND: check_value("register", "COMMAND read", 0, data);
            STATUS: begin
                last_status_mask = status_mask(issue, cycle);
                if (last_status_mask != 32'd0)
                    check("status", "STATUS", (data & last_status_mask) == (expected_status() & last_status_mask),
                          $sformatf("expected 0x%08h, got 0x%08h, compared bits 0x%08h", expected_status(), data,
                                    last_status_mask));
            end
            NCO_FREQ: check_value("register", "NCO_FREQ read", reg_nco, data);
            START_FREQ: check_value("register", "START_FREQ read", reg_start, data);
            CHIRP_RATE: check_value("register", "CHIRP_RATE read", reg_chirp, data);
            ERR_SHIFT: check_value("register", "ERR_SHIFT read", {28'd0, reg_shift}, data);
            LOOP_GAIN: check_value("register", "LOOP_GAIN read", {16'd0, reg_loop_gain}, data);
            SMOOTH_A1: check_value("register", "SMOOTH_A1 read", {16'd0, reg_a1}, data);
            SMOOTH_A2: check_value("register", "SMOOTH_A2 read", {16'd0, reg_a2}, data);
            SMOOTH_A3: check_value("register", "SMOOTH_A3 read", {16'd0, reg_a3}, data);
            RAMP_START: check_value("register", "RAMP_START read", {16'd0, reg_ramp_start}, data);
            RAMP_STEP: check_value("register", "RAMP_STEP read", {16'd0, reg_ramp_step}, data);
            IDLE_CODE: check_value("register", "IDLE_CODE read", {16'd0, reg_idle}, data);
            FIT_OFFSET: begin
                if (!overlaps(issue, cycle, sweep_s + FIT_EARLIEST, sweep_s + FIT_LATEST + 4)
                        && issue >= fit_register_from)
                    check_value("fit", "FIT_OFFSET read", exp_fit_offset, int'(data));
            end
            FIT_RATE: begin
                if (!overlaps(issue, cycle, sweep_s + FIT_EARLIEST, sweep_s + FIT_LATEST + 4)
                        && issue >= fit_register_from)
                    check_value("fit", "FIT_RATE read", exp_fit_rate, int'(data));
            end
            DELTA_OFFSET: begin
                if (issue >= delta_register_from)
                    check_value("delta", "DELTA_OFFSET read", int'(exp_delta_offset), int'(data));
            end
            DELTA_RATE: begin
                if (issue >= delta_register_from)
                    check_value("delta", "DELTA_RATE read", int'(exp_delta_rate), int'(data));
            end
            UPDATE_CYCLES: begin
                if (data[31:16] != 0)
                    check_value("update", "UPDATE_CYCLES upper bits", 0, data[31:16]);
                if (update_cycles_known && issue >= reset_until)
                    check_value("update", "UPDATE_CYCLES after reset", 0, data);
            end
            DELTA_LATENCY: begin
                check_value("delta", "DELTA_LATENCY upper bits", 0, data[31:8]);
                if (latency_known && issue >= delta_register_from) begin
                    if (latency_low == 0 && latency_high == 0) begin
                        check_value("delta", "DELTA_LATENCY after reset", 0, data);
                    end else begin
                        check("delta", "DELTA_LATENCY range", int'(data) >= latency_low && int'(data) <= latency_high,
                              $sformatf("%0d outside %0d .. %0d", data, latency_low, latency_high));
                        if (latency_high < 255) begin
                            int offset;
                            int last_point_k;
                            offset = int'(data) - latency_low;

                            // DELTA_LATENCY runs from the last valid point into the fit to the
                            // delta input register, one cycle after delta_valid at the port.
                            last_point_k = delta_fit_k + int'(delta_span) + 1 - int'(data);
                            check("front_end", "last valid point into the fit by its deadline",
                                  last_point_k >= FIT_EARLIEST && last_point_k <= FRONT_END_LATEST,
                                  $sformatf("point %0d entered in sweep cycle %0d, allowed %0d .. %0d", LAST_VALID,
                                            last_point_k, FIT_EARLIEST, FRONT_END_LATEST));
                            if (latency_offset_known)
                                check_value("delta", "DELTA_LATENCY against fit_valid", latency_offset_seen, offset);
                            latency_offset_seen = offset;
                            latency_offset_known = 1'b1;
                        end
                    end
                end
            end
            default: begin
                if (addr >= RECORD_BASE && addr < RECORD_BASE + 13'd1024) begin
                    int i;
                    bit [31:0] expected;
                    bit [31:0] alternative;
                    bit have;
                    bit have_alternative;
                    i = int'(addr - RECORD_BASE);
                    have = record_known[last_half];
                    expected = record_word(record_e[last_half], i);
                    have_alternative = 1'b0;
                    if (switch_pending && !switch_hold
                            && overlaps(issue, cycle, sweep_s + SWITCH_FROM, sweep_s + SWITCH_UNTIL)) begin
                        alternative = record_word(e_full, i);
                        have_alternative = 1'b1;
                    end
                    if (have && have_alternative)
                        check("record", $sformatf("record word %0d", i), data == expected || data == alternative,
                              $sformatf("expected 0x%08h or 0x%08h, got 0x%08h", expected, alternative, data));
                    else if (have_alternative)
                        check_value("record", $sformatf("record word %0d", i), alternative, data);
                    else if (have)
                        check_value("record", $sformatf("record word %0d", i), expected, data);
                end else if (addr >= WAVE_A_BASE && addr < WAVE_A_BASE + 13'h800) begin
                    bit which;
                    int j;
                    which = addr[10];
                    j = int'(addr[9:0]);
                    if (op_kind != OP_NONE && which == op_target
                            && overlaps(issue, cycle, op_start_min, op_end_max)) begin
                        if (op_old_known && op_result_known)
                            check("wave", $sformatf("wave %0d word %0d during a pass", which, j),
                                  data == wave_word(op_old, j) || data == wave_word(op_result, j),
                                  $sformatf("expected 0x%08h or 0x%08h, got 0x%08h", wave_word(op_old, j),
                                            wave_word(op_result, j), data));
                    end else if (buffer_known[which]) begin
                        check_value("wave", $sformatf("wave %0d word %0d", which, j), wave_word(buffer[which], j), data);
                    end
                end else begin
                    check_value("register", $sformatf("unlisted address 0x%03h", addr), 0, data);
                end
            end
        endcase
    endfunction

    // Monitors
    function automatic void monitor_reset();
        if (!rst_driven_1 && !rst_driven_2) begin
            monitors_on = 1'b1;
            check_value("reset", "cfg_ack in reset", 0, cfg_ack);
            check_value("reset", "fit_valid in reset", 0, fit_valid);
            check_value("reset", "dac_load in reset", 0, dac_load);
            check_value("reset", "dac_code in reset", 0, dac_code);
            check_value("reset", "cfg_rdata in reset", 0, cfg_rdata);
        end
    endfunction

    // Outputs must be known after reset. A two-state simulator never sees this fail.
    function automatic void monitor_known();
        if (!monitors_on || !rst_driven_1) return;
        check("known", "control outputs known", !$isunknown({cfg_ack, fit_valid, dac_load}),
              $sformatf("cfg_ack %b fit_valid %b dac_load %b", cfg_ack, fit_valid, dac_load));
        check("known", "data outputs known", !$isunknown({dac_code, fit_offset, fit_rate}),
              $sformatf("dac_code %h fit_offset %h fit_rate %h", dac_code, fit_offset, fit_rate));
        if (cfg_ack !== 1'b1)
            check("known", "cfg_rdata known outside cfg_ack", !$isunknown(cfg_rdata), $sformatf("%h", cfg_rdata));
        else if (!req_write && (req_addr < RECORD_BASE || read_expected_known(req_addr)))
            check("known", $sformatf("read data of 0x%04h known", req_addr), !$isunknown(cfg_rdata),
                  $sformatf("%h", cfg_rdata));
    endfunction

    function automatic bit read_expected_known(bit [12:0] addr);
        if (addr >= RECORD_BASE && addr < RECORD_BASE + 13'd1024)
            return record_known[last_half];
        if (addr >= WAVE_A_BASE && addr < WAVE_A_BASE + 13'h800)
            return buffer_known[addr[10]] && !(op_kind != OP_NONE && addr[10] == op_target);
        return 1'b0;
    endfunction

    function automatic void monitor_bus();
        if (!monitors_on) return;
        if (cfg_ack) begin
            if (ack_previous)
                fail("cfg_ack", "high for two cycles");
            if (bus_state != BUS_WAIT) begin
                fail("cfg_ack", "without an outstanding request");
            end else begin
                req_rdata = cfg_rdata;
                req_ack = cycle;
                if (cycle - req_issue > longest_access)
                    longest_access = cycle - req_issue;
                if (cycle - req_issue < shortest_access)
                    shortest_access = cycle - req_issue;
                req_lost = 1'b0;
                if (bus_drop_at >= 0)
                    req_lost = 1'b1;
                else if (req_write)
                    model_write(req_addr, req_wdata);
                else
                    check_read(req_addr, cfg_rdata, req_issue);
                bus_state = BUS_IDLE;
                bus_drop_at = -1;
                req_done = 1'b1;
                req_pending = 1'b0;
                hold_fields = 1'b1;
            end
        end else begin
            check_value("bus", "cfg_rdata outside cfg_ack", 0, cfg_rdata);
            if (bus_state == BUS_WAIT) begin
                if (bus_drop_at >= 0 && cycle >= bus_drop_at) begin
                    bus_state = BUS_IDLE;
                    bus_drop_at = -1;
                    req_lost = 1'b1;
                    req_done = 1'b1;
                    req_pending = 1'b0;
                end else if (cycle - req_issue > ACK_TIMEOUT) begin
                    fail("cfg_ack", $sformatf("no acknowledge %0d cycles after the request to 0x%04h",
                                              ACK_TIMEOUT, req_addr));
                    bus_state = BUS_IDLE;
                    req_lost = 1'b1;
                    req_done = 1'b1;
                    req_pending = 1'b0;
                end
            end
        end
        ack_previous = cfg_ack;
    endfunction

    function automatic void compute_deltas(output shortint offset_value, output shortint rate_value);
        if (delta_mode == DELTA_SOLVER) begin
            int offsets[6];
            int rates[6];
            shortint offset_out[6];
            shortint rate_out[6];
            offsets = virtual_fit_offset;
            rates = virtual_fit_rate;
            offsets[own_channel] = model_offset;
            rates[own_channel] = model_rate;
            csu_solver(offsets, rates, laser_enable, solver_gain_offset, solver_gain_rate, offset_out, rate_out);
            offset_value = offset_out[own_channel];
            rate_value = rate_out[own_channel];
        end else begin
            offset_value = fixed_delta_offset;
            rate_value = fixed_delta_rate;
        end
    endfunction

    function automatic void monitor_fit();
        int k;
        if (!monitors_on || !rst_driven_1) return;
        k = int'(cycle - sweep_s);
        if (fit_valid) begin
            if (!sweep_live || k < FIT_EARLIEST || k > FIT_LATEST || fit_seen || !e_fit_ready) begin
                fail("fit_valid", $sformatf("unexpected pulse in sweep cycle %0d", k));
            end else begin
                fit_seen = 1'b1;
                fit_cycle = cycle;
                check("fit", "fit_valid window", 1'b1);
                check_value("fit", $sformatf("fit_offset of sweep %0d", sweep_count), model_offset, sext24(fit_offset));
                check_value("fit", $sformatf("fit_rate of sweep %0d", sweep_count), model_rate, sext24(fit_rate));
                held_fit_offset = model_offset;
                held_fit_rate = model_rate;
                exp_fit_offset = model_offset;
                exp_fit_rate = model_rate;
                fit_register_from = cycle + 4;
                if (sweep_count <= LOG_SWEEPS) begin
                    fit_log_offset[sweep_count - 1] = model_offset;
                    fit_log_rate[sweep_count - 1] = model_rate;
                end
                if (delta_mode != DELTA_OFF && delta_at_k < 0) begin
                    delta_cycle = cycle + delta_delay;
                    compute_deltas(delta_offset_value, delta_rate_value);
                end
            end
        end else begin
            if (sext24(fit_offset) != held_fit_offset || sext24(fit_rate) != held_fit_rate) begin
                check_value("fit", "fit_offset held", held_fit_offset, sext24(fit_offset));
                check_value("fit", "fit_rate held", held_fit_rate, sext24(fit_rate));
            end
        end
        if (sweep_live && k == FIT_LATEST + 1 && !fit_seen)
            fail("fit_valid", $sformatf("no pulse by sweep cycle %0d", FIT_LATEST));
    endfunction

    // The player decides a strobe in the cycle before it, on CONTROL and IDLE_CODE as they stand then.
    function automatic void monitor_dac();
        bit park;
        bit [15:0] idle;
        bit own;
        bit live;
        bit playing;
        longint next_start;
        int k;
        int n;
        int index;
        bit slot_cycle;
        bit load_expected;
        park = park_before;
        idle = idle_previous;
        park_before = reg_control[2];
        idle_previous = reg_idle;
        if (!monitors_on || !rst_driven_1) return;

        own = cycle - sweep_s >= 2;
        k = int'(cycle - (own ? sweep_s : previous_s));
        live = own ? sweep_live : previous_live;
        playing = own ? play_active : previous_playing;
        next_start = own ? -1 : sweep_s - previous_s;
        index = own ? sweep_count - 1 : sweep_count - 2;
        slot_cycle = live && k >= 4 && k % 8 == 4;
        n = slot_cycle ? (k - 4) / 8 : -1;
        load_expected = slot_cycle && player_load(n, playing, park, next_start);
        if (slot_cycle && playing && n >= POINTS && n <= LAST_SLOT)
            check_value("park", $sformatf("dac_load in retrace slot %0d", n), load_expected, dac_load);
        else
            check_value("dac", $sformatf("dac_load in sweep cycle %0d", k), load_expected, dac_load);
        if (load_expected) begin
            dac_hold = player_code(n, play_code, idle);
            dac_hold_known = (n >= POINTS) || play_known;
        end

        // Port statistics for the tests' own expectations
        if (dac_load === 1'b1 && live && index >= 0 && index < LOG_SWEEPS) begin
            port_loads[index]++;
            if (first_load_k[index] < 0)
                first_load_k[index] = k;
            last_load_k[index] = k;
            if (k == 8 * (POINTS - 1) + 4)
                last_sweep_code[index] = dac_code;
            if (k >= SWEEP_CYCLES) begin
                retrace_loads[index]++;
                if (first_retrace_k[index] < 0) begin
                    first_retrace_k[index] = k;
                    first_park_code[index] = dac_code;
                end
            end
        end

        if (!player_started) begin
            if (cycle <= idle_changed + 3)
                check("dac", "dac_code while IDLE_CODE changes", dac_code == reg_idle || dac_code == idle_before,
                      $sformatf("expected 0x%04h or 0x%04h, got 0x%04h", reg_idle, idle_before, dac_code));
            else
                check_value("dac", "dac_code idle", reg_idle, dac_code);
        end else if (dac_hold_known) begin
            check_value("dac", $sformatf("dac_code in sweep cycle %0d", k), dac_hold, dac_code);
        end
    endfunction

    // Model of the sweep's record and the lane passes
    // The pairs up to the previous cycle are in, so the model runs before the monitors.
    function automatic void prepare_model();
        int k;
        if (sweep_live) begin
            k = int'(cycle - sweep_s);
            if (k == FIT_EARLIEST) begin
                csu_front_end(pairs, sweep_nco, sweep_start_freq, sweep_chirp, sweep_shift, e_fit);
                csu_fit(e_fit, model_offset, model_rate);
                e_fit_ready = 1'b1;
                if (delta_mode != DELTA_OFF && delta_at_k >= 0) begin
                    delta_cycle = sweep_s + delta_at_k;
                    compute_deltas(delta_offset_value, delta_rate_value);
                end
            end
        end
    endfunction

    function automatic void advance_model();
        int k;
        if (sweep_live) begin
            k = int'(cycle - sweep_s);
            if (k == SWITCH_FROM)
                switch_hold = reg_control[1];
            if (k == PAIRS_NEEDED) begin
                csu_front_end(pairs, sweep_nco, sweep_start_freq, sweep_chirp, sweep_shift, e_full);
                for (int n = 0; n <= LAST_VALID; n++)
                    if (e_full[n] != e_fit[n])
                        bench_error("record points before the tail depend on later pairs");
                if (sweep_count <= LOG_SWEEPS) begin
                    record_log[sweep_count - 1] = e_full;
                    played_log[sweep_count - 1] = play_code;
                end
                switch_pending = 1'b1;
            end
            if (k == SWITCH_UNTIL && switch_pending) begin
                switch_pending = 1'b0;
                record_e[write_half] = e_full;
                record_known[write_half] = 1'b1;
                if (!switch_hold) begin
                    last_half = write_half;
                    record_seq = (record_seq + 1) & 16'hFFFF;
                end
            end
        end
        if (op_kind != OP_NONE && cycle == op_end_max)
            finish_lane_pass();
    endfunction

    function automatic bit [23:0] next_input();
        case (input_mode)
            INPUT_RANDOM: begin
                input_random ^= input_random << 13;
                input_random ^= input_random >> 17;
                input_random ^= input_random << 5;
                return input_random[23:0];
            end
            INPUT_CONSTANT: return input_constant;
            default: return plant.next_pair(dac_code, sweep_live ? int'(cycle - sweep_s) / 8 : 2047);
        endcase
    endfunction

    function automatic void drive_inputs();
        bit rst_value;
        bit [23:0] pair;
        int k;

        rst_value = !(cycle >= reset_from && cycle < reset_until);
        if (!rst_value && rst_driven_1) begin
            model_reset();
            if (bus_state == BUS_WAIT)
                bus_drop_at = cycle + 2;
        end
        rst_n = rst_value;

        sweep_start = 1'b0;
        if (rst_value && cycle == next_sweep) begin
            sweep_start = 1'b1;
            model_sweep_start();
            if (sweeps_left > 0) begin
                sweeps_left--;
                next_sweep = cycle + sweep_period;
            end else begin
                next_sweep = -1;
            end
        end

        pair = next_input();
        adc_data = pair;
        k = int'(cycle - sweep_s);
        if (sweep_live && k >= 0 && k < PAIRS_NEEDED)
            pairs[k] = pair;

        delta_valid = 1'b0;
        delta_offset = 16'($urandom);
        delta_rate = 16'($urandom);
        if (rst_value && cycle == delta_cycle) begin
            delta_valid = 1'b1;
            delta_offset = delta_offset_value;
            delta_rate = delta_rate_value;
            model_delta(delta_offset_value, delta_rate_value);
        end

        cfg_req = 1'b0;
        if (hold_fields) begin
            hold_fields = 1'b0;
        end else if (bus_state == BUS_WAIT) begin
        end else if (req_pending && !req_done && (rst_value || reset_on_issue > 0) && cycle >= req_not_before) begin
            cfg_req = 1'b1;
            cfg_write = req_write;
            cfg_addr = req_addr;
            cfg_wdata = req_wdata;
            req_issue = cycle;
            bus_state = BUS_WAIT;
            bus_drop_at = -1;
            if (reset_on_issue > 0) begin
                reset_from = cycle + reset_issue_offset;
                reset_until = cycle + reset_issue_offset + reset_on_issue;
                reset_on_issue = 0;
            end
        end else begin
            cfg_write = 1'($urandom);
            cfg_addr = 13'($urandom);
            cfg_wdata = $urandom;
        end

        // A reset that starts with the request itself: the request must never be acknowledged.
        if (rst_value && cycle >= reset_from && cycle < reset_until) begin
            rst_value = 1'b0;
            rst_n = 1'b0;
            model_reset();
            bus_state = BUS_IDLE;
            req_lost = 1'b1;
            req_done = 1'b1;
            req_pending = 1'b0;
        end

        rst_driven_2 = rst_driven_1;
        rst_driven_1 = rst_value;
    endfunction

    always @(negedge clk) begin
        cycle++;
        if (cycle == watchdog_cycles) begin
            fail("watchdog", $sformatf("run %s still going after %0d cycles", test_name, watchdog_cycles));
            $finish;
        end
        prepare_model();
        monitor_reset();
        monitor_known();
        monitor_bus();
        monitor_fit();
        monitor_dac();
        advance_model();
        drive_inputs();
    end

    // Test-side tasks, which run between the bench's own negedge steps
    task automatic wait_cycle(longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_sweep(int k);
        wait_cycle(sweep_s + k);
    endtask

    task automatic cfg_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output longint ack_cycle, output bit lost);
        while (req_pending)
            @(posedge clk);
        req_write = write;
        req_addr = addr;
        req_wdata = wdata;
        req_done = 1'b0;
        req_lost = 1'b0;
        req_pending = 1'b1;
        @(posedge clk);
        while (!req_done)
            @(posedge clk);
        rdata = req_rdata;
        ack_cycle = req_ack;
        lost = req_lost;
    endtask

    task automatic cfg_write_word(bit [12:0] addr, bit [31:0] data);
        bit [31:0] unused;
        longint ack_cycle;
        bit lost;
        cfg_access(1'b1, addr, data, unused, ack_cycle, lost);
        if (lost)
            bench_error($sformatf("write to 0x%04h lost", addr));
    endtask

    task automatic cfg_read_word(bit [12:0] addr, output bit [31:0] data);
        longint ack_cycle;
        bit lost;
        cfg_access(1'b0, addr, 32'd0, data, ack_cycle, lost);
        if (lost)
            bench_error($sformatf("read of 0x%04h lost", addr));
    endtask

    task automatic read_status(output bit [31:0] value, output bit [31:0] mask);
        cfg_read_word(STATUS, value);
        mask = last_status_mask;
    endtask

    task automatic check_status_now(bit [31:0] required = 32'hFFFF_FFFF);
        bit [31:0] value;
        bit [31:0] mask;
        read_status(value, mask);
        if ((required & ~mask) != 32'd0)
            bench_error($sformatf("STATUS bits 0x%08h are in doubt at this point", required & ~mask));
    endtask

    // Returns in the last reset cycle, so that the next access can go in the first one after it.
    task automatic apply_reset(longint from, int length);
        reset_from = from;
        reset_until = from + length;
        wait_cycle(reset_until - 1);
    endtask

    task automatic start_sweeps(longint first, int count, int period = SWEEP_PERIOD);
        next_sweep = first;
        sweeps_left = count - 1;
        sweep_period = period;
    endtask

    // Standard setting: the plant's codes 26,000 to 35,375, NCO at code 25,000
    localparam int NCO_CODE = 25000;
    int ramp_start_code = 26000;
    int ramp_step_code = 1200;

    task automatic configure(int err_shift, int loop_gain, bit loop_on, int idle = 24000);
        cfg_write_word(NCO_FREQ, plant.nco_for_code(NCO_CODE));
        cfg_write_word(START_FREQ, plant.start_for_ramp(ramp_start_code, NCO_CODE));
        cfg_write_word(CHIRP_RATE, plant.rate_for_ramp(ramp_step_code));
        cfg_write_word(ERR_SHIFT, 32'(err_shift));
        cfg_write_word(LOOP_GAIN, 32'(loop_gain & 16'hFFFF));
        cfg_write_word(SMOOTH_A1, 32'd146);
        cfg_write_word(SMOOTH_A2, 32'd293);
        cfg_write_word(SMOOTH_A3, 32'd439);
        cfg_write_word(RAMP_START, 32'(ramp_start_code));
        cfg_write_word(RAMP_STEP, 32'(ramp_step_code & 16'hFFFF));
        cfg_write_word(IDLE_CODE, 32'(idle));
        cfg_write_word(CONTROL, {31'd0, loop_on});
        for (int a = 0; a <= 13; a++) begin
            bit [31:0] data;
            cfg_read_word(13'(a), data);
        end
    endtask

    task automatic wait_lane_pass();
        while (op_kind != OP_NONE || init_queued)
            @(posedge clk);
    endtask

    task automatic read_wave_buffer(bit which, int first, int count, int gap = 0);
        bit [31:0] data;
        for (int j = first; j < first + count; j++) begin
            cfg_read_word(which ? WAVE_B_BASE + 13'(j) : WAVE_A_BASE + 13'(j), data);
            repeat (gap) @(posedge clk);
        end
    endtask

    task automatic read_record(int first, int count, int gap = 0);
        bit [31:0] data;
        for (int i = first; i < first + count; i++) begin
            cfg_read_word(RECORD_BASE + 13'(i), data);
            repeat (gap) @(posedge clk);
        end
    endtask

    task automatic write_wave_buffer(bit which, bit [15:0] codes[2048]);
        for (int j = 0; j < 1024; j += 2) begin
            cfg_write_word((which ? WAVE_B_BASE : WAVE_A_BASE) + 13'(j), {codes[2 * j + 1], codes[2 * j]});
            cfg_write_word((which ? WAVE_B_BASE : WAVE_A_BASE) + 13'(j + 1), {codes[2 * j + 3], codes[2 * j + 2]});
        end
    endtask

    task automatic read_fit_and_delta_registers();
        bit [31:0] data;
        cfg_read_word(FIT_OFFSET, data);
        cfg_read_word(FIT_RATE, data);
        cfg_read_word(DELTA_OFFSET, data);
        cfg_read_word(DELTA_RATE, data);
        cfg_read_word(DELTA_LATENCY, data);
        if (latency_known && latency_high > 0)
            $display("DELTA_LATENCY %0d, with delta_valid %0d cycles after fit_valid", data, delta_span);
    endtask

    // STATUS.update is polled through the pass, then UPDATE_CYCLES is read.
    // With windows set, each poll is followed by a record and a wave read, which
    // meet the lanes on their SRAMs.
    task automatic measure_update(bit windows = 1'b0);
        bit [31:0] value;
        bit [31:0] data;
        int word;
        bit [31:0] mask;
        longint last_running;
        longint first_clear;
        longint start;
        bit seen;
        int measured;
        bit [31:0] reported;
        if (!update_logged) begin
            bench_error("no update to measure");
            return;
        end
        start = update_delta_cycle;
        wait_cycle(start + LANE_START_MAX + 4);
        last_running = -1;
        first_clear = -1;
        seen = 1'b0;
        word = 0;
        while (first_clear < 0 && cycle < start + LANE_MAX_CYCLES + 40) begin
            read_status(value, mask);
            if (value[5]) begin
                last_running = req_ack;
                seen = 1'b1;
            end else begin
                first_clear = req_ack;
            end
            if (windows) begin
                cfg_read_word(RECORD_BASE + 13'(word * 37 % 1024), data);
                cfg_read_word((active ? WAVE_B_BASE : WAVE_A_BASE) + 13'(word * 53 % 1024), data);
                word++;
            end
        end
        check("update", "STATUS.update seen while the update runs", seen);
        check("update", "STATUS.update cleared", first_clear >= 0);
        wait_lane_pass();
        cfg_read_word(UPDATE_CYCLES, reported);
        measured = int'(first_clear - (update_sweep_start + SWEEP_CYCLES));
        check("update", "UPDATE_CYCLES against STATUS.update",
              int'(reported) >= int'(last_running - (update_sweep_start + SWEEP_CYCLES)) - 3
              && int'(reported) <= measured + 3,
              $sformatf("UPDATE_CYCLES %0d, STATUS.update last seen at %0d and clear at %0d", reported,
                        last_running - (update_sweep_start + SWEEP_CYCLES), measured));
        check("update", "UPDATE_CYCLES within the retrace", reported <= RETRACE_CYCLES,
              $sformatf("%0d cycles", reported));
        check("update", "UPDATE_CYCLES not below the lane issue",
              int'(reported) >= int'(update_delta_cycle - (update_sweep_start + SWEEP_CYCLES)) + LANE_MIN_CYCLES,
              $sformatf("%0d cycles", reported));
        $display("update of sweep %0d: UPDATE_CYCLES %0d, STATUS.update clear by %0d, delta_valid in sweep cycle %0d",
                 sweep_count, reported, measured, update_delta_cycle - update_sweep_start);
        if (update_nominal && int'(reported) > worst_update_cycles)
            worst_update_cycles = int'(reported);
    endtask

    task automatic init_and_wait();
        cfg_write_word(COMMAND, CMD_INIT);
        wait_lane_pass();
    endtask

    // Tests
    function automatic int planned_cycles(string name);
        case (name)
            "workload": return 8 * SWEEP_PERIOD + 4000;
            "closed_loop": return 7 * SWEEP_PERIOD + 4000;
            "power_up": return 8 * SWEEP_PERIOD + 4000;
            "commit": return 5 * SWEEP_PERIOD + 20000;
            "record_hold": return 6 * SWEEP_PERIOD + 4000;
            "saturation": return 4 * SWEEP_PERIOD + 4000;
            "conflicts": return 8 * SWEEP_PERIOD + 4000;
            "sweep_cases": return 6 * SWEEP_PERIOD + 4000;
            "reset_mid": return 5 * SWEEP_PERIOD + 4000;
            "reset_random": return 4 * SWEEP_PERIOD + 4000;
            "park": return 11 * SWEEP_PERIOD;
            default: return 1000;
        endcase
    endfunction

    function automatic int initial_reset_length(string name);
        if (name == "reset_mid" || name == "reset_random")
            return 8;
        return 16;
    endfunction

    task automatic random_codes(output bit [15:0] codes[2048], input int low, input int high);
        for (int n = 0; n < POINTS; n++)
            codes[n] = 16'(low + ($urandom % (high - low + 1)));
    endtask

    task automatic wait_in_sweep(int number, int k);
        while (sweep_count < number + 1)
            @(posedge clk);
        if (sweep_count > number + 1)
            bench_error($sformatf("sweep %0d is already over", number));
        wait_sweep(k);
    endtask

    task automatic wait_retrace_update(bit windows = 1'b0);
        wait_sweep(FIT_LATEST + delta_delay + 2);
        if (update_logged && update_delta_cycle >= sweep_s)
            measure_update(windows);
    endtask

    function automatic int mean_change(int from, int to, int sweep_a, int sweep_b);
        int sum;
        sum = 0;
        for (int n = from; n <= to; n++)
            sum += int'(played_log[sweep_b][n]) - int'(played_log[sweep_a][n]);
        return sum / (to - from + 1);
    endfunction

    function automatic int records_differ(int sweep_a, int sweep_b);
        int count;
        count = 0;
        for (int n = FIRST_VALID; n <= LAST_VALID; n++)
            if (record_log[sweep_a][n] != record_log[sweep_b][n])
                count++;
        return count;
    endfunction

    // Sustained workload: closed loop with the solver, register traffic in every sweep
    task automatic test_workload();
        planned = '{"reset", "bus", "register", "status", "fit", "dac", "wave", "record", "update", "delta", "front_end"};
        wait_cycle(reset_until);
        plant.set_error(20 * plant.code_gain, 40 * plant.code_gain);
        configure(4, 2048, 1'b0);
        cfg_write_word(STATUS, 32'hFFFF_FFFF);
        delta_mode = DELTA_SOLVER;
        delta_delay = 12;
        solver_gain_offset = 16'sd2458;
        solver_gain_rate = 16'sd9830;
        virtual_fit_offset = '{0, 1500, -800, 300, 0, -200};
        virtual_fit_rate = '{0, -100, 50, 0, 20, -30};
        own_channel = 0;
        init_and_wait();
        check_status_now();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 7);
        for (int s = 0; s < 7; s++) begin
            wait_in_sweep(s, 100);
            check_status_now();
            read_wave_buffer(active, 0, 1024);
            read_record(0, 1024);
            read_fit_and_delta_registers();
            wait_retrace_update(s % 2 == 1);
        end
        wait_lane_pass();
        read_wave_buffer(!active, 0, 1024);
        check_status_now();
    endtask

    // Closed loop at a lane gain of 1: a laser with an offset and a rate error converges
    task automatic test_closed_loop();
        int first_rate;
        int first_offset;
        int worst_rate;
        int worst_offset;
        int low_end;
        int low_middle;
        int high_end;
        int high_middle;
        planned = '{"fit", "dac", "record", "update", "loop"};
        wait_cycle(reset_until);
        plant.set_error(40 * plant.code_gain, 80 * plant.code_gain);
        plant.noise = 1;
        configure(4, int'(plant.loop_gain_for(1.0, 4)), 1'b0);
        delta_mode = DELTA_SOLVER;
        delta_delay = 1;
        solver_gain_offset = 16'sd0;
        solver_gain_rate = 16'sd0;
        init_and_wait();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 6);
        for (int s = 0; s < 6; s++) begin
            wait_in_sweep(s, 100);
            read_record(0, 1024);
            wait_retrace_update();
        end
        wait_lane_pass();
        read_wave_buffer(!active, 0, 1024);

        first_rate = fit_log_rate[0];
        first_offset = fit_log_offset[0];
        worst_rate = 0;
        worst_offset = 0;
        for (int s = 2; s < 6; s++) begin
            if (fit_log_rate[s] > worst_rate || -fit_log_rate[s] > worst_rate)
                worst_rate = (fit_log_rate[s] < 0) ? -fit_log_rate[s] : fit_log_rate[s];
            if (fit_log_offset[s] > worst_offset || -fit_log_offset[s] > worst_offset)
                worst_offset = (fit_log_offset[s] < 0) ? -fit_log_offset[s] : fit_log_offset[s];
        end
        $display("closed loop: fit_rate %0d then at most %0d, fit_offset %0d then at most %0d",
                 first_rate, worst_rate, first_offset, worst_offset);
        check("loop", "rate error converges", first_rate > 40000 && worst_rate * 16 < first_rate,
              $sformatf("fit_rate %0d, later at most %0d", first_rate, worst_rate));
        check("loop", "offset error converges", first_offset > 40000 && worst_offset * 16 < first_offset,
              $sformatf("fit_offset %0d, later at most %0d", first_offset, worst_offset));

        // The end codes move with the loop as their neighbours do
        low_end = mean_change(0, 19, 0, 1);
        low_middle = mean_change(20, 39, 0, 1);
        high_end = mean_change(2028, 2047, 0, 1);
        high_middle = mean_change(2008, 2027, 0, 1);
        $display("closed loop: change of codes 0-19 %0d, 20-39 %0d, 2008-2027 %0d, 2028-2047 %0d",
                 low_end, low_middle, high_middle, high_end);
        check("loop", "first 20 codes follow the loop",
              (low_middle > 10 || low_middle < -10) && (low_end - low_middle) * 4 <= (low_middle < 0 ? -low_middle : low_middle) + 8
              && (low_middle - low_end) * 4 <= (low_middle < 0 ? -low_middle : low_middle) + 8,
              $sformatf("%0d against %0d", low_end, low_middle));
        check("loop", "last 20 codes follow the loop",
              (high_middle > 10 || high_middle < -10) && (high_end - high_middle) * 4 <= (high_middle < 0 ? -high_middle : high_middle) + 8
              && (high_middle - high_end) * 4 <= (high_middle < 0 ? -high_middle : high_middle) + 8,
              $sformatf("%0d against %0d", high_end, high_middle));
        check("loop", "sweeps 0 and 1 differ, so a stale record would show", records_differ(0, 1) > 1000,
              $sformatf("%0d points differ", records_differ(0, 1)));
    endtask

    // No complete buffer after reset, loop-off init over several sweeps, late init
    task automatic test_power_up();
        planned = '{"reset", "dac", "status", "fit", "register"};
        wait_cycle(reset_until);
        configure(4, 4096, 1'b1, 16'h5A5A);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd10;
        fixed_delta_rate = -16'sd10;
        delta_delay = 3;
        check_status_now();
        start_sweeps(cycle + 40, 7);

        // S0: loop on, nothing to play, so no update
        wait_in_sweep(0, 6000);
        cfg_write_word(IDLE_CODE, 32'h1234);
        wait_sweep(16800);
        check_status_now();

        // S1: loop off, init in mid-sweep
        wait_in_sweep(1, 100);
        cfg_write_word(CONTROL, 32'd0);
        wait_sweep(5000);
        init_and_wait();
        check_status_now();

        // S2 plays the first ramp from B, and a second init fills A in mid-sweep
        wait_in_sweep(2, 100);
        check_status_now();
        read_wave_buffer(active, 0, 64);
        cfg_write_word(RAMP_START, 32'd26600);
        wait_sweep(5000);
        init_and_wait();
        check_status_now();

        // S3 and S4 play A; both buffers are complete and nothing is pending, so no swap
        for (int s = 3; s < 5; s++) begin
            wait_in_sweep(s, 100);
            check_status_now();
            read_wave_buffer(active, 0, 64);
            wait_sweep(16800);
            check_status_now();
        end

        // S4's retrace: a late init, still running at S5, swaps in at S6
        cfg_write_word(RAMP_START, 32'd27000);
        wait_sweep(SWEEP_PERIOD - 150);
        cfg_write_word(COMMAND, CMD_INIT);
        wait_in_sweep(5, 3000);
        check_status_now();
        wait_in_sweep(6, 3000);
        check_status_now();
        wait_sweep(16800);
    endtask

    // Register-loaded waveforms, complement overwrite, refused writes and commits
    task automatic test_commit();
        bit [15:0] codes[2048];
        bit [31:0] data;
        bit [31:0] original;
        bit [31:0] complement;
        planned = '{"wave", "status", "dac", "register", "sram"};
        wait_cycle(reset_until);
        configure(4, 4096, 1'b0, 1000);

        // Buffer B by the window, then complements over two words
        random_codes(codes, 0, 65535);
        write_wave_buffer(1'b1, codes);
        read_wave_buffer(1'b1, 0, 1024);
        for (int j = 10; j < 800; j += 394) begin
            cfg_read_word(WAVE_B_BASE + 13'(j), original);
            cfg_write_word(WAVE_B_BASE + 13'(j), ~original);
            cfg_read_word(WAVE_B_BASE + 13'(j + 1), data);
            cfg_write_word(WAVE_B_BASE + 13'(j + 1), ~data);
            cfg_read_word(WAVE_B_BASE + 13'(j), data);
            complement = ~original;
            check_value("sram", $sformatf("word %0d overwritten with its complement", j), complement, data);
        end
        cfg_write_word(COMMAND, CMD_COMMIT);
        check_status_now();
        start_sweeps(cycle + 40, 3);

        // S0 plays B; writes into B are refused, A is loaded and committed
        wait_in_sweep(0, 200);
        check_status_now();
        cfg_write_word(WAVE_B_BASE + 13'd100, 32'h1111_2222);
        cfg_write_word(WAVE_B_BASE + 13'd101, 32'h3333_4444);
        read_wave_buffer(1'b1, 100, 2);
        check_status_now();
        cfg_write_word(COMMAND, CMD_CLEAR);
        check_status_now();
        random_codes(codes, 20000, 40000);
        write_wave_buffer(1'b0, codes);
        check_status_now();
        cfg_write_word(COMMAND, CMD_COMMIT);
        check_status_now();

        // S1 plays A; init into B with refused commit and write, and an ignored second init
        wait_in_sweep(1, 200);
        check_status_now();
        cfg_write_word(COMMAND, CMD_INIT);
        cfg_write_word(RAMP_START, 32'd30000);
        cfg_write_word(COMMAND, CMD_INIT);
        cfg_write_word(COMMAND, CMD_COMMIT);
        cfg_write_word(WAVE_B_BASE + 13'd20, 32'h0102_0304);
        cfg_write_word(WAVE_B_BASE + 13'd21, 32'h0506_0708);
        wait_lane_pass();
        check_status_now();
        read_wave_buffer(1'b1, 0, 1024);
        cfg_write_word(COMMAND, CMD_CLEAR);
        cfg_write_word(COMMAND, CMD_INIT | CMD_COMMIT);
        wait_lane_pass();
        check_status_now();
        cfg_write_word(COMMAND, CMD_CLEAR);

        // S2 plays the second ramp; a reset keeps the contents, and a bare commit plays B as it is
        wait_in_sweep(2, 3000);
        check_status_now();
        apply_reset(cycle + 10, 8);
        configure(4, 4096, 1'b0, 1000);
        check_status_now();
        read_wave_buffer(1'b1, 0, 16);
        cfg_write_word(COMMAND, CMD_COMMIT);
        check_status_now();
        start_sweeps(cycle + 40, 1);
        wait_in_sweep(3, 200);
        check_status_now();
        wait_sweep(16800);
    endtask

    // A held record read over several sweeps, while the lanes use each sweep's own
    task automatic test_record_hold();
        planned = '{"record", "status", "fit", "dac", "register"};
        wait_cycle(reset_until);
        configure(4, 4096, 1'b0);
        plant.set_error(-30 * plant.code_gain, 25 * plant.code_gain);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd3;
        fixed_delta_rate = -16'sd4;
        delta_delay = 5;
        init_and_wait();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 5);

        // S1: hold set in mid-sweep, so S0's record stays
        wait_in_sweep(1, 100);
        check_status_now();
        wait_sweep(2000);
        cfg_write_word(CONTROL, 32'd3);
        wait_sweep(2100);
        read_record(0, 1024, 30);
        check_status_now();

        // S3: hold cleared in mid-sweep, so S3's record completes
        wait_in_sweep(3, 3000);
        cfg_write_word(CONTROL, 32'd1);
        wait_in_sweep(4, 100);
        check_status_now();
        read_record(0, 1024);
        wait_sweep(16800);
    endtask

    // Full-scale and saturating inputs, coefficients, deltas and ramps
    task automatic test_saturation();
        planned = '{"fit", "dac", "record", "update", "wave"};
        wait_cycle(reset_until);
        ramp_start_code = 65000;
        ramp_step_code = 32767;
        configure(0, 32767, 1'b0);
        cfg_write_word(SMOOTH_A1, 32'h8000);
        cfg_write_word(SMOOTH_A2, 32'h7FFF);
        cfg_write_word(SMOOTH_A3, 32'h8000);
        input_mode = INPUT_RANDOM;
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd32767;
        fixed_delta_rate = -16'sd32768;
        delta_delay = 3;
        init_and_wait();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 3);

        // S0: random full-scale samples; S1 gets constant -2048, NCO 0 and ERR_SHIFT 15
        wait_in_sweep(0, 9000);
        cfg_write_word(NCO_FREQ, 32'd0);
        cfg_write_word(ERR_SHIFT, 32'd15);
        wait_retrace_update();
        cfg_write_word(LOOP_GAIN, 32'h8000);
        fixed_delta_offset = -16'sd32768;
        fixed_delta_rate = 16'sd32767;
        input_constant = 24'h800800;
        input_mode = INPUT_CONSTANT;
        wait_in_sweep(1, 100);
        read_record(0, 1024);

        // S1's second half steps to +2047, which drives the compensation filter
        // into its positive limit. S2: a full-scale tone far off the chirp at
        // ERR_SHIFT 0
        wait_sweep(9000);
        input_constant = 24'h7FF7FF;
        cfg_write_word(NCO_FREQ, plant.nco_for_code(NCO_CODE));
        cfg_write_word(ERR_SHIFT, 32'd0);
        wait_sweep(16900);
        plant.amplitude = 2047;
        plant.set_error(500 * plant.code_gain, -300 * plant.code_gain);
        input_mode = INPUT_PLANT;
        wait_in_sweep(2, 100);
        read_record(0, 1024);

        // A ramp that clamps at zero, read back by the window
        cfg_write_word(CONTROL, 32'd0);
        cfg_write_word(RAMP_START, 32'd300);
        cfg_write_word(RAMP_STEP, 32'h8000);
        wait_sweep(16800);
        read_record(0, 1024);
        wait_lane_pass();
        cfg_write_word(COMMAND, CMD_INIT);
        wait_lane_pass();
        read_wave_buffer(!active, 0, 1024);
    endtask

    // The conflicts table: late delta, updates against commands, copies at their start
    task automatic test_conflicts();
        bit [31:0] data;
        planned = '{"dac", "status", "wave", "delta", "register", "fit", "front_end"};
        wait_cycle(reset_until);
        configure(4, 4096, 1'b0);
        plant.set_error(15 * plant.code_gain, -20 * plant.code_gain);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd5;
        fixed_delta_rate = -16'sd7;
        delta_delay = 2;
        init_and_wait();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 4);

        // S0's retrace: delta_valid 200 cycles before S1, so the update is abandoned
        delta_at_k = SWEEP_PERIOD - 200;
        wait_in_sweep(1, 100);
        delta_at_k = -1;
        check_status_now();
        read_fit_and_delta_registers();

        // S1: front-end registers change in mid-sweep and act from S2
        wait_sweep(8000);
        cfg_write_word(ERR_SHIFT, 32'd5);
        cfg_write_word(START_FREQ, plant.start_for_ramp(ramp_start_code, NCO_CODE) + 32'd4096);
        cfg_write_word(CHIRP_RATE, plant.rate_for_ramp(ramp_step_code) - 32'd3);

        // S1's retrace: an update with writes, a commit and a cleared loop_enable in its way
        wait_sweep(FIT_LATEST + delta_delay + 40);
        cfg_write_word(LOOP_GAIN, 32'd1000);
        cfg_write_word(SMOOTH_A1, 32'd100);
        cfg_write_word(CONTROL, 32'd0);
        cfg_write_word(COMMAND, CMD_COMMIT);
        cfg_write_word((active ? WAVE_A_BASE : WAVE_B_BASE) + 13'd40, 32'hDEAD_BEEF);
        cfg_write_word((active ? WAVE_A_BASE : WAVE_B_BASE) + 13'd41, 32'hFEED_F00D);
        check_status_now(32'h0000_037F);
        read_wave_buffer(!active, 0, 32);
        read_wave_buffer(active, 0, 64);
        cfg_write_word(CONTROL, 32'd1);
        wait_lane_pass();
        cfg_read_word(UPDATE_CYCLES, data);

        // S2 plays the update made with the old gain; its retrace has loop_enable clear
        wait_in_sweep(2, 100);
        check_status_now();
        cfg_write_word(COMMAND, CMD_CLEAR);
        cfg_write_word(CONTROL, 32'd0);
        delta_delay = 9;
        wait_sweep(16800);
        check_status_now();
        read_fit_and_delta_registers();
        cfg_write_word(CONTROL, 32'd1);

        // S3's retrace: an init behind the update replaces it, with a long retrace
        wait_in_sweep(3, 100);
        cfg_write_word(RAMP_START, 32'd26500);
        wait_sweep(FIT_LATEST + delta_delay + 40);
        cfg_write_word(COMMAND, CMD_INIT);
        wait_lane_pass();
        start_sweeps(sweep_s + SWEEP_PERIOD + 1300, 2);
        wait_cycle(next_sweep - 50);
        check_status_now();

        // S4: init in the sweep's tail is still running at delta_valid, so no update
        wait_in_sweep(4, 100);
        check_status_now();
        wait_sweep(16200);
        cfg_write_word(COMMAND, CMD_INIT);
        wait_sweep(16600);
        read_fit_and_delta_registers();
        wait_lane_pass();
        check_status_now();

        // S5 plays that ramp
        wait_in_sweep(5, 100);
        check_status_now();
        wait_sweep(16800);
    endtask

    // Phase offset and a large frequency error, init and commit during a sweep, early deltas
    task automatic test_sweep_cases();
        bit [15:0] codes[2048];
        int low;
        int high;
        int expected;
        planned = '{"fit", "record", "dac", "update", "status", "loop"};
        wait_cycle(reset_until);
        plant.phase = 32'h6B3A_1234;
        plant.set_error(300 * plant.code_gain, 0);
        configure(5, 4096, 1'b0);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd0;
        fixed_delta_rate = 16'sd0;
        delta_delay = 1;
        init_and_wait();
        start_sweeps(cycle + 40, 5);

        // S0: the error spans many turns but stays inside the record
        wait_in_sweep(0, 5000);
        cfg_write_word(CONTROL, 32'd1);
        wait_in_sweep(1, 100);
        low = 0;
        high = 0;
        for (int n = 0; n < POINTS; n++) begin
            if (record_log[0][n] < low) low = record_log[0][n];
            if (record_log[0][n] > high) high = record_log[0][n];
        end
        expected = 614400;
        $display("large error: record from %0d to %0d LSB, fit_offset %0d, expected about %0d",
                 low, high, fit_log_offset[0], expected);
        check("loop", "error beyond half a turn", high - low > 1024, $sformatf("span %0d LSB", high - low));
        check("loop", "record not saturated", low > -32768 && high < 32767, $sformatf("%0d .. %0d", low, high));
        check("loop", "fit sees the frequency error",
              fit_log_offset[0] > expected - expected / 12 && fit_log_offset[0] < expected + expected / 12,
              $sformatf("fit_offset %0d", fit_log_offset[0]));
        read_record(0, 1024);

        // S1: init in the sweep plays at S2 instead of an update
        wait_sweep(6000);
        cfg_write_word(RAMP_START, 32'd26200);
        cfg_write_word(COMMAND, CMD_INIT);
        wait_lane_pass();
        check_status_now();
        wait_sweep(16800);
        check_status_now();

        // S2: a committed waveform plays at S3 instead of an update
        wait_in_sweep(2, 3000);
        csu_ramp(16'd26200, 16'sd1200, codes);
        for (int n = 0; n < POINTS; n++)
            codes[n] = codes[n] + 16'(n % 7);
        write_wave_buffer(!active, codes);
        cfg_write_word(COMMAND, CMD_COMMIT);
        check_status_now();
        wait_sweep(16800);
        check_status_now();

        // S3 and S4: errors that alternate, deltas in the cycle after fit_valid
        plant.set_error(150 * plant.code_gain, 60 * plant.code_gain);
        wait_in_sweep(3, 100);
        wait_retrace_update();
        plant.set_error(-150 * plant.code_gain, -60 * plant.code_gain);
        wait_in_sweep(4, 100);
        wait_retrace_update();
        check("loop", "sweeps 3 and 4 differ", records_differ(3, 4) > 1000,
              $sformatf("%0d points differ", records_differ(3, 4)));
        wait_lane_pass();
        read_wave_buffer(!active, 0, 1024);
    endtask

    // Resets alone in mid-sweep, mid-update and mid-access, at the minimum length
    task automatic first_access_after_reset();
        bit [31:0] data;
        longint ack_cycle;
        bit lost;
        req_not_before = reset_until;
        cfg_access(1'b0, STATUS, 32'd0, data, ack_cycle, lost);
        check_value("reset", "first access issued in the first cycle after reset", reset_until, req_issue);
        check("reset", "first access served", !lost);
        check("reset", "STATUS after reset", last_status_mask == 32'hFFFF_FFFF && data == 32'd0, $sformatf("0x%08h", data));
        req_not_before = 0;
    endtask

    task automatic test_reset_mid();
        bit [31:0] data;
        longint ack_cycle;
        bit lost;
        bit [12:0] unlisted[6];
        planned = '{"reset", "register", "status", "bus", "dac", "fit", "wave"};
        unlisted = '{13'h014, 13'h7FF, 13'hC00, 13'hFFF, 13'h1800, 13'h1FFF};
        first_access_after_reset();
        for (int a = 0; a <= 19; a++)
            cfg_read_word(13'(a), data);
        for (int a = 3; a <= 13; a++)
            cfg_write_word(13'(a), $urandom);
        cfg_write_word(CONTROL, 32'hFFFF_FFFC);
        for (int a = 14; a <= 19; a++)
            cfg_write_word(13'(a), $urandom);
        cfg_write_word(STATUS, 32'hFFFF_FFFF);
        for (int i = 0; i < 6; i++) begin
            cfg_write_word(unlisted[i], $urandom);
            cfg_read_word(unlisted[i], data);
        end
        for (int a = 0; a <= 19; a++)
            cfg_read_word(13'(a), data);
        check_status_now();

        // S0 cut by a reset in mid-sweep, while a window read is in flight
        configure(4, 4096, 1'b1);
        init_and_wait();
        start_sweeps(cycle + 40, 1);
        wait_in_sweep(0, 8000);
        reset_on_issue = 8;
        reset_issue_offset = 1;
        cfg_access(1'b0, (active ? WAVE_B_BASE : WAVE_A_BASE) + 13'd7, 32'd0, data, ack_cycle, lost);
        first_access_after_reset();
        for (int a = 0; a <= 19; a++)
            cfg_read_word(13'(a), data);

        // A reset in each cycle of a window read and of a register write, from the request on
        for (int offset = 0; offset < 4; offset++) begin
            reset_on_issue = 8;
            reset_issue_offset = offset;
            cfg_access(1'b0, RECORD_BASE + 13'(offset), 32'd0, data, ack_cycle, lost);
            first_access_after_reset();
            reset_on_issue = 8;
            reset_issue_offset = offset;
            cfg_access(1'b1, LOOP_GAIN, 32'd1234, data, ack_cycle, lost);
            first_access_after_reset();
            cfg_read_word(LOOP_GAIN, data);
        end
        reset_issue_offset = 1;

        // A register write in flight when the reset starts
        reset_on_issue = 8;
        cfg_access(1'b1, IDLE_CODE, 32'd777, data, ack_cycle, lost);
        first_access_after_reset();
        cfg_read_word(IDLE_CODE, data);

        // S1 plays, its update is cut by a reset
        configure(4, 4096, 1'b1);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd20;
        fixed_delta_rate = 16'sd0;
        delta_delay = 2;
        init_and_wait();
        start_sweeps(cycle + 40, 1);
        wait_in_sweep(1, FIT_LATEST + delta_delay + 100);
        apply_reset(cycle + 1, 8);
        first_access_after_reset();
        check_status_now();

        // S2 with no complete buffer plays nothing; contents stay, and a bare commit plays B
        configure(4, 4096, 1'b1);
        read_wave_buffer(1'b1, 0, 1024);
        start_sweeps(cycle + 40, 2);
        wait_in_sweep(2, 16800);
        check_status_now();
        cfg_write_word(COMMAND, CMD_COMMIT);
        check_status_now();
        wait_in_sweep(3, 100);
        check_status_now();
        wait_sweep(16800);
    endtask

    // Minimum reset from a random start state
    task automatic test_reset_random();
        bit [31:0] data;
        planned = '{"reset", "register", "status", "dac", "fit", "record", "update"};
        first_access_after_reset();
        for (int a = 0; a <= 19; a++)
            cfg_read_word(13'(a), data);
        configure(4, 4096, 1'b0);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = -16'sd9;
        fixed_delta_rate = 16'sd30;
        delta_delay = 4;
        init_and_wait();
        cfg_write_word(CONTROL, 32'd1);
        start_sweeps(cycle + 40, 2);
        wait_in_sweep(0, 100);
        wait_retrace_update();
        wait_in_sweep(1, 100);
        read_record(0, 256);
        apply_reset(cycle + 5, 8);
        first_access_after_reset();
        for (int a = 0; a <= 19; a++)
            cfg_read_word(13'(a), data);

        // A sweep that starts in the first cycle after a reset
        apply_reset(cycle + 5, 8);
        start_sweeps(reset_until, 1);
        wait_in_sweep(2, FIT_LATEST + 10);
    endtask

    // Retrace park over sweeps and retraces, with and without a complete buffer
    task automatic test_park();
        bit [31:0] data;
        bit [31:0] patterns [6] = '{32'h4, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'h1, 32'h2, 32'h6};
        int sequence_before;
        int late;
        planned = '{"park", "dac", "register", "status", "update", "fit"};
        wait_cycle(reset_until);

        // Reset value and read-back, bits 0 and 1 in their places
        cfg_read_word(CONTROL, data);
        check_value("park", "CONTROL after reset", 0, data);
        foreach (patterns[i]) begin
            cfg_write_word(CONTROL, patterns[i]);
            cfg_read_word(CONTROL, data);
            check_value("park", $sformatf("CONTROL after writing 0x%08h", patterns[i]), patterns[i] & 32'h7, data);
        end

        // S0 parked with no complete buffer, B made complete and pending in mid-sweep
        configure(4, 4096, 1'b0, 16'h5A5A);
        cfg_write_word(CONTROL, 32'h4);
        delta_mode = DELTA_FIXED;
        fixed_delta_offset = 16'sd12;
        fixed_delta_rate = -16'sd8;
        delta_delay = 2;
        start_sweeps(cycle + 40, 5);
        wait_in_sweep(0, 5000);
        init_and_wait();
        check_status_now();
        wait_sweep(SWEEP_CYCLES + 300);
        cfg_write_word(IDLE_CODE, 32'h1234);

        // S1 parked with the loop on, an update and a new IDLE_CODE in the retrace
        wait_in_sweep(1, 100);
        check_value("park", "strobes of S0 with no complete buffer", 0, port_loads[0]);
        cfg_write_word(CONTROL, 32'h5);
        wait_sweep(SWEEP_CYCLES + 600);
        cfg_write_word(IDLE_CODE, 32'h2345);
        wait_retrace_update();

        // S2 park cleared in mid-retrace
        wait_in_sweep(2, 100);
        check_value("park", "retrace strobes of S1", 141, retrace_loads[1]);
        check_value("park", "first retrace strobe of S1", 8 * POINTS + 4, first_retrace_k[1]);
        check_value("park", "last strobe of S1", 8 * 2188 + 4, last_load_k[1]);
        check_value("park", "code of slot 2047 in S1", played_log[1][POINTS - 1], last_sweep_code[1]);
        check_value("park", "code of slot 2048 in S1", 16'h1234, first_park_code[1]);
        check("park", "the laser steps to the park code", last_sweep_code[1] != first_park_code[1]);
        wait_sweep(SWEEP_CYCLES + 500);
        cfg_write_word(CONTROL, 32'h1);
        late = int'(cycle - sweep_s);
        wait_retrace_update();

        // S3 clear all through, record held
        wait_in_sweep(3, 100);
        check("park", "S2's park stops when cleared",
              retrace_loads[2] > 0 && last_load_k[2] <= late + 1 && last_load_k[2] > late - 16,
              $sformatf("%0d strobes, the last in cycle %0d, cleared by %0d", retrace_loads[2], last_load_k[2], late));
        cfg_write_word(CONTROL, 32'h3);
        cfg_read_word(STATUS, data);
        sequence_before = int'(data[31:16]);
        wait_sweep(SWEEP_PERIOD - 40);
        cfg_read_word(STATUS, data);
        check_value("park", "record sequence held with bits 1 and 2 written", sequence_before, int'(data[31:16]));

        // S4 park set in mid-retrace, loop off from here
        wait_in_sweep(4, 100);
        check_value("park", "retrace strobes of S3 with the bit clear", 0, retrace_loads[3]);
        check_value("park", "last strobe of S3", 8 * (POINTS - 1) + 4, last_load_k[3]);
        cfg_write_word(CONTROL, 32'h0);
        wait_sweep(SWEEP_CYCLES + 500);
        cfg_write_word(CONTROL, 32'h4);
        late = int'(cycle - sweep_s);

        // S5 and S6 ended by sweep_start in cycles 8n + 3 and 8n + 2
        start_sweeps(sweep_s + SWEEP_PERIOD, 1);
        wait_in_sweep(5, 100);
        check("park", "S4's park starts when set",
              first_retrace_k[4] >= late - 1 && first_retrace_k[4] < late + 16 && last_load_k[4] == 8 * 2188 + 4,
              $sformatf("strobes from cycle %0d to %0d, set by %0d", first_retrace_k[4], last_load_k[4], late));
        start_sweeps(sweep_s + 8 * 2100 + 3, 1);
        wait_in_sweep(6, 100);
        check_value("park", "retrace strobes of S5, ended in cycle 8n + 3", 53, retrace_loads[5]);
        check_value("park", "last strobe of S5, in the cycle after sweep_start", 8 * 2100 + 4, last_load_k[5]);
        check_value("park", "first strobe of S6", 4, first_load_k[6]);
        start_sweeps(sweep_s + 8 * 2100 + 2, 1);
        wait_in_sweep(7, 100);
        check_value("park", "retrace strobes of S6, ended in cycle 8n + 2", 52, retrace_loads[6]);
        check_value("park", "last strobe of S6", 8 * 2099 + 4, last_load_k[6]);
        check_value("park", "strobes of S6", POINTS + 52, port_loads[6]);
        check_value("park", "first strobe of S7", 4, first_load_k[7]);

        // S7 parked to slot 4,095
        wait_sweep(8 * LAST_SLOT + 200);
        check_value("park", "retrace strobes of S7 to the counter's end", LAST_SLOT + 1 - POINTS, retrace_loads[7]);
        check_value("park", "last strobe of S7", 8 * LAST_SLOT + 4, last_load_k[7]);
        check_value("park", "code after the park", 16'h2345, dac_code);

        // S8 after the count stopped
        start_sweeps(cycle + 13, 1);
        wait_in_sweep(8, 2000);
        check_value("park", "first strobe of S8", 4, first_load_k[8]);
        check_status_now();
    endtask

    task automatic run_test(string name);
        case (name)
            "workload": test_workload();
            "closed_loop": test_closed_loop();
            "power_up": test_power_up();
            "commit": test_commit();
            "record_hold": test_record_hold();
            "saturation": test_saturation();
            "conflicts": test_conflicts();
            "sweep_cases": test_sweep_cases();
            "reset_mid": test_reset_mid();
            "reset_random": test_reset_random();
            "park": test_park();
            default: bench_error({"unknown test ", name});
        endcase
        if (sweep_live && cycle < sweep_s + SWITCH_UNTIL + 1)
            wait_sweep(SWITCH_UNTIL + 1);
    endtask

    // Run
    initial begin
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'd0;
        adc_data = 24'd0;
        sweep_start = 1'b0;
        delta_valid = 1'b0;
        delta_rate = 16'd0;
        delta_offset = 16'd0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = 13'd0;
        cfg_wdata = 32'd0;
        for (int b = 0; b < 2; b++) begin
            buffer_known[b] = 1'b0;
            record_known[b] = 1'b0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        input_random ^= 32'(seed) * 32'h9E37_79B9;
        plant = new(32'h1D4C_6789, 1500, 2, seed, 32'h9000_0000 + 32'(seed));
        reset_from = 0;
        reset_until = 16;

        reset_until = initial_reset_length(test_name);
        watchdog_cycles = planned_cycles(test_name);
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        run_test(test_name);

        $display("checks by kind:");
        foreach (check_count[name])
            $display("  %s %0d", name, check_count[name]);
        foreach (planned[i])
            if (!check_count.exists(planned[i]) || check_count[planned[i]] == 0)
                fail("planned check", $sformatf("no %s check was made", planned[i]));
        $display("cfg accesses took %0d to %0d cycles from request to cfg_ack", shortest_access, longest_access);
        $display("%0d checks in %0d cycles, %0d failures", checks_total, cycle, failures);
        if (worst_update_cycles >= 0)
            $display("FIGURE update_cycles %0d", worst_update_cycles);
        if (checks_total == 0)
            fail("checks", "none made");
        if (failures == 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
