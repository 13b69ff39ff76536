module reference_gen (
    input  wire         clk,
    input  wire [51:0]  products,
    input  wire [27:0]  work_levels,
    output reg  [127:0] refs
);

    genvar i;
    genvar j;

    // REF[i][j] = LEVEL[j] + (product + 32, or 31 under a negative LEVEL[i]) / 64,
    // rounded down, which rounds halves away from zero
    generate
        for (i = 0; i < 4; i = i + 1) begin : predecessor
            wire [12:0] product;
            wire        round_carry;

            assign product = products[13*i +: 13];
            assign round_carry = product[5] & (~work_levels[7*i+6] | |product[4:0]);

            for (j = 0; j < 4; j = j + 1) begin : symbol
                wire [8:0] total;

                // the round carry enters through a forced carry out of bit 0
                assign total = {work_levels[7*j+6], work_levels[7*j +: 7], 1'b1} + {product[12], product[12:6], round_carry};

                always @(posedge clk) begin
                    refs[8*(4*i+j) +: 8] <= total[8:1];
                end
            end
        end
    endgenerate

endmodule
