module trigger_out (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         armed,
    input  wire         arm_load,
    input  wire [383:0] group_match,
    input  wire         match_valid,
    input  wire [19:0]  holdoff,
    output reg          trig_flag,
    output reg  [6:0]   trig_index,
    output wire [15:0]  trig_count
);

    reg  [19:0]   holdoff_base;
    wire [19:0]   holdoff_count;
    wire [95:0]   match;
    wire [254:0]  found;
    wire [1784:0] lowest;
    wire          fire;
    wire          holdoff_idle;
    reg  [15:0]   counted;
    wire [19:0]   holdoff_below;
    wire [19:0]   holdoff_next;

    genvar a;
    genvar level;
    genvar node;

    // groups of each alignment from the match stage
    generate
        for (a = 0; a < 96; a = a + 1) begin : alignment
            assign match[a] = &group_match[4*a +: 4];
        end
    endgenerate

    // Lowest matching alignment by a tree of pairs over 128 leaves. Level l
    // holds 128 >> l nodes from bit 256 - (256 >> l) of found, each with a
    // seven-bit index in lowest, so that the depth is seven two-way selects.
    assign found[127:0] = {32'd0, match};
    assign lowest[895:0] = 896'd0;

    generate
        for (level = 1; level < 8; level = level + 1) begin : tier
            for (node = 0; node < (128 >> level); node = node + 1) begin : pair
                localparam integer UPPER = 256 - (256 >> level) + node;
                localparam integer LOWER = 256 - (512 >> level) + 2 * node;

                assign found[UPPER] = found[LOWER] | found[LOWER+1];
                assign lowest[7*UPPER +: 7] = found[LOWER] ? lowest[7*LOWER +: 7] : (lowest[7*(LOWER+1) +: 7] | (7'd1 << (level - 1)));
            end
        end
    endgenerate

    assign holdoff_idle = holdoff_count == 20'd0;
    assign fire = match_valid & armed & holdoff_idle & found[254];

    always @(posedge clk) begin
        if (!core_rst_n) begin
            trig_flag <= 1'b0;
            trig_index <= 7'd0;
        end else begin
            trig_flag <= fire;
            if (fire) begin
                trig_index <= lowest[7*254 +: 7];
            end
        end
    end

    // The count register takes each trigger one cycle after its flag, and the
    // flag is added back for the count as read, so that the late trigger
    // decision never drives a carry chain.
    always @(posedge clk) begin
        if (!core_rst_n || arm_load) begin
            counted <= 16'd0;
        end else begin
            counted <= counted + {15'd0, trig_flag};
        end
    end

    assign trig_count = counted + {15'd0, trig_flag};

    // The counter holds the holdoff value after a trigger only through
    // trig_flag, so that the late fire decision does not select its 20 bits.
    // This is exact because the working holdoff changes only at an arm, and
    // fire needs the core armed.
    assign holdoff_count = trig_flag ? holdoff : holdoff_base;
    assign holdoff_below = holdoff_count - 20'd1;
    assign holdoff_next = (match_valid & ~holdoff_idle) ? holdoff_below : holdoff_count;

    always @(posedge clk) begin
        if (!core_rst_n || !armed) begin
            holdoff_base <= 20'd0;
        end else begin
            holdoff_base <= holdoff_next;
        end
    end

endmodule
