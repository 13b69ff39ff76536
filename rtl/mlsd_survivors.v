module mlsd_survivors #(
    parameter integer WIDTH = 2
) (
    input  wire               clk,
    input  wire [15:0]        select,
    input  wire [4*WIDTH-1:0] candidate,
    output reg  [4*WIDTH-1:0] survivor_q
);

    genvar state;

    generate
        for (state = 0; state < 4; state = state + 1) begin : target
            wire [WIDTH-1:0] from0 = {WIDTH{select[4*state]}} & candidate[0 +: WIDTH];
            wire [WIDTH-1:0] from1 = {WIDTH{select[4*state+1]}} & candidate[WIDTH +: WIDTH];
            wire [WIDTH-1:0] from2 = {WIDTH{select[4*state+2]}} & candidate[2*WIDTH +: WIDTH];
            wire [WIDTH-1:0] from3 = {WIDTH{select[4*state+3]}} & candidate[3*WIDTH +: WIDTH];

            always @(posedge clk) begin
                survivor_q[WIDTH*state +: WIDTH] <= from0 | from1 | from2 | from3;
            end
        end
    endgenerate

endmodule
