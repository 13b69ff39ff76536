module pattern_match (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         armed,
    input  wire         dec_valid,
    input  wire [191:0] decisions,
    input  wire [63:0]  pattern,
    input  wire [31:0]  mask,
    output reg  [383:0] group_match,
    output reg          match_valid,
    output wire [1:0]   history_last,
    output reg          history_valid
);

    reg  [61:0]  history;
    wire [253:0] stream;
    wire [507:0] hot;
    wire [127:0] disallow;

    genvar j;
    genvar k;
    genvar s;
    genvar a;
    genvar g;

    // positions 0 to 30 are lanes 65 to 95 of the previous valid block
    assign stream = {decisions, history};

    // one-hot symbols, with every history bit set while the history is not valid
    generate
        for (j = 0; j < 127; j = j + 1) begin : position
            for (s = 0; s < 4; s = s + 1) begin : symbol
                if (j < 31) begin : past
                    assign hot[4*j+s] = (stream[2*j +: 2] == s) | ~history_valid;
                end else begin : current
                    assign hot[4*j+s] = (stream[2*j +: 2] == s);
                end
            end
        end
    endgenerate

    // symbols that fail each compared pattern position
    generate
        for (k = 0; k < 32; k = k + 1) begin : pattern_symbol
            for (s = 0; s < 4; s = s + 1) begin : symbol
                assign disallow[4*k+s] = mask[k] & (pattern[2*k +: 2] != s);
            end
        end
    endgenerate

    // Alignment a compares pattern position k with stream position a + k. Only
    // the four eight-symbol groups of each alignment are registered here, and
    // the trigger stage ANDs them, so that the decision cycle stays short.
    generate
        for (a = 0; a < 96; a = a + 1) begin : alignment
            for (g = 0; g < 4; g = g + 1) begin : group
                always @(posedge clk) begin
                    group_match[4*a+g] <= ~|(hot[4*(a+8*g) +: 32] & disallow[32*g +: 32]);
                end
            end
        end
    endgenerate

    // block valid and history
    always @(posedge clk) begin
        if (!core_rst_n || !armed) begin
            match_valid <= 1'b0;
            history_valid <= 1'b0;
        end else begin
            match_valid <= dec_valid;
            if (dec_valid) begin
                history_valid <= 1'b1;
            end
        end
    end

    // a block decided in the cycle of a disarm is stored, but never marked valid
    always @(posedge clk) begin
        if (dec_valid) begin
            history <= decisions[191:130];
        end
    end

    assign history_last = history[61:60];

endmodule
