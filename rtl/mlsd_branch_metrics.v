module mlsd_branch_metrics (
    input  wire         clk,
    input  wire [6:0]   sample,
    input  wire         valid,
    input  wire [127:0] levels,
    output reg  [95:0]  branch_q
);

    genvar pair;

    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : entry
            wire [7:0] level_value = levels[8*pair +: 8];
            wire [8:0] difference = {{2{sample[6]}}, sample} - {level_value[7], level_value};
            wire [7:0] magnitude = difference[8] ? ~difference[7:0] + 8'd1 : difference[7:0];
            wire saturated = |magnitude[7:6];
            wire [5:0] metric = saturated ? 6'd63 : magnitude[5:0];

            // a missing right-overlap sample contributes nothing
            always @(posedge clk) begin
                branch_q[6*pair +: 6] <= valid ? metric : 6'd0;
            end
        end
    endgenerate

endmodule
