// Register port, core-clock side, and the configuration bus
// The request level from reg_clk is synchronized, the held address, data and direction
// are captured, and one access runs at a time: to the top's registers or to one channel
// over the cfg bus, or to nothing for block 7, which reads 0. The strip carries the bus
// and brings back one acknowledge and one read word, ORed from all the targets. The
// completion is a level that stays high, with the read data held, until the request is
// seen low. An access whose request drops before it finishes still completes but raises
// no completion.
module cfg_fabric (
    input  wire         clk,
    input  wire         rst_n,

    // crossing from reg_clk
    input  wire         xfer_req,
    input  wire         xfer_write,
    input  wire [15:0]  xfer_addr,
    input  wire [31:0]  xfer_wdata,
    output wire         xfer_done,
    output wire [31:0]  xfer_rdata,

    // bus to the top's registers (csr_req) and the channels (cfg_req)
    output wire         csr_req,
    output wire [5:0]   cfg_req,
    output wire         cfg_write,
    output wire [12:0]  cfg_addr,
    output wire [31:0]  cfg_wdata,

    // responses of all targets, ORed
    input  wire         cfg_ack,
    input  wire [31:0]  cfg_rdata
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] ISSUE = 2'd1;
    localparam [1:0] WAIT  = 2'd2;
    localparam [1:0] DONE  = 2'd3;

    wire        req_seen;
    reg  [1:0]  state;
    reg         dropped;
    reg         done;
    reg         access_write;
    reg  [15:0] access_addr;
    reg  [31:0] access_wdata;
    reg  [31:0] read_data;
    reg         csr_req_q;
    reg  [5:0]  cfg_req_q;
    reg         cfg_write_q;
    reg  [12:0] cfg_addr_q;
    reg  [31:0] cfg_wdata_q;
    reg         response_ack;
    reg  [31:0] response_rdata;
    wire [2:0]  block;
    wire [5:0]  channel_select;
    wire        unmapped;
    wire        answered;
    wire        finished;
    wire        wanted;

    sync_2ff u_req_sync (
        .clk(clk),
        .d(xfer_req),
        .q(req_seen)
    );

    // Block decode
    assign block          = access_addr[15:13];
    assign unmapped       = (block == 3'd7);
    assign channel_select = {block == 3'd6,
                             block == 3'd5,
                             block == 3'd4,
                             block == 3'd3,
                             block == 3'd2,
                             block == 3'd1};

    // Responses
    // Only the addressed target answers, and its read data is zero outside its
    // acknowledge, so the strip ORs all of them.
    always @(posedge clk) begin
        if (!rst_n) begin
            response_ack <= 1'b0;
        end else begin
            response_ack <= cfg_ack;
        end
    end

    always @(posedge clk) begin
        response_rdata <= cfg_rdata;
    end

    assign answered = response_ack;
    assign finished = ((state == ISSUE) & unmapped) | ((state == WAIT) & answered);
    assign wanted   = req_seen & ~dropped;

    // Access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            dropped <= 1'b0;
            done    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    dropped <= 1'b0;
                    if (req_seen) begin
                        state <= ISSUE;
                    end
                end
                ISSUE, WAIT: begin
                    if (!req_seen) begin
                        dropped <= 1'b1;
                    end
                    if (finished) begin
                        done  <= wanted;
                        state <= wanted ? DONE : IDLE;
                    end else begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (!req_seen) begin
                        done  <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Crossing capture
    // The register port loads these in the reg_clk edge that raises the request, so
    // they are stable for at least the two synchronizer cycles before this load.
    always @(posedge clk) begin
        if ((state == IDLE) && req_seen) begin
            access_write <= xfer_write;
            access_addr  <= xfer_addr;
            access_wdata <= xfer_wdata;
        end
    end

    // Read data for the port
    always @(posedge clk) begin
        if (finished && !access_write) begin
            read_data <= unmapped ? 32'd0 : response_rdata;
        end
    end

    // Requests
    always @(posedge clk) begin
        if (!rst_n) begin
            csr_req_q <= 1'b0;
            cfg_req_q <= 6'd0;
        end else begin
            csr_req_q <= (state == ISSUE) & (block == 3'd0);
            cfg_req_q <= (state == ISSUE) ? channel_select : 6'd0;
        end
    end

    // Bus, held until the next access
    always @(posedge clk) begin
        if (state == ISSUE) begin
            cfg_write_q <= access_write;
            cfg_addr_q  <= access_addr[12:0];
            cfg_wdata_q <= access_wdata;
        end
    end

    assign xfer_done  = done;
    assign xfer_rdata = read_data;
    assign csr_req    = csr_req_q;
    assign cfg_req    = cfg_req_q;
    assign cfg_write  = cfg_write_q;
    assign cfg_addr   = cfg_addr_q;
    assign cfg_wdata  = cfg_wdata_q;

endmodule
