module core_reset (
    input  wire clk,
    input  wire rst_n,
    output wire core_rst_n,
    output wire stages_released
);

    reg [4:0] rst_stage;

    always @(posedge clk) begin
        rst_stage <= {rst_stage[3:0], rst_n};
    end

    assign core_rst_n = rst_stage[4];
    assign stages_released = &rst_stage;

endmodule
