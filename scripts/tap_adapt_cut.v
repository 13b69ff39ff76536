module tap_adapt_cut (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         ctrl_arm,
    input  wire         ctrl_adapt,
    input  wire         ctrl_tap_load,
    input  wire [27:0]  levels,
    input  wire [5:0]   tap_start,
    input  wire [63:0]  pattern,
    input  wire [31:0]  mask,
    input  wire [19:0]  holdoff,
    input  wire [51:0]  arm_products,
    input  wire         dec_valid,
    input  wire [11:0]  decisions,
    input  wire [41:0]  dec_samples,
    input  wire [127:0] refs,
    input  wire [1:0]   history_last,
    input  wire         history_valid,
    output wire         armed,
    output wire [7:0]   column_enable,
    output wire         arm_load,
    output wire [27:0]  work_levels,
    output wire [63:0]  work_pattern,
    output wire [31:0]  work_mask,
    output wire [19:0]  work_holdoff,
    output wire [5:0]   work_tap,
    output wire [51:0]  products,
    output wire [12:0]  state_terms,
    output wire [11:0]  state_period_sum,
    output wire [7:0]   state_period_count,
    output wire [7:0]   state_tap,
    output wire [155:0] state_products
);

    genvar i;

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
        .decisions(decisions),
        .samples(dec_samples),
        .refs(refs),
        .levels(work_levels),
        .history_last(history_last),
        .history_valid(history_valid),
        .tap(work_tap),
        .products(products)
    );

    // registers of the tap adaptation, for the induction
    assign state_terms = {u_tap_adapt.term_up, u_tap_adapt.term_down, u_tap_adapt.term_valid};
    assign state_period_sum = u_tap_adapt.period_sum;
    assign state_tap = {u_tap_adapt.step_up, u_tap_adapt.step_down, u_tap_adapt.tap_base};

    // The period counter is compared only while armed, because a counter
    // without its core reset can differ in the cycle after a core reset, in
    // which armed is already low.
    assign state_period_count = armed ? u_tap_adapt.period_count : 8'd0;

    generate
        for (i = 0; i < 4; i = i + 1) begin : predecessor
            assign state_products[39*i +: 39] = {u_tap_adapt.predecessor[i].product,
                                                 u_tap_adapt.predecessor[i].product_above,
                                                 u_tap_adapt.predecessor[i].product_below};
        end
    endgenerate

endmodule
