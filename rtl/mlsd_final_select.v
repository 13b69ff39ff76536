module mlsd_final_select (
    input  wire        clk,
    input  wire [31:0] metric_in,
    input  wire [47:0] survivor_in,
    output reg  [11:0] decision_q
);

    // sign of metric_b - metric_a modulo 256
    function below;
        input [7:0] metric_a;
        input [7:0] metric_b;
        begin
            below = metric_b[7] ^ metric_a[7] ^ (metric_b[6:0] < metric_a[6:0]);
        end
    endfunction

    wire [7:0] metric0 = metric_in[7:0];
    wire [7:0] metric1 = metric_in[15:8];
    wire [7:0] metric2 = metric_in[23:16];
    wire [7:0] metric3 = metric_in[31:24];

    wire below01 = below(metric0, metric1);
    wire below02 = below(metric0, metric2);
    wire below03 = below(metric0, metric3);
    wire below12 = below(metric1, metric2);
    wire below13 = below(metric1, metric3);
    wire below23 = below(metric2, metric3);

    // best final state, lowest index on a tie
    wire best0 = ~below01 & ~below02 & ~below03;
    wire best1 = below01 & ~below12 & ~below13;
    wire best2 = below02 & below12 & ~below23;
    wire best3 = below03 & below13 & below23;

    wire [11:0] from0 = {12{best0}} & survivor_in[11:0];
    wire [11:0] from1 = {12{best1}} & survivor_in[23:12];
    wire [11:0] from2 = {12{best2}} & survivor_in[35:24];
    wire [11:0] from3 = {12{best3}} & survivor_in[47:36];

    always @(posedge clk) begin
        decision_q <= from0 | from1 | from2 | from3;
    end

endmodule
