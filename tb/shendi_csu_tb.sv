`timescale 1ns/1ps

// Top-level testbench of Shendi-CSU, checked against the reference model
module shendi_csu_tb;

    import csu_model_pkg::*;
    import plant_pkg::*;

    localparam int CHANNELS        = 6;
    localparam int LOG_DEPTH       = 32768;
    localparam int MODEL_DELAY     = 16560;
    localparam int CORE_RESET_LAG  = 64;
    localparam int RESET_SLACK     = 16;
    localparam int MIN_CORE_RESET  = 100;
    localparam int MIN_PORT_RESET  = 3;
    localparam int ACK_TIMEOUT     = 400;
    localparam int MAX_UPDATE      = 1128;
    localparam int MAX_LATENCY     = 20;
    localparam int INIT_CYCLES     = 1200;
    localparam longint REG_PERIOD_PS = 10000;
    localparam longint REG_PHASE_PS  = 3100;
    localparam longint PORT_BLOCK_PS = 30000;

    // Top registers
    localparam bit [15:0] TOP_ID            = 16'h0000;
    localparam bit [15:0] TOP_SWEEP_CONTROL = 16'h0001;
    localparam bit [15:0] TOP_LASER_ENABLE  = 16'h0002;
    localparam bit [15:0] TOP_GAIN_OFFSET   = 16'h0003;
    localparam bit [15:0] TOP_GAIN_RATE     = 16'h0004;
    localparam bit [15:0] TOP_SWEEP_STATUS  = 16'h0005;
    localparam bit [31:0] ID_VALUE          = 32'h4353_5501;

    // Channel registers
    localparam bit [12:0] CH_CONTROL       = 13'h000;
    localparam bit [12:0] CH_COMMAND       = 13'h001;
    localparam bit [12:0] CH_STATUS        = 13'h002;
    localparam bit [12:0] CH_NCO_FREQ      = 13'h003;
    localparam bit [12:0] CH_START_FREQ    = 13'h004;
    localparam bit [12:0] CH_CHIRP_RATE    = 13'h005;
    localparam bit [12:0] CH_ERR_SHIFT     = 13'h006;
    localparam bit [12:0] CH_LOOP_GAIN     = 13'h007;
    localparam bit [12:0] CH_SMOOTH_A1     = 13'h008;
    localparam bit [12:0] CH_SMOOTH_A2     = 13'h009;
    localparam bit [12:0] CH_SMOOTH_A3     = 13'h00A;
    localparam bit [12:0] CH_RAMP_START    = 13'h00B;
    localparam bit [12:0] CH_RAMP_STEP     = 13'h00C;
    localparam bit [12:0] CH_IDLE_CODE     = 13'h00D;
    localparam bit [12:0] CH_FIT_OFFSET    = 13'h00E;
    localparam bit [12:0] CH_FIT_RATE      = 13'h00F;
    localparam bit [12:0] CH_DELTA_OFFSET  = 13'h010;
    localparam bit [12:0] CH_DELTA_RATE    = 13'h011;
    localparam bit [12:0] CH_UPDATE_CYCLES = 13'h012;
    localparam bit [12:0] CH_DELTA_LATENCY = 13'h013;
    localparam bit [12:0] CH_RECORD        = 13'h0800;
    localparam bit [12:0] CH_WAVE_A        = 13'h1000;
    localparam bit [12:0] CH_WAVE_B        = 13'h1400;

    localparam bit [31:0] COMMAND_INIT   = 32'h1;
    localparam bit [31:0] COMMAND_COMMIT = 32'h2;
    localparam bit [31:0] COMMAND_CLEAR  = 32'h4;

    function automatic bit [15:0] channel_address(int ch, bit [12:0] offset);
        return {3'(ch + 1), offset};
    endfunction

    // Ports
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
    logic [23:0] adc_data [CHANNELS];
    wire  [15:0] dac_code [CHANNELS];
    wire         dac_load [CHANNELS];
    wire         sweep_sync;
    wire         sweep_active;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [25:0] scan_in = 26'd0;
    wire  [25:0] scan_out;

    shendi_csu dut (
        .clk(clk),
        .rst_n(rst_n),
        .adc0_data(adc_data[0]),
        .adc1_data(adc_data[1]),
        .adc2_data(adc_data[2]),
        .adc3_data(adc_data[3]),
        .adc4_data(adc_data[4]),
        .adc5_data(adc_data[5]),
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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run bookkeeping
    typedef enum int {
        K_SWEEP,
        K_SWEEP_IDLE,
        K_DAC_LOAD,
        K_DAC_QUIET,
        K_DAC_CODE,
        K_DAC_HOLD,
        K_DAC_IDLE,
        K_FIT,
        K_DELTA,
        K_LATENCY,
        K_UPDATE_CYCLES,
        K_STATUS,
        K_TOP_REG,
        K_CHANNEL_REG,
        K_WAVE,
        K_RECORD,
        K_ACK_EDGE,
        K_ACK_RESET,
        K_PORT_RESET,
        K_PORT_READ,
        K_CONVERGE,
        K_RESET_STATE,
        K_TORN,
        K_RETRY,
        K_UNMAPPED,
        K_SOLVER,
        K_BACK_TO_BACK,
        K_PARK,
        KINDS
    } kind_t;

    string kind_name [KINDS] = '{"sweep", "sweep_idle", "dac_load", "dac_quiet", "dac_code", "dac_hold", "dac_idle", "fit", "delta", "latency", "update_cycles", "status", "top_reg", "channel_reg", "wave", "record", "ack_edge", "ack_reset", "port_reset", "port_read", "converge", "reset_state", "torn", "retry", "unmapped", "solver", "back_to_back", "park"};
    string  test_name = "workload";
    bit     verbose = 1'b0;
    longint cycle = 0;
    int     checks = 0;
    int     failures = 0;
    int     tally [KINDS];
    real    watchdog_ns = 0.0;
    int     worst_update = -1;
    int     worst_latency = -1;

    function automatic void fail(string what);
        failures++;
        $display("BENCH FAIL run=%s cycle=%0d time=%0.3f ns: %s", test_name, cycle, $realtime, what);
        $error("%s", what);
    endfunction

    function automatic void count(kind_t kind);
        checks++;
        tally[kind]++;
    endfunction

    function automatic void check(kind_t kind, string what, logic [63:0] expected, logic [63:0] got);
        count(kind);
        if (got !== expected)
            fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
    endfunction

    function automatic void check_that(kind_t kind, string what, bit condition);
        count(kind);
        if (!condition)
            fail(what);
    endfunction

    // Clocks
    real clk_period = 0.709;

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
        #(REG_PHASE_PS / 1000.0);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_PS / 2000.0);
            reg_clk = 1'b0;
            #(REG_PERIOD_PS / 2000.0);
        end
    end

    // The time goes through a real variable, since Verilator scales $realtime
    // as an integer time inside a longer expression.
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    function automatic bit at_reg_edge();
        longint offset;
        offset = now_ps() - REG_PHASE_PS;
        return offset >= 0 && (offset % REG_PERIOD_PS) == 0;
    endfunction

    function automatic bit near_reg_edge();
        longint offset;
        offset = (now_ps() - REG_PHASE_PS) % (REG_PERIOD_PS / 2);
        return offset < 20 || offset > REG_PERIOD_PS / 2 - 20;
    endfunction

    initial begin : watchdog
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        $finish;
    end

    // Plant, one laser and interferometer arm per channel; with plant_restart every
    // predicted sweep starts from the same beat phase, so that a sweep can be repeated
    csu_plant plant [CHANNELS];
    bit       plant_restart = 1'b0;

    // Top registers as the core holds them
    bit        sweep_enable = 1'b0;
    bit [5:0]  laser_enable = 6'h3F;
    bit [15:0] gain_offset = 16'h0000;
    bit [15:0] gain_rate = 16'h0000;
    bit [15:0] sweeps_started = 16'h0000;

    // Channel registers
    bit        loop_enable [CHANNELS];
    bit        record_hold [CHANNELS];
    bit        retrace_park [CHANNELS];
    bit        park_before [CHANNELS];
    bit [31:0] nco_freq [CHANNELS];
    bit [31:0] start_freq [CHANNELS];
    bit [31:0] chirp_rate [CHANNELS];
    bit [3:0]  err_shift [CHANNELS];
    bit [15:0] loop_gain [CHANNELS];
    bit [15:0] smooth_a1 [CHANNELS];
    bit [15:0] smooth_a2 [CHANNELS];
    bit [15:0] smooth_a3 [CHANNELS];
    bit [15:0] ramp_start [CHANNELS];
    bit [15:0] ramp_step [CHANNELS];
    bit [15:0] idle_code [CHANNELS];
    bit [15:0] idle_before [CHANNELS];
    bit [31:0] staging [CHANNELS];

    // Front-end copies taken at sweep_start
    bit [31:0] copy_nco [CHANNELS];
    bit [31:0] copy_start [CHANNELS];
    bit [31:0] copy_chirp [CHANNELS];
    bit [3:0]  copy_shift [CHANNELS];

    // Waveform buffers and their flags
    bit [15:0] wave [CHANNELS][2][POINTS];
    bit        wave_known [CHANNELS][2][1024];
    bit        measured [CHANNELS];
    bit        complete [CHANNELS][2];
    bit        pending [CHANNELS][2];
    bit        active [CHANNELS];
    bit        commit_refused [CHANNELS];
    bit        wave_refused [CHANNELS];
    longint    writer_busy_until [CHANNELS];
    longint    init_until [CHANNELS];

    // Record halves
    shortint   record [CHANNELS][2][POINTS];
    bit        record_known [CHANNELS][2];
    bit        last_half [CHANNELS];
    bit [15:0] sequence_number [CHANNELS];
    shortint   sweep_error [CHANNELS][POINTS];

    // Fit and solver results
    int        fit_offset [CHANNELS];
    int        fit_rate [CHANNELS];
    shortint   delta_offset [CHANNELS];
    shortint   delta_rate [CHANNELS];
    bit        updated [CHANNELS];
    bit        update_seen [CHANNELS];

    // Sweep state
    longint    sweep_t0 = -1;
    int        sweep_index = -1;
    bit        sweep_live = 1'b0;
    int        sweeps_processed = 0;
    event      sweep_processed_event;
    bit        expect_first = 1'b0;
    longint    first_request_cycle = -1;
    longint    pair_base = -1;
    bit        sync_before = 1'b0;
    bit        playing [CHANNELS];
    bit [15:0] play_code [CHANNELS][POINTS];
    bit [15:0] port_code [CHANNELS];

    // The DAC ports belong to the previous sweep until two cycles after sweep_sync,
    // and a parked retrace goes on after the sweeps stop.
    bit        port_live = 1'b0;
    longint    previous_t0 = -1;
    bit        previous_live = 1'b0;
    bit        previous_playing [CHANNELS];

    // Strobes seen at the DAC ports, by channel and sweep
    localparam int PORT_LOG = 8;
    int        retrace_loads [CHANNELS][PORT_LOG];
    longint    first_retrace_rel [CHANNELS][PORT_LOG];
    longint    last_load_rel [CHANNELS][PORT_LOG];
    bit [15:0] last_sweep_code [CHANNELS][PORT_LOG];
    bit [15:0] last_sweep_expected [CHANNELS][PORT_LOG];
    bit [15:0] first_park_code [CHANNELS][PORT_LOG];
    int        fit_history_rate [CHANNELS][64];

    // Reset state
    longint    core_fall_cycle = 0;
    longint    core_fall_ps = 0;
    bit        power_up_reset = 1'b1;
    bit        lenient = 1'b1;
    int        port_edges_after_rise = 0;
    longint    ack_rise_cycle = -1;
    longint    ack_rise_ps = -1;

    // ADC pairs as driven, by cycle
    bit [23:0] adc_log [CHANNELS][LOG_DEPTH];

    function automatic void reset_channel_model(int ch);
        loop_enable[ch] = 1'b0;
        record_hold[ch] = 1'b0;
        retrace_park[ch] = 1'b0;
        park_before[ch] = 1'b0;
        nco_freq[ch] = 32'd0;
        start_freq[ch] = 32'd0;
        chirp_rate[ch] = 32'd0;
        err_shift[ch] = 4'd0;
        loop_gain[ch] = 16'd0;
        smooth_a1[ch] = 16'd0;
        smooth_a2[ch] = 16'd0;
        smooth_a3[ch] = 16'd0;
        ramp_start[ch] = 16'd0;
        ramp_step[ch] = 16'd0;
        idle_code[ch] = 16'd0;
        idle_before[ch] = 16'd0;
        complete[ch][0] = 1'b0;
        complete[ch][1] = 1'b0;
        pending[ch][0] = 1'b0;
        pending[ch][1] = 1'b0;
        active[ch] = 1'b0;
        commit_refused[ch] = 1'b0;
        wave_refused[ch] = 1'b0;
        last_half[ch] = 1'b0;
        sequence_number[ch] = 16'd0;
        fit_offset[ch] = 0;
        fit_rate[ch] = 0;
        delta_offset[ch] = 16'sd0;
        delta_rate[ch] = 16'sd0;
        updated[ch] = 1'b0;
        update_seen[ch] = 1'b0;
        measured[ch] = 1'b0;
        playing[ch] = 1'b0;
        previous_playing[ch] = 1'b0;
        port_code[ch] = 16'd0;
        init_until[ch] = -1;
    endfunction

    function automatic void reset_core_model();
        sweep_enable = 1'b0;
        laser_enable = 6'h3F;
        gain_offset = 16'h0000;
        gain_rate = 16'h0000;
        sweeps_started = 16'h0000;
        sweep_live = 1'b0;
        port_live = 1'b0;
        previous_live = 1'b0;
        expect_first = 1'b0;
        for (int ch = 0; ch < CHANNELS; ch++)
            reset_channel_model(ch);
    endfunction

    initial begin : model_start
        for (int k = 0; k < KINDS; k++)
            tally[k] = 0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            adc_data[ch] = 24'd0;
            forget_buffer(ch, 0);
            forget_buffer(ch, 1);
            record_known[ch][0] = 1'b0;
            record_known[ch][1] = 1'b0;
            writer_busy_until[ch] = -1;
            staging[ch] = 32'd0;
        end
        reset_core_model();
    end

    function automatic void forget_buffer(int ch, bit buffer);
        for (int j = 0; j < 1024; j++)
            wave_known[ch][buffer][j] = 1'b0;
    endfunction

    function automatic void know_buffer(int ch, bit buffer);
        for (int j = 0; j < 1024; j++)
            wave_known[ch][buffer][j] = 1'b1;
    endfunction

    function automatic bit buffer_known(int ch, bit buffer);
        for (int j = 0; j < 1024; j++)
            if (!wave_known[ch][buffer][j])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit init_running(int ch);
        return cycle < init_until[ch];
    endfunction

    function automatic bit writer_running(int ch);
        return cycle < writer_busy_until[ch];
    endfunction

    // Sweep start: the front end copies its registers and the buffers may swap
    function automatic void begin_sweep();
        previous_t0 = sweep_t0;
        previous_live = port_live;
        for (int ch = 0; ch < CHANNELS; ch++)
            previous_playing[ch] = playing[ch];
        sweep_index++;
        sweeps_started++;
        sweep_t0 = cycle;
        sweep_live = 1'b1;
        port_live = 1'b1;
        if (sweep_index >= 0 && sweep_index < PORT_LOG)
            for (int ch = 0; ch < CHANNELS; ch++) begin
                retrace_loads[ch][sweep_index] = 0;
                first_retrace_rel[ch][sweep_index] = -1;
                last_load_rel[ch][sweep_index] = -1;
            end
        pair_base = cycle - 2;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            bit other;
            copy_nco[ch] = nco_freq[ch];
            copy_start[ch] = start_freq[ch];
            copy_chirp[ch] = chirp_rate[ch];
            copy_shift[ch] = err_shift[ch];
            other = !active[ch];
            if (complete[ch][other] && pending[ch][other] && !init_running(ch)) begin
                active[ch] = other;
                pending[ch][other] = 1'b0;
            end
            playing[ch] = complete[ch][active[ch]];
            if (playing[ch] && !buffer_known(ch, active[ch]))
                fail($sformatf("channel %0d plays a buffer whose contents the bench does not know", ch));
            for (int n = 0; n < POINTS; n++)
                play_code[ch][n] = wave[ch][active[ch]][n];
        end
    endfunction

    // End of a sweep's record: fit, solver and update as the model gives them
    function automatic void process_sweep();
        int fits_offset [CHANNELS];
        int fits_rate [CHANNELS];
        shortint deltas_offset [CHANNELS];
        shortint deltas_rate [CHANNELS];

        for (int ch = 0; ch < CHANNELS; ch++) begin
            bit [23:0] pairs [];
            shortint e [POINTS];
            int offset_value;
            int rate_value;
            bit write_half;
            pairs = new[PAIRS_NEEDED];
            for (int k = 0; k < PAIRS_NEEDED; k++)
                pairs[k] = adc_log[ch][int'((sweep_t0 - 2 + k) % LOG_DEPTH)];
            csu_front_end(pairs, copy_nco[ch], copy_start[ch], copy_chirp[ch], copy_shift[ch], e);
            csu_fit(e, offset_value, rate_value);
            fits_offset[ch] = offset_value;
            fits_rate[ch] = rate_value;
            fit_offset[ch] = offset_value;
            fit_rate[ch] = rate_value;
            fit_history_rate[ch][sweeps_processed % 64] = rate_value;
            write_half = !last_half[ch];
            for (int n = 0; n < POINTS; n++) begin
                sweep_error[ch][n] = e[n];
                record[ch][write_half][n] = e[n];
            end
            record_known[ch][write_half] = 1'b1;
            if (!record_hold[ch]) begin
                last_half[ch] = write_half;
                sequence_number[ch]++;
            end
        end

        csu_solver(fits_offset, fits_rate, laser_enable, shortint'(gain_offset), shortint'(gain_rate),
                   deltas_offset, deltas_rate);

        for (int ch = 0; ch < CHANNELS; ch++) begin
            bit target;
            delta_offset[ch] = deltas_offset[ch];
            delta_rate[ch] = deltas_rate[ch];
            measured[ch] = 1'b1;
            target = !active[ch];
            updated[ch] = 1'b0;
            if (loop_enable[ch] && complete[ch][active[ch]] && !pending[ch][target] && !init_running(ch)) begin
                shortint e [POINTS];
                bit [15:0] old_code [POINTS];
                bit [15:0] new_code [POINTS];
                for (int n = 0; n < POINTS; n++) begin
                    e[n] = sweep_error[ch][n];
                    old_code[n] = wave[ch][active[ch]][n];
                end
                csu_update(e, old_code, shortint'(loop_gain[ch]), shortint'(smooth_a1[ch]),
                           shortint'(smooth_a2[ch]), shortint'(smooth_a3[ch]), deltas_rate[ch],
                           deltas_offset[ch], new_code);
                for (int n = 0; n < POINTS; n++)
                    wave[ch][target][n] = new_code[n];
                know_buffer(ch, target);
                complete[ch][target] = 1'b1;
                pending[ch][target] = 1'b1;
                updated[ch] = 1'b1;
                update_seen[ch] = 1'b1;
                writer_busy_until[ch] = sweep_t0 + SWEEP_CYCLES + MAX_UPDATE;
            end
        end
        if (verbose)
            for (int ch = 0; ch < CHANNELS; ch++)
                $display("sweep %0d channel %0d: fit_offset %0d fit_rate %0d delta_offset %0d delta_rate %0d update %0b code[0] %0d code[1024] %0d code[2047] %0d",
                         sweep_index, ch, fit_offset[ch], fit_rate[ch], delta_offset[ch], delta_rate[ch], updated[ch],
                         wave[ch][!active[ch]][0], wave[ch][!active[ch]][1024], wave[ch][!active[ch]][2047]);
        sweeps_processed++;
        -> sweep_processed_event;
    endfunction

    // A core reset cuts the sweep and any buffer or record write in progress
    function automatic void cut_by_core_reset();
        for (int ch = 0; ch < CHANNELS; ch++) begin
            if (sweep_live && cycle < sweep_t0 + MODEL_DELAY) begin
                record_known[ch][!last_half[ch]] = 1'b0;
                if (cycle >= sweep_t0 + SWEEP_CYCLES - 200)
                    forget_buffer(ch, !active[ch]);
            end
            if (writer_running(ch) || init_running(ch)) begin
                forget_buffer(ch, !active[ch]);
                writer_busy_until[ch] = -1;
            end
        end
        sweep_live = 1'b0;
        port_live = 1'b0;
        previous_live = 1'b0;
    endfunction

    // Core clock: monitors, model events and the ADC
    always @(posedge clk) begin
        logic sync_now;
        logic active_now;
        longint lag;
        longint rel;

        cycle++;
        sync_now = sweep_sync;
        active_now = sweep_active;

        // Core reset window
        lag = cycle - core_fall_cycle;
        if (power_up_reset)
            lenient = lag < CORE_RESET_LAG + RESET_SLACK;
        else
            lenient = rst_n !== 1'b1 && lag >= CORE_RESET_LAG - 1 && lag < CORE_RESET_LAG + RESET_SLACK;
        if (rst_n !== 1'b1 && lag == CORE_RESET_LAG - 1)
            cut_by_core_reset();
        if (rst_n !== 1'b1 && lag == CORE_RESET_LAG + RESET_SLACK) begin
            cut_by_core_reset();
            reset_core_model();
            power_up_reset = 1'b0;
        end

        // Sweep outputs
        rel = cycle - sweep_t0;
        if (!lenient) begin
            if (sync_now === 1'b1 && sync_before !== 1'b1) begin
                if (expect_first) begin
                    check_that(K_SWEEP, $sformatf("first sweep_sync at cycle %0d, before its enable write at %0d",
                               cycle, first_request_cycle), cycle > first_request_cycle + 2);
                    expect_first = 1'b0;
                    begin_sweep();
                end else if (sweep_live && sweep_enable && rel == SWEEP_PERIOD) begin
                    count(K_SWEEP);
                    begin_sweep();
                end else begin
                    fail($sformatf("unexpected sweep_sync (%0d cycles after the last one)", rel));
                    begin_sweep();
                end
            end else begin
                count(sweep_live ? K_SWEEP : K_SWEEP_IDLE);
                if (sync_now !== 1'b0)
                    fail($sformatf("sweep_sync is %b, %0d cycles into the sweep", sync_now, rel));
                if (sweep_live && sweep_enable && rel == SWEEP_PERIOD)
                    fail($sformatf("no sweep_sync %0d cycles after the last one", SWEEP_PERIOD));
            end
            rel = cycle - sweep_t0;
            count(sweep_live ? K_SWEEP : K_SWEEP_IDLE);
            if (active_now !== (sweep_live && rel >= 0 && rel < SWEEP_CYCLES))
                fail($sformatf("sweep_active is %b, %0d cycles into the sweep", active_now, rel));
            if (sweep_live && rel > SWEEP_PERIOD + 4 && !sweep_enable)
                sweep_live = 1'b0;
        end
        sync_before = sync_now;

        // DAC ports
        // While a CONTROL write is on its way the park bit may be either value.
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic load_now;
            logic [15:0] code_now;
            bit own;
            bit live;
            bit frame_playing;
            longint frame_rel;
            longint next_start;
            int index;
            bit expect_load;
            bit load_either;
            bit park_slot;
            int n;
            load_now = dac_load[ch];
            code_now = dac_code[ch];
            own = cycle - sweep_t0 >= 2;
            live = own ? port_live : previous_live;
            frame_rel = cycle - (own ? sweep_t0 : previous_t0);
            frame_playing = own ? playing[ch] : previous_playing[ch];
            next_start = own ? -1 : sweep_t0 - previous_t0;
            index = own ? sweep_index : sweep_index - 1;
            expect_load = 1'b0;
            load_either = 1'b0;
            park_slot = 1'b0;
            n = 0;
            if (live && frame_rel >= 4 && (frame_rel - 4) % 8 == 0) begin
                n = int'((frame_rel - 4) / 8);
                expect_load = player_load(n, frame_playing, retrace_park[ch], next_start);
                load_either = expect_load != player_load(n, frame_playing, park_before[ch], next_start);
                park_slot = frame_playing && n >= POINTS && n <= LAST_SLOT;
            end
            if (!lenient) begin
                if (park_slot)
                    count(K_PARK);
                else
                    count(expect_load ? K_DAC_LOAD : K_DAC_QUIET);
                if (load_now !== expect_load && !load_either)
                    fail($sformatf("dac%0d_load: expected %b, got %b, %0d cycles into sweep %0d",
                         ch, expect_load, load_now, frame_rel, index));
                if (load_now === 1'b1 && live && index >= 0 && index < PORT_LOG) begin
                    last_load_rel[ch][index] = frame_rel;
                    if (frame_rel == 8 * (POINTS - 1) + 4) begin
                        last_sweep_code[ch][index] = code_now;
                        last_sweep_expected[ch][index] = play_code[ch][POINTS - 1];
                    end
                    if (frame_rel >= SWEEP_CYCLES) begin
                        retrace_loads[ch][index]++;
                        if (first_retrace_rel[ch][index] < 0) begin
                            first_retrace_rel[ch][index] = frame_rel;
                            first_park_code[ch][index] = code_now;
                        end
                    end
                end
                if ((expect_load || load_either) && load_now === 1'b1) begin
                    bit [15:0] expected_code;
                    count(K_DAC_CODE);
                    expected_code = player_code(n, play_code[ch], idle_code[ch]);
                    if (n >= POINTS && code_now === idle_before[ch])
                        expected_code = idle_before[ch];
                    if (code_now !== expected_code)
                        fail($sformatf("dac%0d_code for slot %0d of sweep %0d: expected 0x%04h, got 0x%04h",
                             ch, n, index, expected_code, code_now));
                    port_code[ch] = expected_code;
                end else if (!complete[ch][active[ch]]) begin
                    count(K_DAC_IDLE);
                    if (code_now !== idle_code[ch] && code_now !== idle_before[ch])
                        fail($sformatf("dac%0d_code 0x%04h while idle, IDLE_CODE 0x%04h", ch, code_now, idle_code[ch]));
                    port_code[ch] = idle_code[ch];
                end else begin
                    count(K_DAC_HOLD);
                    if (code_now !== port_code[ch])
                        fail($sformatf("dac%0d_code between loads: expected 0x%04h, got 0x%04h",
                             ch, port_code[ch], code_now));
                end
            end
        end

        // Model of the sweep's record, fit and update
        if (sweep_live && cycle == sweep_t0 + MODEL_DELAY)
            process_sweep();

        // ADC pairs from the plant; the next sweep's pair 0 comes two cycles before its sweep_sync
        if (sweep_live && sweep_enable && cycle == sweep_t0 + SWEEP_PERIOD - 2) begin
            pair_base = cycle;
            if (plant_restart)
                for (int ch = 0; ch < CHANNELS; ch++)
                    plant[ch].phase = 32'd0;
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            int slot;
            bit [23:0] pair;
            slot = -1;
            if (pair_base >= 0 && cycle >= pair_base)
                slot = (cycle - pair_base > 40000) ? 5000 : int'((cycle - pair_base) / 8);
            pair = plant[ch].next_pair(port_code[ch], slot);
            adc_data[ch] <= pair;
            adc_log[ch][int'(cycle % LOG_DEPTH)] = pair;
        end
    end

    // Register port monitors
    bit read_in_flight = 1'b0;

    bit port_reset_before = 1'b0;

    always @(posedge reg_clk) begin
        if (rst_n === 1'b1 && port_edges_after_rise < 1000)
            port_edges_after_rise++;
        if (reg_rst_n === 1'b0 && port_reset_before)
            check(K_PORT_RESET, "reg_ack after a reg_clk edge in reg_rst_n", 1'b0, reg_ack);
        port_reset_before = reg_rst_n === 1'b0;
    end

    always @(posedge rst_n)
        port_edges_after_rise = 0;

    // reg_ack changes only at reg_clk edges, in a port reset too
    always @(reg_ack) begin
        if ($realtime > 0.0) begin
            count(K_ACK_EDGE);
            if (!at_reg_edge())
                fail($sformatf("reg_ack changed to %b off a reg_clk edge", reg_ack));
        end
    end

    always @(posedge reg_ack) begin
        ack_rise_cycle = cycle;
        ack_rise_ps = now_ps();
        if ($realtime > 0.0) begin
            check_that(K_ACK_RESET, "reg_ack rose while reg_rst_n is low", reg_rst_n === 1'b1);
            if (rst_n !== 1'b1)
                check_that(K_ACK_RESET, $sformatf("reg_ack rose %0d ps after rst_n fell, while the core is in reset",
                           now_ps() - core_fall_ps), now_ps() - core_fall_ps < PORT_BLOCK_PS);
            else
                check_that(K_ACK_RESET, $sformatf("reg_ack rose %0d reg_clk edges after rst_n rose",
                           port_edges_after_rise), port_edges_after_rise > 2);
        end
    end

    // reg_rdata holds its value outside a read
    always @(reg_rdata) begin
        if ($realtime > 0.0 && reg_rst_n === 1'b1 && !read_in_flight)
            fail($sformatf("reg_rdata changed to 0x%08h outside a read", reg_rdata));
    end

    // Register master
    // With master_fast set, the master lowers reg_req in the cycle in which reg_ack
    // rises and raises the next request in the cycle in which reg_ack falls, as a
    // combinational master within the port's input and output delays would.
    bit master_holds = 1'b0;
    bit master_fast = 1'b0;
    longint request_ps = -1;
    longint fast_ack_ps = -1;

    task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                          output logic [31:0] value, output bit aborted);
        int waited;
        aborted = 1'b0;
        value = 32'hxxxx_xxxx;
        if (master_fast) begin
            while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0)
                @(reg_ack or reg_rst_n);
        end else begin
            if (!at_reg_edge() || reg_clk !== 1'b1)
                @(posedge reg_clk);
            while (reg_rst_n !== 1'b1)
                @(posedge reg_clk);
        end
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        reg_req <= 1'b1;
        read_in_flight = !write;
        request_ps = now_ps();

        waited = 0;
        forever begin
            if (master_fast)
                @(posedge reg_clk or negedge reg_rst_n or posedge reg_ack);
            else
                @(posedge reg_clk or negedge reg_rst_n);
            if (reg_rst_n !== 1'b1 && !master_holds) begin
                reg_req = 1'b0;
                read_in_flight = 1'b0;
                aborted = 1'b1;
                return;
            end
            if (at_reg_edge() && reg_ack === 1'b1)
                break;
            if (at_reg_edge())
                waited++;
            if (waited > ACK_TIMEOUT) begin
                fail($sformatf("no reg_ack for %s 0x%04h within %0d reg_clk cycles",
                     write ? "write" : "read", address, ACK_TIMEOUT));
                return;
            end
        end
        value = reg_rdata;
        if (!master_fast)
            read_in_flight = 1'b0;
        reg_req <= 1'b0;

        // The completion of the last transfer must be seen low before the next one
        // starts, and each way it passes two reg_clk flops, so acknowledges are at
        // least six reg_clk cycles apart.
        if (master_fast) begin
            if (fast_ack_ps >= 0)
                check_that(K_BACK_TO_BACK, $sformatf("reg_ack %0d ps after the last one, at least %0d", now_ps() - fast_ack_ps,
                           6 * REG_PERIOD_PS), now_ps() - fast_ack_ps >= 6 * REG_PERIOD_PS);
            fast_ack_ps = now_ps();
        end
        if (verbose)
            $display("access %s 0x%04h: acknowledged %0d ps after the request", write ? "write" : "read", address,
                     now_ps() - request_ps);

        waited = 0;
        forever begin
            if (master_fast)
                @(posedge reg_clk or negedge reg_rst_n or negedge reg_ack);
            else
                @(posedge reg_clk or negedge reg_rst_n);
            if (reg_rst_n !== 1'b1 && !master_holds)
                break;
            if (at_reg_edge() && reg_ack === 1'b0)
                break;
            if (at_reg_edge() && !write)
                check(K_PORT_READ, "reg_rdata while reg_ack is high", value, reg_rdata);
            if (at_reg_edge())
                waited++;
            if (waited > ACK_TIMEOUT) begin
                fail($sformatf("reg_ack stays high after reg_req fell, address 0x%04h", address));
                break;
            end
        end
        read_in_flight = 1'b0;
    endtask

    // Model effects of a register write, taken when it is acknowledged
    function automatic void model_write(bit [15:0] address, bit [31:0] data);
        int ch;
        bit [12:0] offset;
        if (address[15:13] == 3'd0) begin
            case (address)
                TOP_SWEEP_CONTROL: sweep_enable = data[0];
                TOP_LASER_ENABLE:  laser_enable = data[5:0];
                TOP_GAIN_OFFSET:   gain_offset = data[15:0];
                TOP_GAIN_RATE:     gain_rate = data[15:0];
                default: ;
            endcase
            return;
        end
        if (address[15:13] == 3'd7)
            return;
        ch = int'(address[15:13]) - 1;
        offset = address[12:0];
        case (offset)
            CH_CONTROL: begin
                loop_enable[ch] = data[0];
                record_hold[ch] = data[1];
                retrace_park[ch] = data[2];
                park_before[ch] = data[2];
            end
            CH_COMMAND: begin
                if (data[0] && !init_running(ch)) begin
                    bit [15:0] codes [POINTS];
                    bit target;
                    target = !active[ch];
                    csu_ramp(ramp_start[ch], shortint'(ramp_step[ch]), codes);
                    for (int n = 0; n < POINTS; n++)
                        wave[ch][target][n] = codes[n];
                    know_buffer(ch, target);
                    complete[ch][target] = 1'b1;
                    pending[ch][target] = 1'b1;
                    init_until[ch] = cycle + INIT_CYCLES;
                    writer_busy_until[ch] = cycle + INIT_CYCLES;
                end
                if (data[1]) begin
                    if (data[0] || init_running(ch) || writer_running(ch))
                        commit_refused[ch] = 1'b1;
                    else begin
                        complete[ch][!active[ch]] = 1'b1;
                        pending[ch][!active[ch]] = 1'b1;
                    end
                end
                if (data[2]) begin
                    commit_refused[ch] = 1'b0;
                    wave_refused[ch] = 1'b0;
                end
            end
            CH_NCO_FREQ:   nco_freq[ch] = data;
            CH_START_FREQ: start_freq[ch] = data;
            CH_CHIRP_RATE: chirp_rate[ch] = data;
            CH_ERR_SHIFT:  err_shift[ch] = data[3:0];
            CH_LOOP_GAIN:  loop_gain[ch] = data[15:0];
            CH_SMOOTH_A1:  smooth_a1[ch] = data[15:0];
            CH_SMOOTH_A2:  smooth_a2[ch] = data[15:0];
            CH_SMOOTH_A3:  smooth_a3[ch] = data[15:0];
            CH_RAMP_START: ramp_start[ch] = data[15:0];
            CH_RAMP_STEP:  ramp_step[ch] = data[15:0];
            CH_IDLE_CODE: begin
                idle_code[ch] = data[15:0];
                idle_before[ch] = data[15:0];
            end
            default: begin
                if (offset >= CH_WAVE_A && offset < CH_WAVE_B + 13'h400) begin
                    bit buffer;
                    int j;
                    buffer = offset >= CH_WAVE_B;
                    j = int'(offset[9:0]);
                    if (j % 2 == 0)
                        staging[ch] = data;
                    else if (buffer == active[ch] || init_running(ch) || writer_running(ch))
                        wave_refused[ch] = 1'b1;
                    else begin
                        wave[ch][buffer][2 * j - 2] = staging[ch][15:0];
                        wave[ch][buffer][2 * j - 1] = staging[ch][31:16];
                        wave[ch][buffer][2 * j] = data[15:0];
                        wave[ch][buffer][2 * j + 1] = data[31:16];
                        wave_known[ch][buffer][j - 1] = 1'b1;
                        wave_known[ch][buffer][j] = 1'b1;
                        complete[ch][buffer] = 1'b0;
                        pending[ch][buffer] = 1'b0;
                    end
                end
            end
        endcase
    endfunction

    function automatic bit [31:0] channel_status(int ch);
        bit [31:0] value;
        value = 32'd0;
        value[0] = active[ch];
        value[1] = complete[ch][0];
        value[2] = pending[ch][0];
        value[3] = complete[ch][1];
        value[4] = pending[ch][1];
        value[5] = 1'b0;
        value[6] = init_running(ch);
        value[7] = last_half[ch];
        value[8] = commit_refused[ch];
        value[9] = wave_refused[ch];
        value[31:16] = sequence_number[ch];
        return value;
    endfunction

    // Expected value of a register read; known is 0 where the model cannot tell
    function automatic void model_read(bit [15:0] address, output bit [31:0] value, output bit known);
        int ch;
        bit [12:0] offset;
        value = 32'd0;
        known = 1'b1;
        if (address[15:13] == 3'd0) begin
            case (address)
                TOP_ID:            value = ID_VALUE;
                TOP_SWEEP_CONTROL: value = {31'd0, sweep_enable};
                TOP_LASER_ENABLE:  value = {26'd0, laser_enable};
                TOP_GAIN_OFFSET:   value = {16'd0, gain_offset};
                TOP_GAIN_RATE:     value = {16'd0, gain_rate};
                TOP_SWEEP_STATUS:  known = 1'b0;
                default:           value = 32'd0;
            endcase
            return;
        end
        if (address[15:13] == 3'd7)
            return;
        ch = int'(address[15:13]) - 1;
        offset = address[12:0];
        case (offset)
            CH_CONTROL:       value = control_read({29'd0, retrace_park[ch], record_hold[ch], loop_enable[ch]});
            CH_COMMAND:       value = 32'd0;
            CH_STATUS:        value = channel_status(ch);
            CH_NCO_FREQ:      value = nco_freq[ch];
            CH_START_FREQ:    value = start_freq[ch];
            CH_CHIRP_RATE:    value = chirp_rate[ch];
            CH_ERR_SHIFT:     value = {28'd0, err_shift[ch]};
            CH_LOOP_GAIN:     value = {16'd0, loop_gain[ch]};
            CH_SMOOTH_A1:     value = {16'd0, smooth_a1[ch]};
            CH_SMOOTH_A2:     value = {16'd0, smooth_a2[ch]};
            CH_SMOOTH_A3:     value = {16'd0, smooth_a3[ch]};
            CH_RAMP_START:    value = {16'd0, ramp_start[ch]};
            CH_RAMP_STEP:     value = {16'd0, ramp_step[ch]};
            CH_IDLE_CODE:     value = {16'd0, idle_code[ch]};
            CH_FIT_OFFSET:    value = 32'(fit_offset[ch]);
            CH_FIT_RATE:      value = 32'(fit_rate[ch]);
            CH_DELTA_OFFSET:  value = 32'(int'(delta_offset[ch]));
            CH_DELTA_RATE:    value = 32'(int'(delta_rate[ch]));
            CH_UPDATE_CYCLES: known = !update_seen[ch];
            CH_DELTA_LATENCY: known = !measured[ch];
            default: begin
                if (offset >= CH_RECORD && offset < CH_RECORD + 13'h400) begin
                    int i;
                    i = int'(offset[9:0]);
                    known = record_known[ch][last_half[ch]];
                    value = {record[ch][last_half[ch]][2 * i + 1], record[ch][last_half[ch]][2 * i]};
                end else if (offset >= CH_WAVE_A && offset < CH_WAVE_B + 13'h400) begin
                    bit buffer;
                    int j;
                    buffer = offset >= CH_WAVE_B;
                    j = int'(offset[9:0]);
                    known = wave_known[ch][buffer][j];
                    value = {wave[ch][buffer][2 * j + 1], wave[ch][buffer][2 * j]};
                end else
                    value = 32'd0;
            end
        endcase
    endfunction

    // Register accesses with the model
    task automatic serve_write(bit [15:0] address, bit [31:0] data);
        logic [31:0] unused;
        bit aborted;
        if (address == TOP_SWEEP_CONTROL && data[0] && !sweep_enable && !sweep_live) begin
            expect_first = 1'b1;
            first_request_cycle = cycle;
            pair_base = -1;
        end
        if (address[15:13] inside {[3'd1:3'd6]} && address[12:0] == CH_IDLE_CODE)
            idle_code[int'(address[15:13]) - 1] = data[15:0];
        if (address[15:13] inside {[3'd1:3'd6]} && address[12:0] == CH_CONTROL)
            retrace_park[int'(address[15:13]) - 1] = data[2];
        access(1'b1, address, data, unused, aborted);
        if (aborted)
            fail($sformatf("write 0x%04h aborted outside a port reset", address));
        model_write(address, data);
        if (address == TOP_SWEEP_CONTROL && data[0] && expect_first)
            fail("SWEEP_CONTROL.enable acknowledged with no sweep_sync before it");
        if (address == TOP_SWEEP_CONTROL && data[0] && sweep_t0 >= 0)
            check_that(K_SWEEP, $sformatf("first sweep_sync at cycle %0d after the acknowledge at %0d",
                       sweep_t0, ack_rise_cycle), sweep_t0 - 1 <= ack_rise_cycle);
    endtask

    task automatic serve_read(bit [15:0] address, output logic [31:0] value);
        bit aborted;
        access(1'b0, address, 32'd0, value, aborted);
        if (aborted)
            fail($sformatf("read 0x%04h aborted outside a port reset", address));
    endtask

    task automatic serve_check(kind_t kind, bit [15:0] address);
        logic [31:0] value;
        bit [31:0] expected;
        bit known;
        serve_read(address, value);
        model_read(address, expected, known);
        if (!known && address[15:13] inside {[3'd1:3'd6]} && address[12:0] == CH_UPDATE_CYCLES)
            check_that(kind, $sformatf("UPDATE_CYCLES 0x%08h at 0x%04h", value, address),
                       value[31:16] == 16'd0 && value > 0 && value <= MAX_UPDATE);
        else if (!known && address[15:13] inside {[3'd1:3'd6]} && address[12:0] == CH_DELTA_LATENCY)
            check_that(kind, $sformatf("DELTA_LATENCY 0x%08h at 0x%04h", value, address),
                       value[31:8] == 24'd0 && value > 0 && value <= MAX_LATENCY);
        else if (!known)
            fail($sformatf("the model has no value for 0x%04h", address));
        else
            check(kind, $sformatf("read 0x%04h", address), expected, value);
    endtask


    // One process makes every modelled access, so that its code stands once in the compiled bench
    typedef enum int {
        OP_WRITE,
        OP_READ,
        OP_CHECK
    } operation_t;

    operation_t server_op = OP_READ;
    kind_t      server_kind = K_TOP_REG;
    bit [15:0]  server_address = 16'h0000;
    bit [31:0]  server_data = 32'h0000_0000;
    logic [31:0] server_value;
    int         server_requests = 0;
    int         server_done = 0;
    event       server_request_event;
    event       server_done_event;

    task automatic server_call(operation_t op, kind_t kind, bit [15:0] address, bit [31:0] data,
                               output logic [31:0] value);
        int ticket;
        server_op = op;
        server_kind = kind;
        server_address = address;
        server_data = data;
        server_requests++;
        ticket = server_requests;
        -> server_request_event;
        while (server_done != ticket)
            @(server_done_event);
        value = server_value;
    endtask

    initial begin : register_server
        forever begin
            while (server_requests == server_done)
                @(server_request_event);
            case (server_op)
                OP_WRITE: serve_write(server_address, server_data);
                OP_READ:  serve_read(server_address, server_value);
                default:  serve_check(server_kind, server_address);
            endcase
            server_done++;
            -> server_done_event;
        end
    end

    task automatic write_register(bit [15:0] address, bit [31:0] data);
        logic [31:0] unused;
        server_call(OP_WRITE, K_TOP_REG, address, data, unused);
    endtask

    task automatic reg_read(bit [15:0] address, output logic [31:0] value);
        server_call(OP_READ, K_TOP_REG, address, 32'd0, value);
    endtask

    task automatic reg_check(kind_t kind, bit [15:0] address);
        logic [31:0] unused;
        server_call(OP_CHECK, kind, address, 32'd0, unused);
    endtask

    task automatic channel_write(int ch, bit [12:0] offset, bit [31:0] data);
        write_register(channel_address(ch, offset), data);
    endtask

    task automatic channel_check(kind_t kind, int ch, bit [12:0] offset);
        reg_check(kind, channel_address(ch, offset));
    endtask

    task automatic wait_cycle(longint target);
        if (cycle < target - 2)
            #(clk_period * real'(target - cycle - 2));
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    // Resets, asserted and released off both clocks' edges
    task automatic core_reset_pulse(int length);
        @(posedge clk);
        #(clk_period * 0.3);
        if (near_reg_edge())
            #0.05;
        rst_n = 1'b0;
        core_fall_cycle = cycle;
        core_fall_ps = now_ps();
        repeat (length) @(posedge clk);
        #(clk_period * 0.3);
        if (near_reg_edge())
            #0.05;
        rst_n = 1'b1;
    endtask

    task automatic port_reset_pulse(int length);
        @(posedge reg_clk);
        #3.3;
        reg_rst_n = 1'b0;
        repeat (length) @(posedge reg_clk);
        #3.3;
        reg_rst_n = 1'b1;
    endtask

    task automatic power_up(int core_length, int port_length);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        core_fall_cycle = 0;
        core_fall_ps = 0;
        power_up_reset = 1'b1;
        fork
            begin
                repeat (port_length) @(posedge reg_clk);
                #3.3;
                reg_rst_n = 1'b1;
            end
            begin
                repeat (core_length) @(posedge clk);
                #(clk_period * 0.3);
                if (near_reg_edge())
                    #0.05;
                rst_n = 1'b1;
            end
        join
        wait_cycles(4);
    endtask

    // Channel set-up for closed-loop sweeps
    // With smooth_sign at -1 the smoothing coefficients and the loop gain are both
    // negated, which leaves the loop's sign as it was.
    int smooth_sign = 1;

    task automatic set_up_channel(int ch, int start_code, int step, int centre, real gain, bit loop_on);
        channel_write(ch, CH_NCO_FREQ, plant[ch].nco_for_code(centre));
        channel_write(ch, CH_START_FREQ, plant[ch].start_for_ramp(start_code, centre));
        channel_write(ch, CH_CHIRP_RATE, plant[ch].rate_for_ramp(step));
        channel_write(ch, CH_ERR_SHIFT, 32'd4);
        channel_write(ch, CH_LOOP_GAIN, 32'(smooth_sign * int'(plant[ch].loop_gain_for(gain, 4))) & 32'hFFFF);
        channel_write(ch, CH_SMOOTH_A1, 32'(smooth_sign * 146) & 32'hFFFF);
        channel_write(ch, CH_SMOOTH_A2, 32'(smooth_sign * 293) & 32'hFFFF);
        channel_write(ch, CH_SMOOTH_A3, 32'(smooth_sign * 439) & 32'hFFFF);
        channel_write(ch, CH_RAMP_START, 32'(start_code));
        channel_write(ch, CH_RAMP_STEP, 32'(step) & 32'hFFFF);
        channel_write(ch, CH_IDLE_CODE, 32'(centre));
        channel_write(ch, CH_CONTROL, {31'd0, loop_on});
    endtask

    // Init of every channel; the flags are read once the slowest ramp must be written
    task automatic init_channels();
        longint last;
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_COMMAND, COMMAND_INIT);
        last = init_until[CHANNELS - 1];
        wait_cycle(last);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_STATUS, ch, CH_STATUS);
    endtask

    task automatic start_sweeps();
        write_register(TOP_SWEEP_CONTROL, 32'd1);
    endtask

    task automatic stop_sweeps();
        write_register(TOP_SWEEP_CONTROL, 32'd0);
    endtask

    task automatic wait_processed(int count_target);
        while (sweeps_processed < count_target)
            @(sweep_processed_event);
    endtask

    // Sweep status, read where no field is about to change
    task automatic sweep_status_check(bit running, bit retrace);
        logic [31:0] value;
        reg_read(TOP_SWEEP_STATUS, value);
        check(K_TOP_REG, "SWEEP_STATUS", {sweeps_started, 14'd0, retrace, running}, value);
    endtask

    // Fits, deltas and the channels' own measurements of the last sweep
    task automatic read_back_sweep();
        for (int ch = 0; ch < CHANNELS; ch++) begin
            logic [31:0] value;
            channel_check(K_FIT, ch, CH_FIT_OFFSET);
            channel_check(K_FIT, ch, CH_FIT_RATE);
            channel_check(K_DELTA, ch, CH_DELTA_OFFSET);
            channel_check(K_DELTA, ch, CH_DELTA_RATE);
            reg_read(channel_address(ch, CH_DELTA_LATENCY), value);
            check_that(K_LATENCY, $sformatf("DELTA_LATENCY of channel %0d is %0d, limit %0d", ch, value, MAX_LATENCY),
                       value !== 32'hxxxx_xxxx && value[31:8] == 24'd0 && value > 0 && value <= MAX_LATENCY);
            if (int'(value) > worst_latency)
                worst_latency = int'(value);
            if (update_seen[ch]) begin
                reg_read(channel_address(ch, CH_UPDATE_CYCLES), value);
                check_that(K_UPDATE_CYCLES, $sformatf("UPDATE_CYCLES of channel %0d is %0d, limit %0d", ch, value,
                           MAX_UPDATE), value[31:16] == 16'd0 && value > 0 && value <= MAX_UPDATE);
                if (int'(value) > worst_update)
                    worst_update = int'(value);
            end
            channel_check(K_STATUS, ch, CH_STATUS);
            if (sweep_live && cycle - sweep_t0 < 12000) begin
                channel_check(K_WAVE, ch, (active[ch] ? CH_WAVE_B : CH_WAVE_A) + 13'((cycle * 7) % 1024));
                channel_check(K_WAVE, ch, (active[ch] ? CH_WAVE_B : CH_WAVE_A) + 13'((cycle * 13 + 511) % 1024));
            end
        end
    endtask

    // Set-up of all six lasers in closed loop
    task automatic closed_loop_start(real gain, int solver_offset, int solver_rate);
        for (int ch = 0; ch < CHANNELS; ch++)
            set_up_channel(ch, 21000 + 150 * ch, 1300, 20000 + 100 * ch, gain, 1'b1);
        write_register(TOP_LASER_ENABLE, 32'h3F);
        write_register(TOP_GAIN_OFFSET, 32'(solver_offset) & 32'hFFFF);
        write_register(TOP_GAIN_RATE, 32'(solver_rate) & 32'hFFFF);
        init_channels();
        start_sweeps();
    endtask

    // Sweeps back to back, each read back in the sweep that follows it
    task automatic run_sweeps(int sweeps, bit stop_at_end);
        int first;
        first = sweeps_processed;
        for (int s = 0; s < sweeps; s++) begin
            longint t0;
            wait_processed(first + s + 1);
            t0 = sweep_t0;
            wait_cycle(t0 + SWEEP_CYCLES + 40);
            channel_check(K_WAVE, s % CHANNELS, (active[s % CHANNELS] ? CH_WAVE_B : CH_WAVE_A) + 13'(s * 97 % 1024));
            if (s == sweeps - 1 && stop_at_end) begin
                wait_cycle(t0 + SWEEP_PERIOD + 64);
                read_back_sweep();
            end else begin
                wait_cycle(t0 + SWEEP_PERIOD + 64);
                read_back_sweep();
                sweep_status_check(1'b1, 1'b0);
                if (s == sweeps - 2 && stop_at_end)
                    stop_sweeps();
            end
        end
    endtask

    // Waveform words of the inactive buffers against the model
    task automatic wave_spot_check(kind_t kind, int words);
        for (int ch = 0; ch < CHANNELS; ch++) begin
            for (int w = 0; w < words; w++) begin
                int j;
                j = (w * 337 + ch * 41) % 1024;
                channel_check(kind, ch, CH_WAVE_A + 13'(j));
                channel_check(kind, ch, CH_WAVE_B + 13'(j));
            end
        end
    endtask


    function automatic int magnitude(int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic bit near_clk_edge();
        longint clk_ps;
        longint offset;
        clk_ps = longint'(clk_period * 1000.0);
        offset = (now_ps() - (clk_ps - clk_ps / 2)) % clk_ps;
        return offset < 20 || offset > clk_ps - 20;
    endfunction

    task automatic wait_until_ps(longint target);
        if (target > now_ps())
            #((target - now_ps()) / 1000.0);
    endtask

    // Resets placed at a given time, moved off both clocks' rising edges
    task automatic core_reset_now(int length);
        while (near_clk_edge() || near_reg_edge())
            #0.03;
        rst_n = 1'b0;
        core_fall_cycle = cycle;
        core_fall_ps = now_ps();
        #(clk_period * length);
        while (near_clk_edge() || near_reg_edge())
            #0.03;
        rst_n = 1'b1;
    endtask

    task automatic port_reset_now(int length);
        while (near_reg_edge())
            #0.03;
        reg_rst_n = 1'b0;
        #(REG_PERIOD_PS * length / 1000.0);
        while (near_reg_edge())
            #0.03;
        reg_rst_n = 1'b1;
    endtask

    task automatic wait_core_ready();
        wait (rst_n === 1'b1);
        wait_cycles(8);
    endtask

    // A safe place in a sweep for reads of flags that change at its start and in its retrace
    task automatic wait_mid_sweep();
        while (!(sweep_live && cycle - sweep_t0 >= 64 && cycle - sweep_t0 < 15000)) begin
            if (sweep_live && cycle - sweep_t0 >= 15000)
                wait_cycle(sweep_t0 + SWEEP_PERIOD + 64);
            else if (sweep_live && cycle - sweep_t0 < 64)
                wait_cycle(sweep_t0 + 64);
            else
                @(posedge clk);
        end
    endtask

    // One access with a reset placed relative to its request, which is raised a little later
    task automatic access_with_reset(input bit write, input bit [15:0] address, input bit [31:0] data,
                                     input longint offset_ps, input bit core, input bit port, input bit holds,
                                     output logic [31:0] value, output bit aborted);
        longint request_at;
        bit aborted_here;
        logic [31:0] value_here;
        @(posedge reg_clk);
        request_at = now_ps() + 12 * REG_PERIOD_PS;
        aborted_here = 1'b0;
        value_here = 32'hxxxx_xxxx;
        fork
            begin
                wait_until_ps(request_at - 1);
                master_holds = holds;
                access(write, address, data, value_here, aborted_here);
                master_holds = 1'b0;
            end
            begin
                wait_until_ps(request_at + offset_ps);
                fork
                    if (core)
                        core_reset_now(MIN_CORE_RESET);
                    if (port)
                        port_reset_now(MIN_PORT_RESET);
                join
            end
        join
        value = value_here;
        aborted = aborted_here;
    endtask

    // The outcome of a read or write that rst_n met: done before the port's block, or again after the reset
    function automatic bit done_before_reset();
        return ack_rise_ps < core_fall_ps + PORT_BLOCK_PS;
    endfunction

    task automatic calibrate(bit [15:0] address, output longint acknowledge_ps);
        logic [31:0] value;
        reg_read(address, value);
        acknowledge_ps = ack_rise_ps - request_ps;
        if (verbose)
            $display("read 0x%04h acknowledged %0d ps after its request", address, acknowledge_ps);
    endtask

    function automatic bit [31:0] trial_pattern(int trial, bit top);
        bit [31:0] value;
        value = 32'h5A3C_96E1 ^ (32'(trial) * 32'h0101_0107);
        if (value == 32'd0)
            value = 32'h1;
        return top ? {16'd0, value[15:0] | 16'h0001} : value;
    endfunction

    function automatic bit [15:0] trial_address(int trial);
        if (trial % 2 == 1)
            return TOP_GAIN_RATE;
        return channel_address(trial / 2 % CHANNELS, CH_NCO_FREQ);
    endfunction

    // rst_n at each clk cycle around a read's completion
    task automatic core_reset_read_trials(int first, int last);
        longint acknowledge_ps;
        calibrate(channel_address(0, CH_NCO_FREQ), acknowledge_ps);
        for (int step = first; step <= last; step++) begin
            bit [15:0] address;
            bit [31:0] pattern;
            logic [31:0] value;
            bit aborted;
            longint offset;
            address = trial_address(step - first);
            pattern = trial_pattern(step, address == TOP_GAIN_RATE);
            write_register(address, pattern);
            offset = acknowledge_ps + longint'(real'(step) * clk_period * 1000.0);
            access_with_reset(1'b0, address, 32'd0, offset, 1'b1, 1'b0, 1'b0, value, aborted);
            check_that(K_TORN, $sformatf("read of 0x%04h with rst_n %0d ps from its request: got 0x%08h, held 0x%08h before and 0 after the reset",
                       address, offset, value, pattern),
                       !aborted && value === (done_before_reset() ? pattern : 32'd0));
            count(done_before_reset() ? K_ACK_RESET : K_RETRY);
            if (verbose)
                $display("trial %0d: acknowledge %0d ps after rst_n fell, read 0x%08h", step, ack_rise_ps - core_fall_ps, value);
            wait_core_ready();
            reg_check(K_RESET_STATE, address);
        end
    endtask

    // rst_n at each clk cycle of a write, which is either cleared by the reset or done again after it
    task automatic core_reset_write_trials(int first, int last);
        for (int step = first; step <= last; step++) begin
            bit [15:0] address;
            bit [31:0] pattern;
            logic [31:0] value;
            bit aborted;
            longint offset;
            address = trial_address(step - first);
            pattern = trial_pattern(step, address == TOP_GAIN_RATE);
            offset = longint'(real'(step) * clk_period * 1000.0);
            access_with_reset(1'b1, address, pattern, offset, 1'b1, 1'b0, 1'b0, value, aborted);
            check_that(K_RETRY, $sformatf("write of 0x%04h with rst_n %0d ps from its request aborted", address, offset),
                       !aborted);
            wait_core_ready();
            if (!done_before_reset())
                model_write(address, pattern);
            count(done_before_reset() ? K_ACK_RESET : K_RETRY);
            reg_check(K_TORN, address);
        end
    endtask

    // reg_rst_n at steps through a transfer, with a master that is reset with the port or one that holds its request
    task automatic port_reset_trials(bit write, bit holds, int steps, longint step_ps);
        bit [15:0] address;
        for (int step = 0; step < steps; step++) begin
            bit [31:0] previous;
            bit [31:0] pattern;
            bit [31:0] expected;
            bit known;
            logic [31:0] value;
            bit aborted;
            longint offset;
            address = trial_address(step);
            pattern = trial_pattern(step + 1000 * write + 2000 * holds, address == TOP_GAIN_RATE);
            model_read(address, previous, known);
            offset = longint'(step) * step_ps - 5000;
            access_with_reset(write, address, pattern, offset, 1'b0, 1'b1, holds, value, aborted);
            check_that(K_PORT_RESET, $sformatf("access of 0x%04h with a master holding its request was aborted", address),
                       !holds || !aborted);
            if (!write && !aborted)
                check(K_PORT_READ, $sformatf("read of 0x%04h across reg_rst_n %0d ps from its request", address, offset),
                      previous, value);
            wait (reg_rst_n === 1'b1);

            // the first access after the reset ends
            reg_read(address, value);
            count(K_RETRY);
            if (write && aborted) begin
                check_that(K_TORN, $sformatf("write of 0x%04h cut by reg_rst_n left 0x%08h, neither 0x%08h nor 0x%08h",
                           address, value, previous, pattern), value === previous || value === pattern);
                model_write(address, value);
                write_register(address, pattern);
                reg_check(K_RETRY, address);
            end else begin
                if (write)
                    model_write(address, pattern);
                model_read(address, expected, known);
                check(K_PORT_READ, $sformatf("read of 0x%04h after reg_rst_n", address), expected, value);
            end
        end
    endtask

    // Register map of the top and of every channel
    task automatic check_all_channel_registers(kind_t kind);
        for (int ch = 0; ch < CHANNELS; ch++)
            for (int r = 0; r <= int'(CH_DELTA_LATENCY); r++)
                channel_check(kind, ch, 13'(r));
    endtask

    task automatic check_top_registers(kind_t kind, bit running, bit retrace);
        reg_check(kind, TOP_ID);
        reg_check(kind, TOP_SWEEP_CONTROL);
        reg_check(kind, TOP_LASER_ENABLE);
        reg_check(kind, TOP_GAIN_OFFSET);
        reg_check(kind, TOP_GAIN_RATE);
        sweep_status_check(running, retrace);
    endtask

    // Runs
    task automatic run_workload();
        watchdog_ns = 200000.0;
        power_up(200, 5);
        plant[0].set_error(30 * 4096, 0);
        plant[1].set_error(0, 60 * 4096);
        plant[2].set_error(-40 * 4096, -30 * 4096);
        plant[3].set_error(0, 0);
        plant[4].set_error(10 * 4096, 90 * 4096);
        plant[5].set_error(20 * 4096, -50 * 4096);
        closed_loop_start(0.9, 410, 1638);
        run_sweeps(5, 1'b1);
        wait_cycle(sweep_t0 + SWEEP_PERIOD + 200);
        check_that(K_SWEEP, "sweeps stopped", !sweep_live);
        sweep_status_check(1'b0, 1'b0);
        wave_spot_check(K_WAVE, 4);
    endtask


    // O1: laser 3 chirps fast and converges, while the other five keep their chirp rate
    task automatic run_converge();
        int rate_first;
        int rate_last;
        watchdog_ns = 250000.0;
        power_up(200, 5);
        plant[3].set_error(0, 120 * 4096);
        closed_loop_start(1.0, 1024, 4096);
        run_sweeps(6, 1'b1);
        rate_first = fit_history_rate[3][0];
        rate_last = fit_history_rate[3][5];
        check_that(K_CONVERGE, $sformatf("laser 3's rate error of 120 codes gives fit_rate %0d", rate_first),
                   rate_first > 100000);
        for (int s = 1; s < 6; s++)
            if (magnitude(fit_history_rate[3][s - 1]) > rate_first / 20)
                check_that(K_CONVERGE, $sformatf("laser 3's fit_rate %0d after %0d sweeps, %0d before",
                           fit_history_rate[3][s], s, fit_history_rate[3][s - 1]),
                           magnitude(fit_history_rate[3][s]) < magnitude(fit_history_rate[3][s - 1]) * 4 / 5);
        check_that(K_CONVERGE, $sformatf("laser 3's fit_rate %0d after 5 sweeps, first %0d", rate_last, rate_first),
                   magnitude(rate_last) < rate_first / 10);
        for (int ch = 0; ch < CHANNELS; ch++)
            if (ch != 3)
                for (int s = 0; s < 6; s++)
                    check_that(K_CONVERGE, $sformatf("laser %0d's fit_rate %0d in sweep %0d", ch, fit_history_rate[ch][s], s),
                               magnitude(fit_history_rate[ch][s]) < rate_first / 10);
    endtask

    // O2: a whole held record read over the port while the sweeps go on
    task automatic run_record();
        localparam int HELD = 2;
        int sequence_held [CHANNELS];
        int sweeps_before;
        watchdog_ns = 330000.0;
        power_up(200, 5);
        plant[0].set_error(20 * 4096, 0);
        plant[1].set_error(15 * 4096, -25 * 4096);
        plant[HELD].set_error(-30 * 4096, 70 * 4096);
        plant[3].set_error(-10 * 4096, 35 * 4096);
        plant[4].set_error(0, -40 * 4096);
        plant[5].set_error(25 * 4096, 50 * 4096);
        closed_loop_start(0.5, 1024, 4096);
        run_sweeps(2, 1'b0);

        // Hold set in mid-sweep keeps the record of the sweep before. Every word
        // address is read once, from the channels in turn, through sweeps and
        // updates, so that window reads meet the record writer and the lanes on
        // every RAM of every channel.
        wait_mid_sweep();
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_CONTROL, 32'h3);
        wait_processed(sweeps_processed + 1);
        for (int ch = 0; ch < CHANNELS; ch++)
            sequence_held[ch] = sequence_number[ch];
        wait_mid_sweep();
        channel_check(K_STATUS, HELD, CH_STATUS);
        sweeps_before = sweeps_processed;
        for (int i = 0; i < 1024; i++)
            channel_check(K_RECORD, i % CHANNELS, CH_RECORD + 13'(i));
        wait_mid_sweep();
        channel_check(K_STATUS, HELD, CH_STATUS);
        for (int ch = 0; ch < CHANNELS; ch++)
            check_that(K_RECORD, $sformatf("channel %0d sequence number %0d held through a read of %0d sweeps", ch,
                       sequence_number[ch], sweeps_processed - sweeps_before),
                       sequence_number[ch] == sequence_held[ch] && sweeps_processed - sweeps_before >= 4);

        // released in mid-sweep, the next record takes over
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_CONTROL, 32'h1);
        wait_processed(sweeps_processed + 1);
        wait_mid_sweep();
        channel_check(K_STATUS, HELD, CH_STATUS);
        for (int ch = 0; ch < CHANNELS; ch++)
            for (int i = 0; i < 1024; i += 341)
                channel_check(K_RECORD, ch, CH_RECORD + 13'(i));
        channel_check(K_RECORD, HELD, CH_RECORD + 13'd1023);
        read_back_sweep();
        stop_sweeps();
        wait_cycle(sweep_t0 + SWEEP_PERIOD + 200);
        sweep_status_check(1'b0, 1'b0);
    endtask


    // Solver gains for which the last bit of the mean reaches a delta: a mean one lower
    // changes an offset delta, and one higher changes a rate delta
    function automatic longint solver_mean(int fits [CHANNELS], bit [5:0] mask);
        int enabled;
        longint sum;
        enabled = 0;
        sum = 0;
        for (int k = 0; k < CHANNELS; k++)
            if (mask[k])
                enabled++;
        for (int k = 0; k < CHANNELS; k++)
            if (mask[k])
                sum += longint'(fits[k]) * SOLVER_R[enabled];
        return (sum + 32768) >>> 16;
    endfunction

    function automatic int gain_for_step(longint distance, longint step);
        for (int magnitude_value = 32767; magnitude_value > 0; magnitude_value--) begin
            for (int sign = 0; sign < 2; sign++) begin
                longint gain;
                gain = sign ? -longint'(magnitude_value) : longint'(magnitude_value);
                if (((gain * distance) >>> 24) != ((gain * (distance + step)) >>> 24))
                    return int'(gain);
            end
        end
        return 0;
    endfunction

    function automatic bit sensitive_gains(int offsets [CHANNELS], int rates [CHANNELS], output bit [5:0] mask,
                                           output int offset_gain, output int rate_gain);
        for (int candidate = 63; candidate > 0; candidate--) begin
            longint mean_offset;
            longint mean_rate;
            longint sum;
            int enabled;
            mask = 6'(candidate);
            enabled = 0;
            sum = 0;
            for (int k = 0; k < CHANNELS; k++)
                if (mask[k]) begin
                    enabled++;
                end
            for (int k = 0; k < CHANNELS; k++)
                if (mask[k])
                    sum += longint'(offsets[k]) * SOLVER_R[enabled];
            mean_offset = solver_mean(offsets, mask);
            mean_rate = solver_mean(rates, mask);
            if (mean_offset == (sum >>> 16))
                continue;
            offset_gain = 0;
            rate_gain = 0;
            for (int k = 0; k < CHANNELS && offset_gain == 0; k++)
                if (mask[k])
                    offset_gain = gain_for_step(mean_offset - offsets[k], -1);
            for (int k = 0; k < CHANNELS && rate_gain == 0; k++)
                if (mask[k])
                    rate_gain = gain_for_step(mean_rate - rates[k], 1);
            if (offset_gain != 0 && rate_gain != 0)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // One and no enabled lasers, full-scale gains, and codes driven into both limits
    task automatic run_solver();
        int largest_delta;
        int saturated_high;
        int saturated_low;
        watchdog_ns = 300000.0;
        power_up(200, 5);
        plant[0].set_error(250 * 4096, 0);
        plant[1].set_error(-250 * 4096, 0);
        plant[2].set_error(0, 200 * 4096);
        plant[3].set_error(0, -200 * 4096);
        plant[4].set_error(-300 * 4096, 80 * 4096);
        plant[5].set_error(300 * 4096, -80 * 4096);
        for (int ch = 0; ch < 4; ch++)
            set_up_channel(ch, 21000 + 150 * ch, 1300, 20000 + 100 * ch, 0.0, 1'b1);
        set_up_channel(4, 58000, 1300, 57000, 0.0, 1'b1);
        set_up_channel(5, 1500, 200, 500, 0.0, 1'b1);
        write_register(TOP_LASER_ENABLE, 32'h3F);
        write_register(TOP_GAIN_OFFSET, 32'h7FFF);
        write_register(TOP_GAIN_RATE, 32'h8000);
        init_channels();
        start_sweeps();

        largest_delta = 0;
        saturated_high = 0;
        saturated_low = 0;
        for (int s = 0; s < 4; s++) begin
            wait_processed(s + 1);
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (magnitude(delta_offset[ch]) > largest_delta)
                    largest_delta = magnitude(delta_offset[ch]);
                if (magnitude(delta_rate[ch]) > largest_delta)
                    largest_delta = magnitude(delta_rate[ch]);
                for (int n = 0; n < POINTS; n++) begin
                    if (wave[ch][!active[ch]][n] == 16'hFFFF)
                        saturated_high++;
                    if (wave[ch][!active[ch]][n] == 16'h0000)
                        saturated_low++;
                end
            end
            if (s == 1)
                for (int ch = 0; ch < CHANNELS; ch++)
                    if (ch != 2)
                        check_that(K_DELTA, $sformatf("channel %0d, not enabled, got deltas %0d and %0d", ch,
                                   delta_offset[ch], delta_rate[ch]), delta_offset[ch] == 0 && delta_rate[ch] == 0);
            wait_cycle(sweep_t0 + SWEEP_PERIOD + 64);
            read_back_sweep();
            case (s)
                0: begin
                    write_register(TOP_LASER_ENABLE, 32'h04);
                    write_register(TOP_GAIN_OFFSET, 32'h8000);
                    write_register(TOP_GAIN_RATE, 32'h7FFF);
                end
                1: write_register(TOP_LASER_ENABLE, 32'h00);
                2: begin
                    write_register(TOP_LASER_ENABLE, 32'h21);
                    write_register(TOP_GAIN_OFFSET, 32'h8000);
                    write_register(TOP_GAIN_RATE, 32'h8000);
                    stop_sweeps();
                end
                default: ;
            endcase
        end
        wave_spot_check(K_WAVE, 4);
        check_that(K_DELTA, $sformatf("largest delta %0d", largest_delta), largest_delta > 1000);

        // Repeated sweeps with the loop open: the fits of one sweep set the gains of the next
        begin
            int offsets [CHANNELS];
            int rates [CHANNELS];
            bit [5:0] mask;
            int offset_gain;
            int rate_gain;
            bit found;
            for (int ch = 0; ch < CHANNELS; ch++) begin
                channel_write(ch, CH_CONTROL, 32'd0);
                plant[ch].noise = 0;
            end
            plant_restart = 1'b1;
            write_register(TOP_LASER_ENABLE, 32'h3F);
            wait_cycle(sweep_t0 + SWEEP_PERIOD + 100);
            start_sweeps();
            wait_processed(sweeps_processed + 2);
            for (int ch = 0; ch < CHANNELS; ch++) begin
                offsets[ch] = fit_offset[ch];
                rates[ch] = fit_rate[ch];
            end
            found = sensitive_gains(offsets, rates, mask, offset_gain, rate_gain);
            check_that(K_SOLVER, "no enable mask and gains make the mean's last bit reach a delta", found);
            if (verbose)
                $display("solver rounding case: mask %b, gains %0d and %0d", mask, offset_gain, rate_gain);
            wait_mid_sweep();
            write_register(TOP_LASER_ENABLE, {26'd0, mask});
            write_register(TOP_GAIN_OFFSET, 32'(offset_gain) & 32'hFFFF);
            write_register(TOP_GAIN_RATE, 32'(rate_gain) & 32'hFFFF);
            stop_sweeps();
            wait_processed(sweeps_processed + 1);
            for (int ch = 0; ch < CHANNELS; ch++)
                check_that(K_SOLVER, $sformatf("channel %0d repeated its fits: %0d, %0d after %0d, %0d", ch,
                           fit_offset[ch], fit_rate[ch], offsets[ch], rates[ch]),
                           fit_offset[ch] == offsets[ch] && fit_rate[ch] == rates[ch]);
            wait_cycle(sweep_t0 + SWEEP_PERIOD + 64);
            read_back_sweep();
            plant_restart = 1'b0;
        end
        check_that(K_WAVE, $sformatf("%0d codes at 65535 and %0d at 0 in the updates", saturated_high, saturated_low),
                   saturated_high > 0 && saturated_low > 0);
    endtask

    // Every register of the top and the channels, their windows and the unmapped space
    task automatic run_regmap();
        bit [15:0] unmapped [] = '{16'h0006, 16'h0007, 16'h0009, 16'h0011, 16'h0021, 16'h0041, 16'h0081, 16'h0101,
                                   16'h0201, 16'h0401, 16'h0801, 16'h1001, 16'h1FFF,
                                   16'hE000, 16'hE001, 16'hE002, 16'hE005, 16'hFFFF};
        bit [12:0] channel_unlisted [] = '{13'h014, 13'h015, 13'h01F, 13'h023, 13'h043, 13'h083, 13'h103, 13'h203,
                                           13'h403, 13'h0FF, 13'h7FF, 13'hC00, 13'hFFF, 13'h1800, 13'h1FFF};
        bit [12:0] read_only [] = '{CH_STATUS, CH_FIT_OFFSET, CH_FIT_RATE, CH_DELTA_OFFSET, CH_DELTA_RATE,
                                    CH_UPDATE_CYCLES, CH_DELTA_LATENCY};
        watchdog_ns = 200000.0;
        power_up(200, 5);

        // reset values
        check_top_registers(K_TOP_REG, 1'b0, 1'b0);
        foreach (unmapped[i])
            reg_check(K_UNMAPPED, unmapped[i]);
        check_all_channel_registers(K_CHANNEL_REG);

        // writes that go nowhere
        foreach (unmapped[i])
            write_register(unmapped[i], 32'hFFFF_FFFF);
        write_register(TOP_ID, 32'h0);
        write_register(TOP_SWEEP_STATUS, 32'hFFFF_FFFF);
        write_register(TOP_SWEEP_CONTROL, 32'hFFFF_FFFE);
        wait_cycles(200);
        check_top_registers(K_TOP_REG, 1'b0, 1'b0);

        // top fields
        write_register(TOP_LASER_ENABLE, 32'hFFFF_FFC5);
        write_register(TOP_GAIN_OFFSET, 32'hFFFF_8001);
        write_register(TOP_GAIN_RATE, 32'h1234_7FFE);
        check_top_registers(K_TOP_REG, 1'b0, 1'b0);

        // channel fields, all ones and then a pattern of its own for each channel and register
        for (int ch = 0; ch < CHANNELS; ch++) begin
            for (int r = int'(CH_CONTROL); r <= int'(CH_IDLE_CODE); r++)
                if (r != int'(CH_COMMAND) && r != int'(CH_STATUS))
                    channel_write(ch, 13'(r), 32'hFFFF_FFFF);
            for (int r = 0; r <= int'(CH_DELTA_LATENCY); r++)
                channel_check(K_CHANNEL_REG, ch, 13'(r));
        end
        for (int ch = 0; ch < CHANNELS; ch++)
            for (int r = int'(CH_CONTROL); r <= int'(CH_IDLE_CODE); r++)
                if (r != int'(CH_COMMAND) && r != int'(CH_STATUS))
                    channel_write(ch, 13'(r), 32'h9E37_79B9 * 32'(ch * 32 + r + 1));
        foreach (read_only[i])
            for (int ch = 0; ch < CHANNELS; ch++)
                channel_write(ch, read_only[i], 32'hFFFF_FFFF);
        for (int ch = 0; ch < CHANNELS; ch++) begin
            foreach (channel_unlisted[i])
                channel_write(ch, channel_unlisted[i], 32'hFFFF_FFFF);
            foreach (channel_unlisted[i])
                channel_check(K_UNMAPPED, ch, channel_unlisted[i]);
        end
        check_all_channel_registers(K_CHANNEL_REG);
        check_top_registers(K_TOP_REG, 1'b0, 1'b0);

        // waveform windows: pairs into the inactive buffer, a word overwritten with its complement
        for (int ch = 0; ch < CHANNELS; ch++) begin
            int words [] = '{0, 1, 512, 513, 1022, 1023};
            foreach (words[i])
                channel_write(ch, CH_WAVE_B + 13'(words[i]), 32'h0101_0101 * 32'(ch + 1) ^ 32'(words[i] * 32'h0003_0005));
            channel_write(ch, CH_WAVE_B + 13'd100, 32'h7FFF_7FFF);
            channel_write(ch, CH_WAVE_B + 13'd101, 32'h7FFF_7FFF);
            channel_write(ch, CH_WAVE_B + 13'd100, 32'h8000_8000);
            channel_write(ch, CH_WAVE_B + 13'd101, 32'h8000_8000);
            foreach (words[i])
                channel_check(K_WAVE, ch, CH_WAVE_B + 13'(words[i]));
            channel_check(K_WAVE, ch, CH_WAVE_B + 13'd100);
            channel_check(K_WAVE, ch, CH_WAVE_B + 13'd101);
            channel_check(K_STATUS, ch, CH_STATUS);

            // the active buffer refuses, COMMIT makes the written one pending
            channel_write(ch, CH_WAVE_A + 13'd10, 32'h1234_5678);
            channel_write(ch, CH_WAVE_A + 13'd11, 32'h9ABC_DEF0);
            channel_check(K_STATUS, ch, CH_STATUS);
            channel_write(ch, CH_COMMAND, COMMAND_CLEAR);
            channel_check(K_STATUS, ch, CH_STATUS);
            channel_write(ch, CH_COMMAND, COMMAND_COMMIT);
            channel_check(K_STATUS, ch, CH_STATUS);
            channel_check(K_CHANNEL_REG, ch, CH_COMMAND);
        end

        // One sweep of ramps, then the record and waveform windows of every channel.
        // The ramp is steep enough that the ideal phase passes 2^40 near the end of
        // the sweep, and the plant's errors keep the record words away from zero.
        for (int ch = 0; ch < CHANNELS; ch++) begin
            plant[ch].set_error((12 + 5 * ch) * 4096, (30 - 11 * ch) * 4096);
            set_up_channel(ch, 21000 + 150 * ch, 2200, 20000 + 100 * ch, 0.5, 1'b0);
        end
        write_register(TOP_LASER_ENABLE, 32'h1F);

        // init and commit in one write: the init runs and the commit is refused
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_COMMAND, COMMAND_INIT | COMMAND_COMMIT);
        init_channels();
        start_sweeps();
        wait_mid_sweep();
        check_top_registers(K_TOP_REG, 1'b1, 1'b0);
        stop_sweeps();
        wait_processed(1);
        wait_cycle(sweep_t0 + SWEEP_CYCLES + 400);
        sweep_status_check(1'b1, 1'b1);
        wait_cycle(sweep_t0 + SWEEP_PERIOD + 100);
        sweep_status_check(1'b0, 1'b0);
        for (int ch = 0; ch < CHANNELS; ch++) begin
            int points [] = '{0, 2, 5, 6, 511, 1017, 1018, 1023};
            foreach (points[i])
                channel_check(K_RECORD, ch, CH_RECORD + 13'(points[i]));
            for (int j = 0; j < 1024; j += 255)
                channel_check(K_WAVE, ch, CH_WAVE_B + 13'(j));
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            channel_write(ch, CH_RECORD + 13'd6, 32'hFFFF_FFFF);
            channel_check(K_RECORD, ch, CH_RECORD + 13'd6);
        end
        read_back_sweep();
        check_all_channel_registers(K_CHANNEL_REG);

        // back-to-back transfers
        master_fast = 1'b1;
        for (int i = 0; i < 6; i++) begin
            write_register(TOP_GAIN_OFFSET, 32'h0000_1111 * 32'(i + 1));
            reg_check(K_BACK_TO_BACK, TOP_GAIN_OFFSET);
            reg_check(K_BACK_TO_BACK, TOP_ID);
            channel_write(i, CH_IDLE_CODE, 32'd20000 + 32'(i));
            channel_check(K_BACK_TO_BACK, i, CH_IDLE_CODE);
        end
        master_fast = 1'b0;
    endtask

    // L4: rst_n at each reg_clk phase around a read's completion
    task automatic run_ack_reset();
        watchdog_ns = 150000.0;
        power_up(200, 5);
        core_reset_read_trials(-150, 20);
    endtask

    // Each reset stepped through every cycle of one transfer
    task automatic run_reset_steps();
        watchdog_ns = 250000.0;
        power_up(200, 5);
        core_reset_write_trials(-155, 150);
        port_reset_trials(1'b1, 1'b0, 36, 3300);
        port_reset_trials(1'b0, 1'b0, 36, 3300);
        port_reset_trials(1'b1, 1'b1, 36, 3300);
        port_reset_trials(1'b0, 1'b1, 36, 3300);
    endtask

    // rst_n alone: in mid-sweep with a read in flight, in the update, at its minimum length
    task automatic run_core_reset();
        logic [31:0] value;
        bit aborted;
        watchdog_ns = 300000.0;
        power_up(MIN_CORE_RESET, MIN_PORT_RESET);
        reg_check(K_TOP_REG, TOP_ID);
        plant[1].set_error(25 * 4096, 40 * 4096);
        plant[4].set_error(-15 * 4096, -60 * 4096);
        closed_loop_start(0.5, 1024, 4096);
        run_sweeps(2, 1'b0);

        // mid-sweep, with a read of a fit in flight
        wait_mid_sweep();
        wait_cycles(3000);
        access_with_reset(1'b0, channel_address(1, CH_FIT_OFFSET), 32'd0, 20000, 1'b1, 1'b0, 1'b0, value, aborted);
        check_that(K_TORN, $sformatf("FIT_OFFSET read across rst_n gave 0x%08h, fit 0x%08h", value, 32'(fit_offset[1])),
                   !aborted && (done_before_reset() ? 1'b1 : value === 32'd0));
        reg_check(K_RESET_STATE, TOP_SWEEP_CONTROL);
        check_top_registers(K_RESET_STATE, 1'b0, 1'b0);
        check_all_channel_registers(K_RESET_STATE);
        wave_spot_check(K_WAVE, 3);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_RECORD, ch, CH_RECORD + 13'd200);

        // in the retrace, while the update writes
        closed_loop_start(0.5, 1024, 4096);
        wait_processed(sweeps_processed + 1);
        wait_cycle(sweep_t0 + SWEEP_PERIOD - 1);
        check_that(K_SWEEP, "a sweep follows", sweep_live);
        wait_cycle(sweep_t0 + SWEEP_CYCLES - CORE_RESET_LAG + 60);
        fork
            core_reset_now(MIN_CORE_RESET);
            begin
                wait (rst_n === 1'b1);
                reg_check(K_RESET_STATE, channel_address(0, CH_STATUS));
            end
        join
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_RESET_STATE, ch, CH_STATUS);
        wave_spot_check(K_WAVE, 2);

        // back to work
        closed_loop_start(0.5, 1024, 4096);
        run_sweeps(3, 1'b1);
    endtask

    // reg_rst_n alone, in mid-traffic while the sweeps go on
    task automatic run_port_reset();
        logic [31:0] value;
        bit aborted;
        watchdog_ns = 200000.0;
        power_up(MIN_CORE_RESET, MIN_PORT_RESET);
        reg_check(K_TOP_REG, TOP_ID);
        plant[0].set_error(-20 * 4096, 30 * 4096);
        plant[5].set_error(35 * 4096, 0);
        closed_loop_start(0.5, 1024, 4096);
        run_sweeps(1, 1'b0);

        // a read cut by the port reset is read again in the first cycle after it
        wait_mid_sweep();
        access_with_reset(1'b0, channel_address(0, CH_FIT_RATE), 32'd0, 25000, 1'b0, 1'b1, 1'b0, value, aborted);
        check_that(K_PORT_RESET, "read cut by reg_rst_n", aborted);
        wait (reg_rst_n === 1'b1);
        channel_check(K_RETRY, 0, CH_FIT_RATE);

        // a write whose master holds its request through the reset
        access_with_reset(1'b1, TOP_GAIN_OFFSET, 32'd1500, 15000, 1'b0, 1'b1, 1'b1, value, aborted);
        check_that(K_PORT_RESET, "write held through reg_rst_n", !aborted);
        model_write(TOP_GAIN_OFFSET, 32'd1500);
        reg_check(K_RETRY, TOP_GAIN_OFFSET);
        write_register(TOP_GAIN_OFFSET, 32'd1024);

        // idle, then an access at once
        port_reset_now(MIN_PORT_RESET);
        reg_check(K_RETRY, TOP_LASER_ENABLE);
        check_top_registers(K_TOP_REG, 1'b1, 1'b0);

        // a window read that waits for the update's SRAM cycles, cut and followed at once by another access
        wait_cycle(sweep_t0 + SWEEP_CYCLES - 130);
        access_with_reset(1'b0, channel_address(2, active[2] ? CH_WAVE_B + 13'd300 : CH_WAVE_A + 13'd300), 32'd0,
                          22000, 1'b0, 1'b1, 1'b0, value, aborted);
        check_that(K_PORT_RESET, "window read cut by reg_rst_n in the update", aborted);
        wait (reg_rst_n === 1'b1);
        reg_check(K_RETRY, TOP_GAIN_RATE);
        channel_check(K_WAVE, 2, active[2] ? CH_WAVE_B + 13'd300 : CH_WAVE_A + 13'd300);
        run_sweeps(3, 1'b1);
    endtask

    // Both resets together at their minimum lengths, at power-up and in mid-traffic
    task automatic run_both_resets();
        logic [31:0] value;
        bit aborted;
        watchdog_ns = 250000.0;
        power_up(MIN_CORE_RESET, MIN_PORT_RESET);
        reg_check(K_TOP_REG, TOP_ID);
        check_top_registers(K_RESET_STATE, 1'b0, 1'b0);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_RESET_STATE, ch, CH_STATUS);
        plant[2].set_error(10 * 4096, -45 * 4096);
        plant[3].set_error(-25 * 4096, 20 * 4096);
        closed_loop_start(0.5, 1024, 4096);
        run_sweeps(1, 1'b0);

        wait_mid_sweep();
        access_with_reset(1'b0, channel_address(3, CH_DELTA_RATE), 32'd0, 22000, 1'b1, 1'b1, 1'b0, value, aborted);
        check_that(K_PORT_RESET, "read cut by both resets", aborted);
        wait (reg_rst_n === 1'b1 && rst_n === 1'b1);
        reg_check(K_RETRY, TOP_SWEEP_CONTROL);
        wait_core_ready();
        check_top_registers(K_RESET_STATE, 1'b0, 1'b0);
        check_all_channel_registers(K_RESET_STATE);

        // back to work with the smoothing and the loop gain negated
        smooth_sign = -1;
        closed_loop_start(0.5, 1024, 4096);
        smooth_sign = 1;
        run_sweeps(2, 1'b1);
    endtask

    // Retrace park in some channels, moved between sweeps, and a last retrace to slot 4,095
    task automatic run_park();
        bit [31:0] patterns [4] = '{32'h4, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'h6};
        bit [5:0] parked [2] = '{6'b110101, 6'b010110};
        logic [31:0] value;
        longint last_t0;
        watchdog_ns = 75000.0;
        power_up(200, 5);

        // Reset value and read-back, bits 0 and 1 in their places
        for (int ch = 0; ch < CHANNELS; ch++) begin
            reg_read(channel_address(ch, CH_CONTROL), value);
            check(K_PARK, $sformatf("channel %0d CONTROL after reset", ch), 32'd0, value);
        end
        foreach (patterns[i]) begin
            channel_write(i, CH_CONTROL, patterns[i]);
            reg_read(channel_address(i, CH_CONTROL), value);
            check(K_PARK, $sformatf("channel %0d CONTROL after writing 0x%08h", i, patterns[i]), patterns[i] & 32'h7, value);
        end

        // Sweep 0 parks channels 0, 2, 4 and 5, channel 5 with no complete buffer
        for (int ch = 0; ch < CHANNELS; ch++) begin
            plant[ch].set_error((5 * ch - 10) * 4096, (20 - 7 * ch) * 4096);
            set_up_channel(ch, 21000 + 150 * ch, 1300, 20000 + 100 * ch, 0.5, ch != 5);
        end
        write_register(TOP_LASER_ENABLE, 32'h1F);
        write_register(TOP_GAIN_OFFSET, 32'd1024);
        write_register(TOP_GAIN_RATE, 32'd4096);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_CONTROL, {29'd0, parked[0][ch], 1'b0, ch != 5});
        for (int ch = 0; ch < 5; ch++)
            channel_write(ch, CH_COMMAND, COMMAND_INIT);
        wait_cycle(init_until[4]);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_STATUS, ch, CH_STATUS);
        start_sweeps();

        // Sweep 1, the last, moves the park from channel 0 to channel 1 and clears channel 5's bit
        wait_processed(1);
        wait_mid_sweep();
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_write(ch, CH_CONTROL, {29'd0, parked[1][ch], 1'b0, ch != 5});
        stop_sweeps();
        last_t0 = sweep_t0;
        wait_cycle(last_t0 + 8 * LAST_SLOT + 200);
        check_that(K_SWEEP, "sweeps stopped", !sweep_live);

        for (int s = 0; s < 2; s++) begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                int strobes;
                longint last;
                strobes = 0;
                last = 8 * (POINTS - 1) + 4;
                if (parked[s][ch] && ch != 5) begin
                    strobes = (s == 1) ? LAST_SLOT + 1 - POINTS : 141;
                    last = (s == 1) ? 8 * LAST_SLOT + 4 : 8 * 2188 + 4;
                end
                if (ch == 5)
                    last = -1;
                check(K_PARK, $sformatf("retrace strobes of channel %0d in sweep %0d", ch, s), strobes,
                      retrace_loads[ch][s]);
                check(K_PARK, $sformatf("last strobe of channel %0d in sweep %0d", ch, s), last, last_load_rel[ch][s]);
                if (strobes > 0) begin
                    check(K_PARK, $sformatf("first retrace strobe of channel %0d in sweep %0d", ch, s),
                          8 * POINTS + 4, first_retrace_rel[ch][s]);
                    check(K_PARK, $sformatf("code of slot 2047 of channel %0d in sweep %0d", ch, s),
                          last_sweep_expected[ch][s], last_sweep_code[ch][s]);
                    check(K_PARK, $sformatf("code of slot 2048 of channel %0d in sweep %0d", ch, s),
                          idle_code[ch], first_park_code[ch][s]);
                end
            end
        end
        for (int ch = 0; ch < CHANNELS; ch++)
            check(K_PARK, $sformatf("dac%0d_code after the last retrace", ch),
                  parked[1][ch] || ch == 5 ? idle_code[ch] : last_sweep_expected[ch][1], dac_code[ch]);
        for (int ch = 0; ch < CHANNELS; ch++)
            channel_check(K_CHANNEL_REG, ch, CH_CONTROL);

        // A sweep starts again after the counter stopped
        start_sweeps();
        wait_cycle(sweep_t0 + 8 * 64);
        check_that(K_SWEEP, "a sweep after the last retrace", sweep_index == 2);
    endtask

    task automatic finish_run(kind_t kinds []);
        bit complete_run;
        complete_run = 1'b1;
        $display("checks %0d", checks);
        for (int k = 0; k < KINDS; k++)
            if (tally[k] > 0)
                $display("  %-14s %0d", kind_name[k], tally[k]);
        foreach (kinds[i]) begin
            if (tally[kinds[i]] == 0) begin
                fail($sformatf("planned check '%s' was never made", kind_name[kinds[i]]));
                complete_run = 1'b0;
            end
        end
        if (worst_update >= 0)
            $display("FIGURE update_cycles %0d", worst_update);
        if (worst_latency >= 0)
            $display("FIGURE xchan_latency_cycles %0d", worst_latency);
        if (checks == 0)
            fail("no checks were made");
        if (failures == 0 && complete_run && checks > 0)
            $display("BENCH PASS");
        $finish;
    endtask

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose");
        for (int ch = 0; ch < CHANNELS; ch++)
            plant[ch] = new(32'h1D4C_6789 + 32'(ch) * 32'h0123_4567, 1500, 2, ch + 1, 32'(ch) * 32'h2000_0000);
        case (test_name)
            "workload": begin
                run_workload();
                finish_run('{K_SWEEP, K_DAC_LOAD, K_DAC_CODE, K_DAC_HOLD, K_FIT, K_DELTA, K_LATENCY,
                             K_UPDATE_CYCLES, K_STATUS, K_TOP_REG, K_WAVE, K_ACK_EDGE});
            end
            "converge": begin
                run_converge();
                finish_run('{K_SWEEP, K_DAC_LOAD, K_DAC_CODE, K_FIT, K_DELTA, K_UPDATE_CYCLES, K_CONVERGE});
            end
            "record": begin
                run_record();
                finish_run('{K_SWEEP, K_DAC_CODE, K_FIT, K_RECORD, K_STATUS, K_TOP_REG});
            end
            "solver": begin
                run_solver();
                finish_run('{K_SWEEP, K_DAC_CODE, K_FIT, K_DELTA, K_UPDATE_CYCLES, K_WAVE, K_SOLVER});
            end
            "regmap": begin
                run_regmap();
                finish_run('{K_TOP_REG, K_CHANNEL_REG, K_UNMAPPED, K_WAVE, K_RECORD, K_STATUS, K_DAC_CODE, K_FIT,
                             K_BACK_TO_BACK});
            end
            "ack_reset": begin
                run_ack_reset();
                finish_run('{K_TORN, K_ACK_RESET, K_RETRY, K_RESET_STATE, K_ACK_EDGE});
            end
            "reset_steps": begin
                run_reset_steps();
                finish_run('{K_TORN, K_ACK_RESET, K_RETRY, K_PORT_RESET, K_PORT_READ, K_ACK_EDGE});
            end
            "core_reset": begin
                run_core_reset();
                finish_run('{K_TORN, K_RESET_STATE, K_WAVE, K_RECORD, K_DAC_CODE, K_FIT, K_DELTA, K_DAC_IDLE});
            end
            "port_reset": begin
                run_port_reset();
                finish_run('{K_PORT_RESET, K_RETRY, K_DAC_CODE, K_FIT, K_DELTA, K_TOP_REG});
            end
            "both_resets": begin
                run_both_resets();
                finish_run('{K_PORT_RESET, K_RETRY, K_RESET_STATE, K_DAC_CODE, K_FIT});
            end
            "park": begin
                run_park();
                finish_run('{K_PARK, K_SWEEP, K_DAC_LOAD, K_DAC_CODE, K_DAC_HOLD, K_DAC_IDLE, K_CHANNEL_REG, K_STATUS});
            end
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                $finish;
            end
        endcase
    end

endmodule

