module axil_regs (
    input  wire        s_axil_aclk,
    input  wire        s_axil_aresetn,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    input  wire        core_stages_released,
    input  wire        armed,
    input  wire [5:0]  work_tap,
    input  wire [15:0] trig_count,
    output reg         ctrl_arm,
    output reg         ctrl_adapt,
    output reg         ctrl_tap_load,
    output reg  [27:0] levels,
    output reg  [5:0]  tap_start,
    output reg  [63:0] pattern,
    output reg  [31:0] mask,
    output reg  [19:0] holdoff,
    output reg  [51:0] arm_products
);

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_LEVELS = 8'h08;
    localparam [7:0] ADDR_TAP = 8'h0C;
    localparam [7:0] ADDR_PATTERN_LO = 8'h10;
    localparam [7:0] ADDR_PATTERN_HI = 8'h14;
    localparam [7:0] ADDR_MASK = 8'h18;
    localparam [7:0] ADDR_HOLDOFF = 8'h1C;
    localparam [7:0] ADDR_TRIG_COUNT = 8'h20;

    reg        axi_reset;
    reg        core_reset_seen;
    reg        aw_held;
    reg        w_held;
    reg [7:0]  write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg [31:0] read_value;

    wire [31:0] write_mask;
    wire [31:0] level_word;
    wire        write_now;
    wire        tap_load_next;
    wire [5:0]  arm_tap;
    reg  [5:0]  tap_copy;

    genvar i;

    // reset seen by this domain, its own and any core stage
    always @(posedge s_axil_aclk) begin
        axi_reset <= ~s_axil_aresetn;
        core_reset_seen <= ~core_stages_released;
    end

    assign s_axil_awready = ~(aw_held | axi_reset | core_reset_seen);
    assign s_axil_wready = ~(w_held | axi_reset | core_reset_seen);
    assign s_axil_arready = ~(s_axil_rvalid | axi_reset | core_reset_seen);
    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // write address and data, held until the response is taken
    always @(posedge s_axil_aclk) begin
        if (axi_reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else if (s_axil_bvalid && s_axil_bready) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                aw_held <= 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                w_held <= 1'b1;
            end
        end
    end

    always @(posedge s_axil_aclk) begin
        if (s_axil_awvalid && s_axil_awready) begin
            write_address <= s_axil_awaddr;
        end
        if (s_axil_wvalid && s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    assign write_now = aw_held & w_held & ~s_axil_bvalid;

    // responses are dropped at the edge that first sees the reset pin low, so
    // that neither valid is ever high in a cycle in which this domain is in reset
    always @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn || axi_reset) begin
            s_axil_bvalid <= 1'b0;
        end else if (write_now) begin
            s_axil_bvalid <= 1'b1;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    always @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn || axi_reset) begin
            s_axil_rvalid <= 1'b0;
        end else if (s_axil_arvalid && s_axil_arready) begin
            s_axil_rvalid <= 1'b1;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    // register file
    assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    always @(posedge s_axil_aclk) begin
        if (axi_reset) begin
            ctrl_arm <= 1'b0;
            ctrl_adapt <= 1'b0;
            ctrl_tap_load <= 1'b0;
            levels <= {7'h30, 7'h10, 7'h70, 7'h50};
            tap_start <= 6'd0;
            pattern <= 64'd0;
            mask <= 32'd0;
            holdoff <= 20'd0;
        end else if (write_now) begin
            case (write_address)
                ADDR_CTRL: begin
                    if (write_strobe[0]) begin
                        ctrl_arm <= write_data[0];
                        ctrl_adapt <= write_data[1];
                        ctrl_tap_load <= write_data[2];
                    end
                end
                ADDR_LEVELS: begin
                    if (write_strobe[0]) begin
                        levels[6:0] <= write_data[6:0];
                    end
                    if (write_strobe[1]) begin
                        levels[13:7] <= write_data[14:8];
                    end
                    if (write_strobe[2]) begin
                        levels[20:14] <= write_data[22:16];
                    end
                    if (write_strobe[3]) begin
                        levels[27:21] <= write_data[30:24];
                    end
                end
                ADDR_TAP: begin
                    if (write_strobe[0]) begin
                        tap_start <= write_data[5:0];
                    end
                end
                ADDR_PATTERN_LO: begin
                    pattern[31:0] <= (pattern[31:0] & ~write_mask) | (write_data & write_mask);
                end
                ADDR_PATTERN_HI: begin
                    pattern[63:32] <= (pattern[63:32] & ~write_mask) | (write_data & write_mask);
                end
                ADDR_MASK: begin
                    mask <= (mask & ~write_mask) | (write_data & write_mask);
                end
                ADDR_HOLDOFF: begin
                    holdoff <= (holdoff & ~write_mask[19:0]) | (write_data[19:0] & write_mask[19:0]);
                end
                default: begin
                end
            endcase
        end
    end

    // The products of the tap that an arm would load and each level are
    // prepared here, where a multiply fits in the clock period. TAP_LOAD is
    // taken as it will stand after this edge, because it can be written
    // together with ARM. The levels, TAP and the core's working tap are taken
    // as they stood, because each is written at least three AXI cycles before
    // the next arm (one transfer at a time), and the working tap is held while
    // disarmed and reads as zero while the core is in reset.
    assign tap_load_next = (!axi_reset && write_now && write_address == ADDR_CTRL && write_strobe[0]) ? write_data[2] : ctrl_tap_load & ~axi_reset;
    assign arm_tap = tap_load_next ? tap_start : tap_copy;

    always @(posedge s_axil_aclk) begin
        if (core_reset_seen) begin
            tap_copy <= 6'd0;
        end else begin
            tap_copy <= work_tap;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : level_product
            always @(posedge s_axil_aclk) begin
                arm_products[13*i +: 13] <= $signed({1'b0, arm_tap}) * $signed(levels[7*i +: 7]);
            end
        end
    endgenerate

    // read data as it stood before the accepting edge
    assign level_word = {1'b0, levels[27:21], 1'b0, levels[20:14], 1'b0, levels[13:7], 1'b0, levels[6:0]};

    always @(*) begin
        case (s_axil_araddr)
            ADDR_CTRL: read_value = {29'd0, ctrl_tap_load, ctrl_adapt, ctrl_arm};
            ADDR_STATUS: read_value = {31'd0, armed};
            ADDR_LEVELS: read_value = level_word;
            ADDR_TAP: read_value = {26'd0, work_tap};
            ADDR_PATTERN_LO: read_value = pattern[31:0];
            ADDR_PATTERN_HI: read_value = pattern[63:32];
            ADDR_MASK: read_value = mask;
            ADDR_HOLDOFF: read_value = {12'd0, holdoff};
            ADDR_TRIG_COUNT: read_value = {16'd0, trig_count};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge s_axil_aclk) begin
        if (axi_reset) begin
            s_axil_rdata <= 32'd0;
        end else if (s_axil_arvalid && s_axil_arready) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule
