module tap_adapt (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         armed,
    input  wire         ctrl_adapt,
    input  wire         arm_load,
    input  wire         ctrl_tap_load,
    input  wire [5:0]   tap_start,
    input  wire [51:0]  arm_products,
    input  wire         dec_valid,
    input  wire [11:0]  decisions,
    input  wire [41:0]  samples,
    input  wire [127:0] refs,
    input  wire [27:0]  levels,
    input  wire [1:0]   history_last,
    input  wire         history_valid,
    output wire [5:0]   tap,
    output wire [51:0]  products
);

    wire        [95:0] up_table;
    wire        [95:0] down_table;
    reg         [5:0]  up;
    reg         [5:0]  down;
    reg         [5:0]  term_up;
    reg         [5:0]  term_down;
    reg                term_valid;
    wire        [1:0]  up_low;
    wire        [1:0]  up_high;
    wire        [1:0]  down_low;
    wire        [1:0]  down_high;
    wire        [2:0]  up_count;
    wire        [2:0]  down_count;
    reg  signed [11:0] period_sum;
    reg         [7:0]  period_count;
    wire signed [11:0] period_total;
    wire        [5:0]  period_base;
    wire        [5:0]  period_up;
    wire        [5:0]  period_down;
    wire        [5:0]  period_partial;
    wire        [5:0]  period_carry;
    wire        [5:0]  period_low;
    wire        [7:0]  period_high_above;
    wire        [7:0]  period_high_below;
    wire               period_carry_up;
    wire               period_carry_down;
    wire        [4:0]  small_base;
    wire        [4:0]  small_up;
    wire        [4:0]  small_down;
    wire        [4:0]  small_partial;
    wire        [4:0]  small_carry;
    wire signed [4:0]  small_total;
    wire               large_positive;
    wire               large_negative;
    wire               total_positive;
    wire               total_negative;
    wire               period_end;
    wire        [5:0]  tap_above;
    wire        [5:0]  tap_below;
    reg         [5:0]  tap_base;
    wire               tap_up;
    wire               tap_down;
    reg                step_up;
    reg                step_down;
    wire               adapting;

    reg [1:0] previous;
    reg [1:0] current;

    integer k;

    genvar i;
    genvar lane;
    genvar r;

    assign adapting = armed & ctrl_adapt;

    // The sample of each lane is compared with all 16 references, which are
    // registered like the samples, so that the late decisions only select.
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : lane_term
            wire signed [7:0] sample;

            assign sample = {samples[7*lane+6], samples[7*lane +: 7]};

            for (r = 0; r < 16; r = r + 1) begin : reference
                wire signed [7:0] reference;
                wire        [6:0] level;
                wire              level_positive;
                wire              level_negative;
                wire              above;
                wire              below;

                assign reference = refs[8*r +: 8];
                assign level = levels[7*(r/4) +: 7];
                assign level_negative = level[6];
                assign level_positive = ~level[6] & |level[5:0];
                assign above = sample > reference;
                assign below = sample < reference;
                assign up_table[16*lane+r] = (above & level_positive) | (below & level_negative);
                assign down_table[16*lane+r] = (above & level_negative) | (below & level_positive);
            end
        end
    endgenerate

    // sign of the error times the sign of the predecessor level, per lane
    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            if (k == 0) begin
                previous = history_last;
            end else begin
                previous = decisions[2*k-2 +: 2];
            end
            current = decisions[2*k +: 2];
            up[k] = up_table[16*k + {previous, current}];
            down[k] = down_table[16*k + {previous, current}];
        end
        up[0] = up[0] & history_valid;
        down[0] = down[0] & history_valid;
    end

    // lane terms of each decision cycle, summed in the next cycle
    always @(posedge clk) begin
        if (!core_rst_n || !adapting || !dec_valid) begin
            term_up <= 6'd0;
            term_down <= 6'd0;
            term_valid <= 1'b0;
        end else begin
            term_up <= up;
            term_down <= down;
            term_valid <= 1'b1;
        end
    end

    // lane counts, each from two full adders
    assign up_low = {term_up[0] & term_up[1] | term_up[0] & term_up[2] | term_up[1] & term_up[2], term_up[0] ^ term_up[1] ^ term_up[2]};
    assign up_high = {term_up[3] & term_up[4] | term_up[3] & term_up[5] | term_up[4] & term_up[5], term_up[3] ^ term_up[4] ^ term_up[5]};
    assign down_low = {term_down[0] & term_down[1] | term_down[0] & term_down[2] | term_down[1] & term_down[2], term_down[0] ^ term_down[1] ^ term_down[2]};
    assign down_high = {term_down[3] & term_down[4] | term_down[3] & term_down[5] | term_down[4] & term_down[5], term_down[3] ^ term_down[4] ^ term_down[5]};
    assign up_count = {1'b0, up_low} + {1'b0, up_high};
    assign down_count = {1'b0, down_low} + {1'b0, down_high};

    // Period of 256 decisions. The low four bits of the sum and the carry into
    // the upper bits come from one row of full adders and one carry chain, and
    // the carry selects the upper bits, formed ahead.
    assign period_base = {2'd0, period_sum[3:0]};
    assign period_up = {3'd0, up_count};
    assign period_down = ~{3'd0, down_count};
    assign period_partial = period_base ^ period_up ^ period_down;
    assign period_carry = {(period_base[4:0] & period_up[4:0]) | (period_base[4:0] & period_down[4:0]) | (period_up[4:0] & period_down[4:0]), 1'b1};
    assign period_low = period_partial + period_carry;
    assign period_high_above = period_sum[11:4] + 8'd1;
    assign period_high_below = period_sum[11:4] - 8'd1;
    assign period_carry_up = ~period_low[5] & period_low[4];
    assign period_carry_down = period_low[5];
    assign period_total[11:4] = ({8{period_carry_up}} & period_high_above) | ({8{period_carry_down}} & period_high_below) | ({8{~period_carry_up & ~period_carry_down}} & period_sum[11:4]);
    assign period_total[3:0] = period_low[3:0];
    assign period_end = adapting & term_valid & (period_count == 8'd255);

    always @(posedge clk) begin
        if (!core_rst_n || !adapting) begin
            period_sum <= 12'sd0;
            period_count <= 8'd0;
        end else if (term_valid) begin
            if (period_count == 8'd255) begin
                period_sum <= 12'sd0;
            end else begin
                period_sum <= period_total;
            end
            period_count <= period_count + 8'd1;
        end
    end

    // The direction of a step is taken without the full sum. A period sum
    // beyond the reach of one term decides alone, and otherwise its low bits
    // are exact, so a five-bit sum with the term gives the sign.
    assign large_positive = period_sum > 12'sd6;
    assign large_negative = period_sum < -12'sd6;

    // one row of full adders and one carry chain, the inverted down count
    // taking its +1 in the free carry bit
    assign small_base = {period_sum[3], period_sum[3:0]};
    assign small_up = {2'd0, up_count};
    assign small_down = ~{2'd0, down_count};
    assign small_partial = small_base ^ small_up ^ small_down;
    assign small_carry = {(small_base[3:0] & small_up[3:0]) | (small_base[3:0] & small_down[3:0]) | (small_up[3:0] & small_down[3:0]), 1'b1};
    assign small_total = small_partial + small_carry;
    assign total_positive = large_positive | (~large_negative & (small_total > 5'sd0));
    assign total_negative = large_negative | (~large_positive & (small_total < 5'sd0));

    // working tap
    assign tap_up = period_end & total_positive & (tap != 6'd63);
    assign tap_down = period_end & total_negative & (tap != 6'd0);

    // A tap step is registered in step_up and step_down and applied on the way
    // out of tap_base and the product registers, so that the late step
    // decision drives two flops. The step is exact one cycle late because the
    // working levels change only at an arm, which also clears a pending step.
    always @(posedge clk) begin
        if (!core_rst_n || arm_load) begin
            step_up <= 1'b0;
            step_down <= 1'b0;
        end else begin
            step_up <= tap_up;
            step_down <= tap_down;
        end
    end

    assign tap_above = tap_base + 6'd1;
    assign tap_below = tap_base - 6'd1;
    assign tap = ({6{step_up}} & tap_above) | ({6{step_down}} & tap_below) | ({6{~step_up & ~step_down}} & tap_base);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            tap_base <= 6'd0;
        end else if (arm_load && ctrl_tap_load) begin
            tap_base <= tap_start;
        end else begin
            tap_base <= tap;
        end
    end

    // The products tap * LEVEL[i] follow the tap, so that the references need
    // no multiplier. An arm loads them from the register file. The neighbours
    // one level above and below are registered beside each product, so that
    // the references see a select and no adder. After an arm the neighbours
    // are stale for one cycle, in which no step can be pending.
    generate
        for (i = 0; i < 4; i = i + 1) begin : predecessor
            wire [12:0] level_wide;
            wire [12:0] plus_one;
            wire [12:0] plus_two;
            wire [12:0] minus_one;
            wire [12:0] minus_two;
            wire [12:0] product_now;

            reg  [12:0] product;
            reg  [12:0] product_above;
            reg  [12:0] product_below;

            assign level_wide = {{6{levels[7*i+6]}}, levels[7*i +: 7]};
            assign plus_one = product + level_wide;
            assign plus_two = product + {level_wide[11:0], 1'b0};
            assign minus_one = product - level_wide;
            assign minus_two = product - {level_wide[11:0], 1'b0};
            assign product_now = ({13{step_up}} & product_above) | ({13{step_down}} & product_below) | ({13{~step_up & ~step_down}} & product);

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    product <= 13'd0;
                end else if (arm_load) begin
                    product <= arm_products[13*i +: 13];
                end else begin
                    product <= product_now;
                end
            end

            // neighbours of the product after this cycle's step
            always @(posedge clk) begin
                product_above <= ({13{step_up}} & plus_two) | ({13{step_down}} & product) | ({13{~step_up & ~step_down}} & plus_one);
                product_below <= ({13{step_up}} & product) | ({13{step_down}} & minus_two) | ({13{~step_up & ~step_down}} & minus_one);
            end

            assign products[13*i +: 13] = product_now;
        end
    endgenerate

endmodule
