// Register port, reg_clk side
// A transfer starts when reg_req is high and the completion of the previous one is seen
// low: the address, data and direction are captured and held, and a request level goes
// to the core clock. When the completion level comes back, the read data is captured
// and reg_ack rises, unless the synchronized rst_n shows the core going into reset.
// reg_ack falls once the master lowers reg_req.
module reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,

    // master side
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // crossing to the core clock
    output wire        xfer_req,
    output wire        xfer_write,
    output wire [15:0] xfer_addr,
    output wire [31:0] xfer_wdata,
    input  wire        xfer_done,
    input  wire [31:0] xfer_rdata
);

    wire        port_rst_n;
    wire        core_ready;
    wire        done_seen;
    reg         request;
    reg         ack;
    reg         hold_write;
    reg  [15:0] hold_addr;
    reg  [31:0] hold_wdata;
    reg  [31:0] read_data;
    wire        start;
    wire        finish;

    reset_sync u_port_reset (
        .clk(reg_clk),
        .rst_in_n(reg_rst_n),
        .test_mode(test_mode),
        .rst_out_n(port_rst_n)
    );

    // Core reset seen in reg_clk
    sync_2ff u_core_sync (
        .clk(reg_clk),
        .d(rst_n),
        .q(core_ready)
    );

    sync_2ff u_done_sync (
        .clk(reg_clk),
        .d(xfer_done),
        .q(done_seen)
    );

    assign start  = reg_req & ~request & ~ack & ~done_seen;
    assign finish = request & done_seen & core_ready;

    // Handshake
    always @(posedge reg_clk) begin
        if (!port_rst_n) begin
            request <= 1'b0;
            ack     <= 1'b0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (finish) begin
                request <= 1'b0;
            end

            if (finish) begin
                ack <= 1'b1;
            end else if (!reg_req) begin
                ack <= 1'b0;
            end
        end
    end

    // Held transfer
    always @(posedge reg_clk) begin
        if (start) begin
            hold_write <= reg_write;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // Read data
    // Cleared by the port's own reset only: a core reset must not tear a word that
    // is being handed to the master.
    always @(posedge reg_clk) begin
        if (!port_rst_n) begin
            read_data <= 32'd0;
        end else if (finish && !hold_write) begin
            read_data <= xfer_rdata;
        end
    end

    assign reg_ack    = ack;
    assign reg_rdata  = read_data;
    assign xfer_req   = request;
    assign xfer_write = hold_write;
    assign xfer_addr  = hold_addr;
    assign xfer_wdata = hold_wdata;

endmodule
