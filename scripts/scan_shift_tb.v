`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_chains.vh"

    localparam integer PATTERN = 256;

    reg                   shift_clock = 1'b0;
    reg  [SCAN_WIDTH-1:0] scan_in = {SCAN_WIDTH{1'b0}};
    wire [SCAN_WIDTH-1:0] scan_out;

`include "scan_design.vh"

    // both clocks of the shift mode, 10 ns
    always #5 shift_clock = ~shift_clock;

    // a known pattern for each chain
    reg [PATTERN-1:0] pattern [0:CHAINS-1];
    reg [31:0]        seed;
    integer           chain;
    integer           bit_index;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            seed = 32'h9e37_79b9 ^ chain;
            for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
                seed = seed ^ (seed << 13);
                seed = seed ^ (seed >> 17);
                seed = seed ^ (seed << 5);
                pattern[chain][bit_index] = seed[0];
            end
            scan_in[CHAIN_PORT[32*chain +: 32]] = pattern[chain][0];
        end
    end

    // Bit n enters at edge n+1 and, after a chain of L flops, shows at its
    // output from edge n+L, so it is compared in the cycle after that edge.
    integer edges = 0;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    integer length;
    integer port;
    integer position;
    reg     expected;
    reg     seen;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
        end
    end

    always @(posedge shift_clock) begin
        edges <= edges + 1;
    end

    always @(negedge shift_clock) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = CHAIN_LENGTH[32*chain +: 32];
            port = CHAIN_PORT[32*chain +: 32];
            position = edges - length;
            if (position >= 0 && position < PATTERN) begin
                expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
                seen = scan_out[port];
                compared[chain] = compared[chain] + 1;
                if (seen !== 1'b0 && seen !== 1'b1) begin
                    unknowns[chain] = unknowns[chain] + 1;
                end else if (seen !== expected) begin
                    mismatches[chain] = mismatches[chain] + 1;
                end
                if (seen !== expected && mismatches[chain] + unknowns[chain] == 1) begin
                    $display("scan: chain %0d bit %0d came out %b, expected %b, after edge %0d", chain, position, seen,
                             expected, edges);
                end
            end
            scan_in[port] = edges < PATTERN ? pattern[chain][edges] : 1'b0;
        end
    end

    integer failed;

    initial begin
        #(10.0 * (LONGEST + PATTERN + 4));
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d (scan_out[%0d]), %0d flops, %0s, %0d of %0d bits compared, %0d wrong, %0d unknown",
                     chain, CHAIN_PORT[32*chain +: 32], CHAIN_LENGTH[32*chain +: 32],
                     CHAIN_INVERTS[chain] ? "inverting" : "upright", compared[chain], PATTERN, mismatches[chain],
                     unknowns[chain]);
            if (compared[chain] != PATTERN || mismatches[chain] != 0 || unknowns[chain] != 0) begin
                failed = failed + 1;
            end
        end
        $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
        $display("scan: %0s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
