`include "mlsd_defs.vh"

module decode_valid (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        armed,
    input  wire        release_now,
    input  wire        blocks_fresh,
    input  wire [41:0] lead_samples,
    output wire        dec_valid,
    output wire [41:0] dec_samples
);

    // release to decision: window capture and the W + 2 tile stages
    localparam integer DEPTH = 9 + 2 * `MLSD_OVERLAP;

    reg                armed_prev;
    reg [DEPTH-1:0]    valid_stage;
    reg [42*DEPTH-1:0] sample_stage;

    wire window_valid;

    // the tile reference registers hold the new set only from the second armed cycle
    assign window_valid = release_now & blocks_fresh & armed & armed_prev;

    // valid bits, dropped whenever the tile clocks stop
    always @(posedge clk) begin
        if (!core_rst_n || !armed) begin
            armed_prev <= 1'b0;
            valid_stage <= {DEPTH{1'b0}};
        end else begin
            armed_prev <= 1'b1;
            valid_stage <= {valid_stage[DEPTH-2:0], window_valid};
        end
    end

    assign dec_valid = valid_stage[DEPTH-1];

    // tile 0 samples delayed to their decisions. The stages alternate in
    // polarity so that each flop's inverted output feeds the next one directly,
    // and with an odd depth the last stage holds the samples inverted.
    always @(posedge clk) begin
        sample_stage <= ~{sample_stage[42*(DEPTH-1)-1:0], lead_samples};
    end

    assign dec_samples = ~sample_stage[42*(DEPTH-1) +: 42];

endmodule
