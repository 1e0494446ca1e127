// Phase-error record writer
//
// Four consecutive points are packed into one 64-bit word, which goes to
// record RAM (n >> 2) & 3 at {write half, n >> 4}. The finished word waits in
// a one-word buffer until the RAM port is free, because the lanes may hold all
// four record RAMs in that cycle. The write half is chosen at sweep start as
// the other one than the last complete half, and the write of point 2047 makes
// it the last complete half unless the record is held.
module record_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sweep_start,
    input  wire        record_hold,

    input  wire        point_valid,
    input  wire [10:0] point_index,
    input  wire [15:0] point_error,

    output wire        write_request,
    output wire [1:0]  write_ram,
    output wire [7:0]  write_addr,
    output wire [63:0] write_data,
    input  wire        write_grant,

    output wire        write_half,
    output wire        complete_half,
    output wire [15:0] sequence_number
);

    reg        point_valid_r;
    reg [10:0] point_index_r;
    reg [15:0] point_error_r;
    reg [47:0] pack;
    reg        word_valid;
    reg [1:0]  word_ram;
    reg [7:0]  word_addr;
    reg [63:0] word_data;
    reg        word_last;
    reg        half;
    reg        last_half;
    reg [15:0] sequence_count;

    // Input register
    always @(posedge clk) begin
        if (!rst_n) begin
            point_valid_r <= 1'b0;
        end else begin
            point_valid_r <= point_valid;
        end
    end

    always @(posedge clk) begin
        point_index_r <= point_index;
        point_error_r <= point_error;
    end

    wire word_done = point_valid_r & (point_index_r[1:0] == 2'd3);

    // Packing
    always @(posedge clk) begin
        if (point_valid_r & (point_index_r[1:0] == 2'd0)) begin
            pack[15:0] <= point_error_r;
        end
        if (point_valid_r & (point_index_r[1:0] == 2'd1)) begin
            pack[31:16] <= point_error_r;
        end
        if (point_valid_r & (point_index_r[1:0] == 2'd2)) begin
            pack[47:32] <= point_error_r;
        end
    end

    // One-word buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (word_done) begin
            word_valid <= 1'b1;
        end else if (write_grant) begin
            word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            word_data <= {point_error_r, pack};
            word_ram <= point_index_r[3:2];
            word_addr <= {half, point_index_r[10:4]};
            word_last <= (point_index_r[10:2] == 9'd511);
        end
    end

    // Halves and sequence number
    always @(posedge clk) begin
        if (!rst_n) begin
            half <= 1'b1;
            last_half <= 1'b0;
            sequence_count <= 16'd0;
        end else begin
            if (sweep_start) begin
                half <= ~last_half;
            end
            if (write_grant & word_last & ~record_hold) begin
                last_half <= word_addr[7];
                sequence_count <= sequence_count + 16'd1;
            end
        end
    end

    assign write_request = word_valid;
    assign write_ram = word_ram;
    assign write_addr = word_addr;
    assign write_data = word_data;
    assign write_half = half;
    assign complete_half = last_half;
    assign sequence_number = sequence_count;

endmodule
