module mlsd_acs (
    input  wire        clk,
    input  wire [31:0] metric_in,
    input  wire [95:0] branch_in,
    output wire [15:0] select,
    output reg  [31:0] metric_q
);

    wire [7:0] metric0 = metric_in[7:0];
    wire [7:0] metric1 = metric_in[15:8];
    wire [7:0] metric2 = metric_in[23:16];
    wire [7:0] metric3 = metric_in[31:24];

    genvar state;

    generate
        for (state = 0; state < 4; state = state + 1) begin : target
            wire [5:0] branch0 = branch_in[6*state +: 6];
            wire [5:0] branch1 = branch_in[6*(4+state) +: 6];
            wire [5:0] branch2 = branch_in[6*(8+state) +: 6];
            wire [5:0] branch3 = branch_in[6*(12+state) +: 6];

            // add
            wire [7:0] candidate0 = metric0 + {2'b00, branch0};
            wire [7:0] candidate1 = metric1 + {2'b00, branch1};
            wire [7:0] candidate2 = metric2 + {2'b00, branch2};
            wire [7:0] candidate3 = metric3 + {2'b00, branch3};

            // compare
            wire below01 = candidate1[7] ^ candidate0[7] ^ (candidate1[6:0] < candidate0[6:0]);
            wire below02 = candidate2[7] ^ candidate0[7] ^ (candidate2[6:0] < candidate0[6:0]);
            wire below03 = candidate3[7] ^ candidate0[7] ^ (candidate3[6:0] < candidate0[6:0]);
            wire below12 = candidate2[7] ^ candidate1[7] ^ (candidate2[6:0] < candidate1[6:0]);
            wire below13 = candidate3[7] ^ candidate1[7] ^ (candidate3[6:0] < candidate1[6:0]);
            wire below23 = candidate3[7] ^ candidate2[7] ^ (candidate3[6:0] < candidate2[6:0]);

            // lowest predecessor wins a tie
            wire select0 = ~below01 & ~below02 & ~below03;
            wire select1 = below01 & ~below12 & ~below13;
            wire select2 = below02 & below12 & ~below23;
            wire select3 = below03 & below13 & below23;

            assign select[4*state +: 4] = {select3, select2, select1, select0};

            always @(posedge clk) begin
                metric_q[8*state +: 8] <= ({8{select0}} & candidate0) | ({8{select1}} & candidate1) | ({8{select2}} & candidate2) | ({8{select3}} & candidate3);
            end
        end
    endgenerate

endmodule
