// Shift of a known pattern through every scan chain, checked bit by bit at scan_out
`timescale 1ns/1ps
module scan_shift #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int length [CHAINS];
    bit invert [CHAINS];
    int first_known [CHAINS];
    int mismatches [CHAINS];
    int checked [CHAINS];
    int cycles;
    bit stream [CHAINS][];

    initial begin
        int chains;
        automatic int longest = 0;
        automatic int failed = 0;

        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
            $fatal(1, "SCAN FAIL: the bench has %0d chains, the trace gives %0d", CHAINS, chains);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_%0d_length=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_%0d_invert=%%d", chain), value) || length[chain] < 1)
                $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", chain);
            invert[chain] = value[0];
            if (length[chain] > longest) longest = length[chain];
            first_known[chain] = -1;
        end

        // Twice the longest chain: every flop is filled with pattern bits, and
        // all of them are shifted out and checked
        cycles = 2 * longest;

        // Pattern: the flush sequence 0011 for 16 bits, then a 32-bit LFSR seeded by chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit [31:0] state = 32'h1 + 32'h9E37_79B9 * (chain + 1);
            stream[chain] = new[cycles];
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle < 16) begin
                    stream[chain][cycle] = cycle % 4 >= 2;
                end else begin
                    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                    stream[chain][cycle] = state[0];
                end
            end
        end

        // Shift: each bit is set 1 ns after a rising edge and scan_out read there too.
        // The first bit is set before the first edge, so no edge shifts a known
        // value ahead of the pattern.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
            @(posedge clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic seen;
                seen = scan_out[chain];
                if (first_known[chain] < 0 && !$isunknown(seen)) first_known[chain] = cycle;
                if (cycle >= length[chain] - 1) begin
                    logic expected;
                    expected = stream[chain][cycle - length[chain] + 1] ^ invert[chain];
                    checked[chain]++;
                    if (seen !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3)
                            $display("chain %0d: cycle %0d, bit %0d of the pattern: scan_out %b, expected %b",
                                     chain, cycle, cycle - length[chain] + 1, seen, expected);
                    end
                end
            end
        end

        // The flops start unknown, so the first known bit at scan_out gives each chain's length
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int measured = first_known[chain] < 0 ? -1 : first_known[chain] + 1;
            automatic bit good = measured == length[chain] && mismatches[chain] == 0 && checked[chain] > length[chain];
            $display("chain %2d: length %5d, first known bit after %5d shifts, %5d bits checked, %0d wrong, invert %0d: %s",
                     chain, length[chain], measured, checked[chain], mismatches[chain], invert[chain],
                     good ? "pass" : "FAIL");
            if (!good) failed++;
        end
        if (failed) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, cycles);
        end
        $finish;
    end

endmodule
