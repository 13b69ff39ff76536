`include "mlsd_defs.vh"

module mlsd_tile #(
    parameter integer OVERLAP = `MLSD_OVERLAP
) (
    input  wire                       clk,
    input  wire                       clk_en,
    input  wire [7*(6+2*OVERLAP)-1:0] win_samples,
    input  wire [OVERLAP-1:0]         win_right_valid,
    input  wire [127:0]               ref_levels,
    output wire [11:0]                dec_symbols,
    input  wire                       scan_en,
    input  wire                       scan_in,
    output wire                       scan_out
);

    localparam integer WINDOW = 6 + 2 * OVERLAP;

    // survivor bits after a step, two per earlier center position and state
    function integer history_width;
        input integer step_index;
        begin
            if (step_index > OVERLAP + 6)
                history_width = 48;
            else if (step_index > OVERLAP)
                history_width = 8 * (step_index - OVERLAP);
            else
                history_width = 0;
        end
    endfunction

    function integer history_base;
        input integer step_index;
        integer earlier;
        begin
            history_base = 0;
            for (earlier = 0; earlier < step_index; earlier = earlier + 1)
                history_base = history_base + history_width(earlier);
        end
    endfunction

    localparam integer HISTORY_BITS = history_base(WINDOW);

    wire gated_clk;

    reg [7*WINDOW-1:0] window_q;
    reg [OVERLAP-1:0]  right_valid_q;
    reg [127:0]        reference_q;

    wire [96*WINDOW-1:0]     branch_metric;
    wire [32*(WINDOW+1)-1:0] metric_chain;
    wire [16*WINDOW-1:0]     select;
    wire [HISTORY_BITS-1:0]  history;

    genvar k;
    genvar source;

    // clock root
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clk_en),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // window and reference capture
    always @(posedge gated_clk) begin
        window_q <= win_samples;
        right_valid_q <= win_right_valid;
        reference_q <= ref_levels;
    end

    // branch metrics, sample k meets the reference set of cycle k
    generate
        for (k = 0; k < WINDOW; k = k + 1) begin : branch
            wire [6:0] sample;
            wire valid;

            if (k == 0) begin : direct
                assign sample = window_q[6:0];
                assign valid = 1'b1;
            end

            if (k > 0 && k < 6 + OVERLAP) begin : inner
                mlsd_delay_line #(
                    .WIDTH(7),
                    .DEPTH(k)
                ) u_delay_line (
                    .clk(gated_clk),
                    .data_in(window_q[7*k +: 7]),
                    .data_out(sample)
                );
                assign valid = 1'b1;
            end

            if (k >= 6 + OVERLAP) begin : right
                mlsd_delay_line #(
                    .WIDTH(8),
                    .DEPTH(k)
                ) u_delay_line (
                    .clk(gated_clk),
                    .data_in({right_valid_q[k-6-OVERLAP], window_q[7*k +: 7]}),
                    .data_out({valid, sample})
                );
            end

            mlsd_branch_metrics u_branch_metrics (
                .clk(gated_clk),
                .sample(sample),
                .valid(valid),
                .levels(reference_q),
                .branch_q(branch_metric[96*k +: 96])
            );
        end
    endgenerate

    // trellis, one add-compare-select step per stage
    assign metric_chain[31:0] = 32'd0;

    generate
        for (k = 0; k < WINDOW; k = k + 1) begin : step
            mlsd_acs u_acs (
                .clk(gated_clk),
                .metric_in(metric_chain[32*k +: 32]),
                .branch_in(branch_metric[96*k +: 96]),
                .select(select[16*k +: 16]),
                .metric_q(metric_chain[32*(k+1) +: 32])
            );

            // register exchange of the center decisions
            if (history_width(k) > 0) begin : kept
                localparam integer WIDTH = history_width(k) / 4;
                localparam integer EARLIER = history_width(k - 1) / 4;
                localparam integer EARLIER_BASE = history_base(k - 1);

                wire [4*WIDTH-1:0] candidate;

                for (source = 0; source < 4; source = source + 1) begin : path
                    localparam [1:0] SYMBOL = source;

                    if (EARLIER == 0) begin : first
                        assign candidate[WIDTH*source +: WIDTH] = SYMBOL;
                    end

                    if (EARLIER > 0 && EARLIER < WIDTH) begin : append
                        assign candidate[WIDTH*source +: WIDTH] = {SYMBOL, history[EARLIER_BASE + EARLIER*source +: EARLIER]};
                    end

                    if (EARLIER == WIDTH) begin : hold
                        assign candidate[WIDTH*source +: WIDTH] = history[EARLIER_BASE + EARLIER*source +: EARLIER];
                    end
                end

                mlsd_survivors #(
                    .WIDTH(WIDTH)
                ) u_survivors (
                    .clk(gated_clk),
                    .select(select[16*k +: 16]),
                    .candidate(candidate),
                    .survivor_q(history[history_base(k) +: 4*WIDTH])
                );
            end
        end
    endgenerate

    // best final state
    mlsd_final_select u_final_select (
        .clk(gated_clk),
        .metric_in(metric_chain[32*WINDOW +: 32]),
        .survivor_in(history[history_base(WINDOW-1) +: 48]),
        .decision_q(dec_symbols)
    );

    // the scan chain is stitched after synthesis
    assign scan_out = 1'b0;

endmodule
