// Top registers (block 0)
module csr_top (
    input  wire        clk,
    input  wire        rst_n,

    // access from the fabric
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [12:0] csr_addr,
    input  wire [31:0] csr_wdata,
    output wire        csr_ack,
    output wire [31:0] csr_rdata,

    // controls
    output wire        sweep_enable,
    output wire [5:0]  laser_enable,
    output wire [15:0] gain_offset,
    output wire [15:0] gain_rate,

    // status from the sweep timer
    input  wire        sweep_running,
    input  wire        sweep_retrace,
    input  wire [15:0] sweep_count
);

    localparam [12:0] ADDR_ID                 = 13'h0000;
    localparam [12:0] ADDR_SWEEP_CONTROL      = 13'h0001;
    localparam [12:0] ADDR_LASER_ENABLE       = 13'h0002;
    localparam [12:0] ADDR_SOLVER_GAIN_OFFSET = 13'h0003;
    localparam [12:0] ADDR_SOLVER_GAIN_RATE   = 13'h0004;
    localparam [12:0] ADDR_SWEEP_STATUS       = 13'h0005;
    localparam [31:0] ID_VALUE                = 32'h43535501;

    reg         enable_q;
    reg  [5:0]  laser_enable_q;
    reg  [15:0] gain_offset_q;
    reg  [15:0] gain_rate_q;
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg  [31:0] read_value;
    wire        write_strobe;

    assign write_strobe = csr_req & csr_write;

    // Writes
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q       <= 1'b0;
            laser_enable_q <= 6'h3F;
            gain_offset_q  <= 16'd0;
            gain_rate_q    <= 16'd0;
        end else if (write_strobe) begin
            if (csr_addr == ADDR_SWEEP_CONTROL) begin
                enable_q <= csr_wdata[0];
            end
            if (csr_addr == ADDR_LASER_ENABLE) begin
                laser_enable_q <= csr_wdata[5:0];
            end
            if (csr_addr == ADDR_SOLVER_GAIN_OFFSET) begin
                gain_offset_q <= csr_wdata[15:0];
            end
            if (csr_addr == ADDR_SOLVER_GAIN_RATE) begin
                gain_rate_q <= csr_wdata[15:0];
            end
        end
    end

    // Read mux
    always @(*) begin
        case (csr_addr)
            ADDR_ID:                 read_value = ID_VALUE;
            ADDR_SWEEP_CONTROL:      read_value = {31'd0, enable_q};
            ADDR_LASER_ENABLE:       read_value = {26'd0, laser_enable_q};
            ADDR_SOLVER_GAIN_OFFSET: read_value = {16'd0, gain_offset_q};
            ADDR_SOLVER_GAIN_RATE:   read_value = {16'd0, gain_rate_q};
            ADDR_SWEEP_STATUS:       read_value = {sweep_count, 14'd0, sweep_retrace, sweep_running};
            default:                 read_value = 32'd0;
        endcase
    end

    // Response, read data zero outside the acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            ack_q   <= csr_req;
            rdata_q <= (csr_req && !csr_write) ? read_value : 32'd0;
        end
    end

    assign csr_ack      = ack_q;
    assign csr_rdata    = rdata_q;
    assign sweep_enable = enable_q;
    assign laser_enable = laser_enable_q;
    assign gain_offset  = gain_offset_q;
    assign gain_rate    = gain_rate_q;

endmodule
