module mlsd_acs (
    input  wire        clk,
    input  wire [31:0] metric_in,
    input  wire [95:0] branch_in,
    output wire [15:0] select,
    output reg  [31:0] metric_q
);

    // candidate b below candidate a, modulo 256
    // The four operands stay in carry-save form and only the carry into bit 7 is
    // resolved, so the test runs beside the candidate adders instead of after them.
    function below;
        input [7:0] metric_a;
        input [5:0] branch_a;
        input [7:0] metric_b;
        input [5:0] branch_b;
        reg [7:0] plus_branch;
        reg [7:0] minus_metric;
        reg [7:0] minus_branch;
        reg [7:0] first_sum;
        reg [7:0] first_carry;
        reg [7:0] sum;
        reg [7:0] carry;
        reg [6:0] generate_bit;
        reg [6:1] propagate_bit;
        reg generate_low;
        reg generate_high;
        reg propagate_high;
        begin
            plus_branch = {2'b00, branch_b};
            minus_metric = ~metric_a;
            minus_branch = {2'b11, ~branch_a};

            // two 3:2 levels, the +1 of each negation enters at a free carry bit
            first_sum = metric_b ^ minus_metric ^ plus_branch;
            first_carry = {(metric_b[6:0] & minus_metric[6:0]) | (metric_b[6:0] & plus_branch[6:0]) | (minus_metric[6:0] & plus_branch[6:0]), 1'b1};
            sum = first_sum ^ first_carry ^ minus_branch;
            carry = {(first_sum[6:0] & first_carry[6:0]) | (first_sum[6:0] & minus_branch[6:0]) | (first_carry[6:0] & minus_branch[6:0]), 1'b1};

            // carry into the sign bit, looked ahead over bits 3:0 and 6:4
            generate_bit = sum[6:0] & carry[6:0];
            propagate_bit = sum[6:1] | carry[6:1];
            generate_low = generate_bit[3] | (propagate_bit[3] & generate_bit[2]) | (propagate_bit[3] & propagate_bit[2] & generate_bit[1]) | (propagate_bit[3] & propagate_bit[2] & propagate_bit[1] & generate_bit[0]);
            generate_high = generate_bit[6] | (propagate_bit[6] & generate_bit[5]) | (propagate_bit[6] & propagate_bit[5] & generate_bit[4]);
            propagate_high = propagate_bit[6] & propagate_bit[5] & propagate_bit[4];
            below = sum[7] ^ carry[7] ^ (generate_high | (propagate_high & generate_low));
        end
    endfunction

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
            wire below01 = below(metric0, branch0, metric1, branch1);
            wire below02 = below(metric0, branch0, metric2, branch2);
            wire below03 = below(metric0, branch0, metric3, branch3);
            wire below12 = below(metric1, branch1, metric2, branch2);
            wire below13 = below(metric1, branch1, metric3, branch3);
            wire below23 = below(metric2, branch2, metric3, branch3);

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
