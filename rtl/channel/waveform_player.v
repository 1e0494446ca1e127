// Waveform player
//
// The player reads word w of the active buffer (codes 4w to 4w + 3) in sweep
// cycle 32w and keeps it, then loads code n into dac_code with a dac_load
// strobe in every slot n of the sweep. The read of word 0 falls in the cycle of
// sweep_start, before the buffers swap at its end, so it follows the buffer
// that will be active. Until a complete buffer is active the port shows
// IDLE_CODE without a strobe. In the retrace (sweep cycle 16,384 on) nothing
// is loaded, unless retrace_park (CONTROL bit 2, from release 1.2) is set:
// then every retrace slot loads IDLE_CODE with a strobe, as a sweep slot
// loads its code, so the laser current parks before the next sweep.
module waveform_player (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [14:0]  sweep_cycle,
    input  wire         play_buffer,
    input  wire         play_complete,
    input  wire         active_complete,
    input  wire         retrace_park,
    input  wire [15:0]  idle_code,

    output wire         read_enable,
    output wire [1:0]   read_ram,
    output wire [7:0]   read_addr,
    input  wire [255:0] read_data,

    output wire [15:0]  dac_code,
    output wire         dac_load
);

    reg        read_pending;
    reg [1:0]  read_select;
    reg [63:0] word;
    reg [15:0] code;
    reg        load;

    wire in_sweep = ~sweep_cycle[14];

    // Sweep cycle 8n + 2 loads the output register, so dac_load is seen at the
    // port in cycle 8n + 4 counted from sweep_start at the port.
    wire load_slot = in_sweep & (sweep_cycle[2:0] == 3'd2);

    // The same cycle of a retrace slot, when the retrace parks.
    wire park_slot = retrace_park & sweep_cycle[14] & (sweep_cycle[2:0] == 3'd2);

    // Read ahead
    assign read_enable = in_sweep & (sweep_cycle[4:0] == 5'd0) & play_complete;
    assign read_ram = {play_buffer, sweep_cycle[5]};
    assign read_addr = sweep_cycle[13:6];

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_select <= 2'd0;
        end else begin
            read_pending <= read_enable;
            if (read_enable) begin
                read_select <= read_ram;
            end
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            word <= read_data[64 * read_select +: 64];
        end
    end

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            code <= 16'd0;
            load <= 1'b0;
        end else begin
            load <= (load_slot | park_slot) & active_complete;
            if (!active_complete | park_slot) begin
                code <= idle_code;
            end else if (load_slot) begin
                code <= word[16 * sweep_cycle[4:3] +: 16];
            end
        end
    end

    assign dac_code = code;
    assign dac_load = load;

endmodule
