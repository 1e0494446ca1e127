// Model of the 256x64 SRAM macro with a replacing write
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    // A read returns the old word, as the kit's model does. The word is
    // rewritten on every access, so an unknown we_in leaves it unknown.
    always @(posedge clk) begin
        if (ce_in) begin
            mem[addr_in] <= we_in ? wd_in : mem[addr_in];
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
