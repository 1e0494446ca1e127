// The SRAM macro as the mutant proofs read it. The array is a black box on
// the ungated clock, so both designs read the same words wherever they make
// the same writes, and the output register is written out. An edge of the
// macro's clock without ce_in, which the bench's model answers with x, loads
// a word that the box makes up.
module sram_array (
    input  wire        clk,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] data,
    output wire [63:0] word,
    output wire [63:0] idle_word
);
endmodule

module fakeram_256x64_model (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        array_clk,
    input  wire        ce_in
);

    wire [63:0] word;
    wire [63:0] idle_word;

    sram_array u_array (
        .clk(array_clk),
        .write(ce_in & we_in),
        .addr(addr_in),
        .data(wd_in),
        .word(word),
        .idle_word(idle_word)
    );

    always @(posedge clk) begin
        rd_out <= ce_in ? word : idle_word;
    end

endmodule
