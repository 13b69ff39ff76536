`timescale 1ps / 10fs

module ascoli_mlsd_xprop_tb;

    localparam real CLK_HALF = 451.65;
    localparam integer RESET_CYCLES = 8;
    localparam integer TIMEOUT_CYCLES = 600;
    localparam integer STREAM_BEATS = 64;

    // rst_n and s_axil_aresetn are first sampled low at core edge 1. The
    // internal core reset is rst_stage[4], asserted from edge 5, so every
    // control register holds its reset value from edge 6 on.
    localparam integer RESET_ACTED_EDGE = 6;

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_STATUS = 8'h04;
    localparam [7:0] ADDR_TAP = 8'h0C;
    localparam [7:0] ADDR_PATTERN_LO = 8'h10;
    localparam [7:0] ADDR_MASK = 8'h18;
    localparam [7:0] ADDR_HOLDOFF = 8'h1C;
    localparam [7:0] ADDR_TRIG_COUNT = 8'h20;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [671:0] s_axis_tdata = 672'd0;
    reg          s_axis_tvalid = 1'b0;
    wire         trig_flag;
    wire [6:0]   trig_index;
    reg          s_axil_aclk = 1'b0;
    reg          s_axil_aresetn = 1'b0;
    reg  [7:0]   s_axil_awaddr = 8'd0;
    reg          s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'd0;
    reg          s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready = 1'b0;
    reg  [7:0]   s_axil_araddr = 8'd0;
    reg          s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready = 1'b0;
    reg          scan_en = 1'b0;
    reg  [16:0]  scan_in = 17'd0;
    wire [16:0]  scan_out;

    ascoli_mlsd dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .trig_flag(trig_flag),
        .trig_index(trig_index),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks, every second core edge an axi edge
    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(CLK_HALF);
        forever begin
            s_axil_aclk = 1'b1;
            #(2 * CLK_HALF);
            s_axil_aclk = 1'b0;
            #(2 * CLK_HALF);
        end
    end

    integer core_edges = 0;

    always @(posedge clk) begin
        core_edges <= core_edges + 1;
    end

    // unknown control outputs, sampled in the middle of every core cycle
    localparam integer OUTPUTS = 11;

    reg [8*16-1:0] output_name [0:OUTPUTS-1];
    integer        first_unknown [0:OUTPUTS-1];
    integer        unknown_cycles [0:OUTPUTS-1];
    reg [OUTPUTS-1:0] unknown;
    integer        checked_cycles = 0;
    integer        k;

    initial begin
        output_name[0] = "trig_flag";
        output_name[1] = "trig_index";
        output_name[2] = "s_axil_awready";
        output_name[3] = "s_axil_wready";
        output_name[4] = "s_axil_bresp";
        output_name[5] = "s_axil_bvalid";
        output_name[6] = "s_axil_arready";
        output_name[7] = "s_axil_rdata";
        output_name[8] = "s_axil_rresp";
        output_name[9] = "s_axil_rvalid";
        output_name[10] = "scan_out";
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            first_unknown[k] = -1;
            unknown_cycles[k] = 0;
        end
    end

    always @(negedge clk) begin
        if (core_edges >= RESET_ACTED_EDGE) begin
            // a reduction XOR is X when any bit is X or Z
            unknown = {^scan_out, ^s_axil_rvalid, ^s_axil_rresp, ^s_axil_rdata, ^s_axil_arready, ^s_axil_bvalid,
                       ^s_axil_bresp, ^s_axil_wready, ^s_axil_awready, ^trig_index, ^trig_flag};
            for (k = 0; k < OUTPUTS; k = k + 1) begin
                if (unknown[k] === 1'bx) begin
                    if (first_unknown[k] < 0) begin
                        first_unknown[k] = core_edges;
                        $display("xprop: %0s unknown after core edge %0d", output_name[k], core_edges);
                    end
                    unknown_cycles[k] = unknown_cycles[k] + 1;
                end
            end
            checked_cycles = checked_cycles + 1;
        end
    end

    // stream of exact PAM4 levels from a fixed symbol sequence
    reg  [31:0] seed = 32'h1234_5678;
    reg         stream_on = 1'b0;
    integer     beats = 0;
    integer     stream_cycle = 0;
    integer     lane;

    function [6:0] level_of;
        input [1:0] symbol;
        begin
            case (symbol)
                2'd0: level_of = 7'h50;
                2'd1: level_of = 7'h70;
                2'd2: level_of = 7'h10;
                default: level_of = 7'h30;
            endcase
        end
    endfunction

    // gaps of 2 and 10 cycles after beats 20 and 40
    always @(posedge clk) begin
        #100;
        if (stream_on && beats < STREAM_BEATS && !(stream_cycle >= 20 && stream_cycle < 22) && !(stream_cycle >= 41 && stream_cycle < 51)) begin
            for (lane = 0; lane < 96; lane = lane + 1) begin
                seed = seed ^ (seed << 13);
                seed = seed ^ (seed >> 17);
                seed = seed ^ (seed << 5);
                s_axis_tdata[7*lane +: 7] = level_of(seed[1:0]);
            end
            s_axis_tvalid = 1'b1;
            beats = beats + 1;
        end else begin
            s_axis_tvalid = 1'b0;
        end
        if (stream_on) begin
            stream_cycle = stream_cycle + 1;
        end
    end

    integer triggers = 0;

    always @(negedge clk) begin
        if (trig_flag === 1'b1) begin
            triggers = triggers + 1;
        end
    end

    // axi4-lite master
    integer wait_cycles;
    integer errors = 0;

    task axi_write;
        input [7:0]  address;
        input [31:0] data;
        reg          address_taken;
        reg          data_taken;
        begin
            @(posedge s_axil_aclk);
            #100;
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hf;
            s_axil_wvalid = 1'b1;
            address_taken = 1'b0;
            data_taken = 1'b0;
            wait_cycles = 0;
            while (!(address_taken && data_taken) && wait_cycles < 50) begin
                @(posedge s_axil_aclk);
                if (s_axil_awvalid && s_axil_awready === 1'b1) address_taken = 1'b1;
                if (s_axil_wvalid && s_axil_wready === 1'b1) data_taken = 1'b1;
                #100;
                if (address_taken) s_axil_awvalid = 1'b0;
                if (data_taken) s_axil_wvalid = 1'b0;
                wait_cycles = wait_cycles + 1;
            end
            s_axil_bready = 1'b1;
            @(posedge s_axil_aclk);
            while (s_axil_bvalid !== 1'b1 && wait_cycles < 50) begin
                @(posedge s_axil_aclk);
                wait_cycles = wait_cycles + 1;
            end
            #100;
            s_axil_bready = 1'b0;
            if (wait_cycles >= 50) begin
                $display("xprop: write of 0x%h to 0x%h was not completed", data, address);
                errors = errors + 1;
            end
        end
    endtask

    task axi_read;
        input  [7:0]  address;
        output [31:0] data;
        begin
            @(posedge s_axil_aclk);
            #100;
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            wait_cycles = 0;
            @(posedge s_axil_aclk);
            while (s_axil_arready !== 1'b1 && wait_cycles < 50) begin
                @(posedge s_axil_aclk);
                wait_cycles = wait_cycles + 1;
            end
            #100;
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b1;
            @(posedge s_axil_aclk);
            while (s_axil_rvalid !== 1'b1 && wait_cycles < 50) begin
                @(posedge s_axil_aclk);
                wait_cycles = wait_cycles + 1;
            end
            data = s_axil_rdata;
            #100;
            s_axil_rready = 1'b0;
            if (wait_cycles >= 50) begin
                $display("xprop: read of 0x%h was not completed", address);
                errors = errors + 1;
            end
        end
    endtask

    // sequence
    reg [31:0] read_data;
    integer    unknown_outputs;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #100;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        stream_on = 1'b1;

        // pattern 2, 1, 3, 0 on the last four symbols, with a holdoff of one block
        axi_write(ADDR_PATTERN_LO, 32'h0000_0036);
        axi_write(ADDR_MASK, 32'h0000_000f);
        axi_write(ADDR_HOLDOFF, 32'd1);
        axi_write(ADDR_TAP, 32'd0);

        // first arm after reset, mid-stream, with adaptation and the tap loaded
        axi_write(ADDR_CTRL, 32'h0000_0007);
        repeat (40) @(posedge clk);
        axi_read(ADDR_STATUS, read_data);
        if (read_data !== 32'd1) begin
            $display("xprop: STATUS read 0x%h while armed", read_data);
            errors = errors + 1;
        end

        // disarm while the stream still runs
        repeat (10) @(posedge clk);
        axi_write(ADDR_CTRL, 32'h0000_0000);
        wait (beats == STREAM_BEATS);
        repeat (30) @(posedge clk);

        axi_read(ADDR_TRIG_COUNT, read_data);
        if (read_data !== triggers) begin
            $display("xprop: TRIG_COUNT read %0d, %0d flags seen", read_data, triggers);
            errors = errors + 1;
        end
        axi_read(ADDR_TAP, read_data);
        axi_write(ADDR_HOLDOFF, 32'h0001_2345);
        axi_read(ADDR_HOLDOFF, read_data);
        if (read_data !== 32'h0001_2345) begin
            $display("xprop: HOLDOFF read back 0x%h", read_data);
            errors = errors + 1;
        end
        repeat (20) @(posedge clk);

        if (triggers == 0) begin
            $display("xprop: the stream raised no trigger, so trig_index was never loaded");
            errors = errors + 1;
        end
        unknown_outputs = 0;
        for (k = 0; k < OUTPUTS; k = k + 1) begin
            if (unknown_cycles[k] > 0) begin
                $display("xprop: %0s unknown in %0d of %0d cycles, first after core edge %0d",
                         output_name[k], unknown_cycles[k], checked_cycles, first_unknown[k]);
                unknown_outputs = unknown_outputs + 1;
            end
        end
        $display("xprop: %0d core cycles checked from edge %0d, %0d beats, %0d triggers", checked_cycles,
                 RESET_ACTED_EDGE, beats, triggers);
        if (unknown_outputs == 0 && errors == 0) begin
            $display("xprop: PASS");
        end else begin
            $display("xprop: FAIL, %0d outputs unknown, %0d other errors", unknown_outputs, errors);
        end
        $finish;
    end

    initial begin
        #(2.0 * CLK_HALF * TIMEOUT_CYCLES);
        $display("xprop: FAIL, no end after %0d core cycles", TIMEOUT_CYCLES);
        $finish;
    end

endmodule
