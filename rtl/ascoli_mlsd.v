`include "mlsd_defs.vh"

module ascoli_mlsd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [671:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         trig_flag,
    output wire [6:0]   trig_index,
    input  wire         s_axil_aclk,
    input  wire         s_axil_aresetn,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    localparam integer OVERLAP = `MLSD_OVERLAP;
    localparam integer WINDOW = 6 + 2 * OVERLAP;

    wire core_rst_n;
    wire core_stages_released;

    wire                      release_now;
    wire                      blocks_fresh;
    wire [16*7*WINDOW-1:0]    windows;
    wire [16*OVERLAP-1:0]     right_valid;
    wire [41:0]               lead_samples;
    wire                      dec_valid;
    wire [41:0]               dec_samples;
    wire [191:0]              decisions;

    wire        ctrl_arm;
    wire        ctrl_adapt;
    wire        ctrl_tap_load;
    wire [27:0] levels;
    wire [5:0]  tap_start;
    wire [63:0] pattern;
    wire [31:0] mask;
    wire [19:0] holdoff;

    wire        armed;
    wire [7:0]  column_enable;
    wire        arm_load;
    wire [27:0] work_levels;
    wire [63:0] work_pattern;
    wire [31:0] work_mask;
    wire [19:0] work_holdoff;
    wire [5:0]  work_tap;
    wire [51:0] arm_products;
    wire [51:0] products;
    wire [127:0] refs;

    wire [383:0] group_match;
    wire        match_valid;
    wire [1:0]  history_last;
    wire        history_valid;
    wire [15:0] trig_count;

    genvar t;

    core_reset u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .core_rst_n(core_rst_n),
        .stages_released(core_stages_released)
    );

    stream_window u_stream_window (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .release_now(release_now),
        .blocks_fresh(blocks_fresh),
        .windows(windows),
        .right_valid(right_valid),
        .lead_samples(lead_samples)
    );

    decode_valid u_decode_valid (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .armed(armed),
        .release_now(release_now),
        .blocks_fresh(blocks_fresh),
        .lead_samples(lead_samples),
        .dec_valid(dec_valid),
        .dec_samples(dec_samples)
    );

    arm_control u_arm_control (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .ctrl_arm(ctrl_arm),
        .levels(levels),
        .pattern(pattern),
        .mask(mask),
        .holdoff(holdoff),
        .armed(armed),
        .column_enable(column_enable),
        .arm_load(arm_load),
        .work_levels(work_levels),
        .work_pattern(work_pattern),
        .work_mask(work_mask),
        .work_holdoff(work_holdoff)
    );

    reference_gen u_reference_gen (
        .clk(clk),
        .products(products),
        .work_levels(work_levels),
        .refs(refs)
    );

    // decoder tiles, two to a column
    generate
        for (t = 0; t < 16; t = t + 1) begin : tile
            mlsd_tile u_tile (
                .clk(clk),
                .clk_en(column_enable[t/2]),
                .win_samples(windows[7*WINDOW*t +: 7*WINDOW]),
                .win_right_valid(right_valid[OVERLAP*t +: OVERLAP]),
                .ref_levels(refs),
                .dec_symbols(decisions[12*t +: 12]),
                .scan_en(scan_en),
                .scan_in(scan_in[t]),
                .scan_out()
            );
        end
    endgenerate

    pattern_match u_pattern_match (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .armed(armed),
        .dec_valid(dec_valid),
        .decisions(decisions),
        .pattern(work_pattern),
        .mask(work_mask),
        .group_match(group_match),
        .match_valid(match_valid),
        .history_last(history_last),
        .history_valid(history_valid)
    );

    trigger_out u_trigger_out (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .armed(armed),
        .arm_load(arm_load),
        .group_match(group_match),
        .match_valid(match_valid),
        .holdoff(work_holdoff),
        .trig_flag(trig_flag),
        .trig_index(trig_index),
        .trig_count(trig_count)
    );

    tap_adapt u_tap_adapt (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .armed(armed),
        .ctrl_adapt(ctrl_adapt),
        .arm_load(arm_load),
        .ctrl_tap_load(ctrl_tap_load),
        .tap_start(tap_start),
        .arm_products(arm_products),
        .dec_valid(dec_valid),
        .decisions(decisions[11:0]),
        .samples(dec_samples),
        .refs(refs),
        .levels(work_levels),
        .history_last(history_last),
        .history_valid(history_valid),
        .tap(work_tap),
        .products(products)
    );

    axil_regs u_axil_regs (
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .core_stages_released(core_stages_released),
        .armed(armed),
        .work_tap(work_tap),
        .trig_count(trig_count),
        .ctrl_arm(ctrl_arm),
        .ctrl_adapt(ctrl_adapt),
        .ctrl_tap_load(ctrl_tap_load),
        .levels(levels),
        .tap_start(tap_start),
        .pattern(pattern),
        .mask(mask),
        .holdoff(holdoff),
        .arm_products(arm_products)
    );

    // chains are stitched after synthesis
    assign scan_out = 17'd0;

endmodule
