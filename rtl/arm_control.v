module arm_control (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        ctrl_arm,
    input  wire [27:0] levels,
    input  wire [63:0] pattern,
    input  wire [31:0] mask,
    input  wire [19:0] holdoff,
    output reg         armed,
    output reg  [7:0]  column_enable,
    output wire        arm_load,
    output reg  [27:0] work_levels,
    output reg  [63:0] work_pattern,
    output reg  [31:0] work_mask,
    output reg  [19:0] work_holdoff
);

    // arm state, with one copy of the tile clock enable per column
    always @(posedge clk) begin
        if (!core_rst_n) begin
            armed <= 1'b0;
            column_enable <= 8'd0;
        end else begin
            armed <= ctrl_arm;
            column_enable <= {8{ctrl_arm}};
        end
    end

    assign arm_load = ctrl_arm & ~armed & core_rst_n;

    // working copies
    always @(posedge clk) begin
        if (arm_load) begin
            work_levels <= levels;
            work_pattern <= pattern;
            work_mask <= mask;
            work_holdoff <= holdoff;
        end
    end

endmodule
