module trigger_out (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        armed,
    input  wire        arm_load,
    input  wire [95:0] match,
    input  wire        match_valid,
    input  wire [19:0] holdoff,
    output reg         trig_flag,
    output reg  [6:0]  trig_index,
    output wire [15:0] trig_count
);

    reg  [19:0] holdoff_count;
    wire [11:0] group_any;
    wire [11:0] group_first;
    wire [35:0] group_lane;
    reg  [3:0]  group_index;
    reg  [2:0]  lane_index;
    wire        fire;
    wire        holdoff_idle;
    reg  [15:0] counted;
    wire [19:0] holdoff_below;
    wire [19:0] holdoff_next;

    genvar g;

    integer n;

    // lowest matching alignment, by groups of eight
    generate
        for (g = 0; g < 12; g = g + 1) begin : group
            wire [7:0] bits;
            reg  [2:0] lane;

            integer b;

            assign bits = match[8*g +: 8];
            assign group_any[g] = |bits;
            assign group_lane[3*g +: 3] = lane;

            always @(*) begin
                lane = 3'd0;
                for (b = 7; b >= 0; b = b - 1) begin
                    if (bits[b]) begin
                        lane = b[2:0];
                    end
                end
            end

            if (g == 0) begin : lowest
                assign group_first[g] = group_any[g];
            end else begin : upper
                assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
            end
        end
    endgenerate

    always @(*) begin
        group_index = 4'd0;
        lane_index = 3'd0;
        for (n = 0; n < 12; n = n + 1) begin
            group_index = group_index | ({4{group_first[n]}} & n[3:0]);
            lane_index = lane_index | ({3{group_first[n]}} & group_lane[3*n +: 3]);
        end
    end

    assign holdoff_idle = holdoff_count == 20'd0;
    assign fire = match_valid & armed & holdoff_idle & |group_any;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            trig_flag <= 1'b0;
            trig_index <= 7'd0;
        end else begin
            trig_flag <= fire;
            if (fire) begin
                trig_index <= {group_index, lane_index};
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

    // holdoff counts valid blocks
    assign holdoff_below = holdoff_count - 20'd1;
    assign holdoff_next = ({20{fire}} & holdoff) | ({20{match_valid & ~holdoff_idle}} & holdoff_below) | ({20{~match_valid | (holdoff_idle & ~fire)}} & holdoff_count);

    always @(posedge clk) begin
        if (!core_rst_n || !armed) begin
            holdoff_count <= 20'd0;
        end else begin
            holdoff_count <= holdoff_next;
        end
    end

endmodule
