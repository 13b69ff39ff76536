module mlsd_delay_line #(
    parameter integer WIDTH = 7,
    parameter integer DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH*DEPTH-1:0] line_q;
    integer tap;

    always @(posedge clk) begin
        line_q[WIDTH-1:0] <= data_in;
        for (tap = 1; tap < DEPTH; tap = tap + 1) begin
            line_q[WIDTH*tap +: WIDTH] <= line_q[WIDTH*(tap-1) +: WIDTH];
        end
    end

    assign data_out = line_q[WIDTH*(DEPTH-1) +: WIDTH];

endmodule
