`include "mlsd_defs.vh"

module stream_window (
    input  wire                                 clk,
    input  wire                                 core_rst_n,
    input  wire [671:0]                         s_axis_tdata,
    input  wire                                 s_axis_tvalid,
    output wire                                 release_now,
    output wire                                 blocks_fresh,
    output wire [16*7*(6+2*`MLSD_OVERLAP)-1:0] windows,
    output wire [16*`MLSD_OVERLAP-1:0]          right_valid,
    output wire [41:0]                          lead_samples
);

    localparam integer OVERLAP = `MLSD_OVERLAP;
    localparam integer WINDOW = 6 + 2 * OVERLAP;

    reg [671:0]         in_block;
    reg [671:0]         hold_block;
    reg [7*OVERLAP-1:0] tail_block;
    reg                 in_valid;
    reg  [7:0]          column_valid;
    reg                 hold_fresh;
    reg                 tail_fresh;
    reg                 hold_pending;
    reg                 hold_waited;

    genvar c;
    genvar t;
    genvar k;
    genvar r;

    // block registers, tail keeps only the lanes that tile windows reach
    always @(posedge clk) begin
        in_block <= s_axis_tdata;
    end

    // Each column has its own copy of in_valid to load its lanes of hold and
    // tail, so that the enable does not cross the die.
    generate
        for (c = 0; c < 8; c = c + 1) begin : column
            always @(posedge clk) begin
                if (column_valid[c]) begin
                    hold_block[84*c +: 84] <= in_block[84*c +: 84];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (column_valid[7]) begin
            tail_block <= hold_block[672-7*OVERLAP +: 7*OVERLAP];
        end
    end

    // beat tracking and release
    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_valid <= 1'b0;
            column_valid <= 8'd0;
            hold_fresh <= 1'b0;
            tail_fresh <= 1'b0;
            hold_pending <= 1'b0;
            hold_waited <= 1'b0;
        end else begin
            in_valid <= s_axis_tvalid;
            column_valid <= {8{s_axis_tvalid}};
            if (in_valid) begin
                hold_fresh <= 1'b1;
                tail_fresh <= hold_fresh;
            end
            hold_pending <= in_valid | (hold_pending & ~hold_waited);
            hold_waited <= ~in_valid & hold_pending & ~hold_waited;
        end
    end

    // a held block goes out with the next beat, or one cycle late without it
    assign release_now = hold_pending & (in_valid | hold_waited);
    assign blocks_fresh = tail_fresh;

    // tile windows around the block in hold
    generate
        for (t = 0; t < 16; t = t + 1) begin : tile
            for (k = 0; k < WINDOW; k = k + 1) begin : sample
                localparam integer LANE = 6 * t - OVERLAP + k;

                if (LANE < 0) begin : from_tail
                    assign windows[7*(WINDOW*t+k) +: 7] = tail_block[7*(LANE+OVERLAP) +: 7];
                end else if (LANE > 95) begin : from_in
                    assign windows[7*(WINDOW*t+k) +: 7] = in_block[7*(LANE-96) +: 7];
                end else begin : from_hold
                    assign windows[7*(WINDOW*t+k) +: 7] = hold_block[7*LANE +: 7];
                end
            end

            for (r = 0; r < OVERLAP; r = r + 1) begin : right
                if (6 * t + 6 + r > 95) begin : next_block
                    assign right_valid[OVERLAP*t+r] = in_valid;
                end else begin : same_block
                    assign right_valid[OVERLAP*t+r] = 1'b1;
                end
            end
        end
    endgenerate

    assign lead_samples = hold_block[41:0];

endmodule
