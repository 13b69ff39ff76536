`timescale 1ns / 1ps

module ascoli_mlsd_tb;

  import mlsd_model_pkg::*;
  import ascoli_mlsd_model_pkg::*;

  localparam int STREAM_OFF = 0;
  localparam int STREAM_CONTINUOUS = 1;
  localparam int STREAM_GAPS = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W = 1;
  localparam int CHANNEL_B = 2;
  localparam int CHANNEL_AR = 3;
  localparam int CHANNEL_R = 4;

  localparam int START_CYCLES = 16;
  localparam int CHECK_FROM = 12;
  localparam int AXI_TIMEOUT = 400;
  localparam longint LATENCY_CONTINUOUS = 7 + W;

  bit clk = 1'b0;
  bit rst_n;
  bit [671:0] s_axis_tdata;
  bit s_axis_tvalid;
  wire trig_flag;
  wire [6:0] trig_index;
  bit s_axil_aclk = 1'b0;
  bit s_axil_aresetn;
  bit [7:0] s_axil_awaddr;
  bit s_axil_awvalid;
  wire s_axil_awready;
  bit [31:0] s_axil_wdata;
  bit [3:0] s_axil_wstrb;
  bit s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  bit s_axil_bready;
  bit [7:0] s_axil_araddr;
  bit s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  bit s_axil_rready;
  bit scan_en;
  bit [16:0] scan_in;
  wire [16:0] scan_out;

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

  ascoli_mlsd_model model;

  // run settings
  bit set_up = 1'b0;
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  // core edges so far; every even edge is also an s_axil_aclk edge
  longint clock_edges;

  // handshakes at the last AXI edge, from the outputs seen in the AXI cycle before it
  bit seen_awready;
  bit seen_wready;
  bit seen_arready;
  bit seen_bvalid;
  bit seen_rvalid;
  bit aw_fired;
  bit w_fired;
  bit b_fired;
  bit ar_fired;
  bit r_fired;

  // reset pins as the last AXI edge saw them
  bit [4:0] rst_n_samples;
  bit axi_reset_seen;
  bit core_reset_seen;

  // checking and results
  bit checking = 1'b0;
  longint checked_cycles;
  longint triggers;
  longint latency_max;
  longint latency_last;
  longint last_trigger_edge;
  longint first_trigger_edge;
  int last_trigger_index;
  bit previous_bvalid;
  bit previous_rvalid;
  bit [31:0] previous_rdata;

  // stream
  typedef struct {
    bit valid;
    bit [95:0] given;
    bit [191:0] symbols;
    bit [5:0] raised;
    bit [5:0] lowered;
    int error;
  } stream_item_t;

  stream_item_t stream_script[$];
  int stream_mode = STREAM_OFF;
  int gap_percent;
  int channel_level[4];
  int channel_tap;
  int noise;
  bit uniform_samples;
  bit [1:0] previous_symbol;
  int inject_percent;
  bit [63:0] inject_pattern;
  bit [31:0] inject_mask;
  longint beats_sent;

  // random AXI traffic
  bit axi_random = 1'b0;
  int axi_percent;
  int ready_percent;
  bit [7:0] write_addresses[$];
  bit [7:0] read_addresses[$];

  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clock_edges = 0;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    seen_arready = 1'b0;
    seen_bvalid = 1'b0;
    seen_rvalid = 1'b0;
    aw_fired = 1'b0;
    w_fired = 1'b0;
    b_fired = 1'b0;
    ar_fired = 1'b0;
    r_fired = 1'b0;
    rst_n_samples = '0;
    axi_reset_seen = 1'b1;
    core_reset_seen = 1'b1;
    checking = 1'b0;
    checked_cycles = 0;
    triggers = 0;
    latency_max = 0;
    latency_last = 0;
    last_trigger_edge = 0;
    first_trigger_edge = 0;
    last_trigger_index = 0;
    previous_bvalid = 1'b0;
    previous_rvalid = 1'b0;
    previous_rdata = '0;
    stream_mode = STREAM_OFF;
    gap_percent = 0;
    channel_level[0] = -48;
    channel_level[1] = -16;
    channel_level[2] = 16;
    channel_level[3] = 48;
    channel_tap = 0;
    noise = 0;
    uniform_samples = 1'b0;
    previous_symbol = '0;
    inject_percent = 0;
    inject_pattern = '0;
    inject_mask = '0;
    beats_sent = 0;
    axi_random = 1'b0;
    axi_percent = 50;
    ready_percent = 70;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9033;
    void'($urandom(seed));
    $display("run %s seed %0d, clk %f ns, s_axil_aclk %f ns, OVERLAP %0d", test_name, seed, period_ns,
             2.0 * period_ns, OVERLAP);

    watchdog_cycles = 60000;
    set_up = 1'b1;
    run_test();
  end

  // both clocks from one process, so that their rising edges fall in one time step
  initial begin
    wait (set_up);
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 2.0);
      clock_edges++;
      clk = 1'b1;
      s_axil_aclk = (clock_edges % 2) == 0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (set_up);
    wait (clock_edges >= watchdog_cycles);
    fail($sformatf("watchdog at cycle %0d", clock_edges));
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, clock_edges, message);
    $error("%s", message);
    $finish;
  endtask

  // model and handshakes at every core edge
  always @(posedge clk) begin
    port_inputs_t pins;
    bit axi;
    axi = (clock_edges % 2) == 0;
    pins.rst_n = rst_n;
    pins.tvalid = s_axis_tvalid;
    pins.tdata = s_axis_tdata;
    pins.aresetn = s_axil_aresetn;
    pins.awaddr = s_axil_awaddr;
    pins.awvalid = s_axil_awvalid;
    pins.wdata = s_axil_wdata;
    pins.wstrb = s_axil_wstrb;
    pins.wvalid = s_axil_wvalid;
    pins.bready = s_axil_bready;
    pins.araddr = s_axil_araddr;
    pins.arvalid = s_axil_arvalid;
    pins.rready = s_axil_rready;
    if (axi) begin
      aw_fired = s_axil_awvalid && seen_awready;
      w_fired = s_axil_wvalid && seen_wready;
      b_fired = seen_bvalid && s_axil_bready;
      ar_fired = s_axil_arvalid && seen_arready;
      r_fired = seen_rvalid && s_axil_rready;
      axi_reset_seen = !s_axil_aresetn;
      core_reset_seen = rst_n_samples != 5'b11111;
    end
    rst_n_samples = {rst_n_samples[3:0], rst_n};
    model.step(pins, axi);
  end

  // compare in the middle of every core cycle
  always @(negedge clk) begin
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_rvalid = s_axil_rvalid;
    if (checking) check_outputs();
  end

  // stimulus drivers act just after the tests at each falling edge
  always @(negedge clk) begin
    #0.01;
    drive_stream();
    if (axi_random && (clock_edges % 2) == 0) drive_axi_random();
  end

  task automatic mismatch(string what, longint expected, longint actual);
    fail($sformatf("%s expected %0h got %0h", what, expected, actual));
  endtask

  task automatic check_outputs();
    longint latency;
    checked_cycles++;

    // outputs against the model
    if (trig_flag !== model.trig_flag) mismatch("trig_flag", model.trig_flag, trig_flag);
    if (trig_index !== model.trig_index) mismatch("trig_index", model.trig_index, trig_index);
    if (s_axil_awready !== model.awready()) mismatch("s_axil_awready", model.awready(), s_axil_awready);
    if (s_axil_wready !== model.wready()) mismatch("s_axil_wready", model.wready(), s_axil_wready);
    if (s_axil_arready !== model.arready()) mismatch("s_axil_arready", model.arready(), s_axil_arready);
    if (s_axil_bvalid !== model.bvalid()) mismatch("s_axil_bvalid", model.bvalid(), s_axil_bvalid);
    if (s_axil_rvalid !== model.rvalid()) mismatch("s_axil_rvalid", model.rvalid(), s_axil_rvalid);
    if (model.rvalid() && s_axil_rdata !== model.rdata()) begin
      fail($sformatf("s_axil_rdata expected %08h got %08h", model.rdata(), s_axil_rdata));
    end

    // AXI4-Lite rules that need no model
    if (s_axil_bvalid && s_axil_bresp !== 2'b00) mismatch("s_axil_bresp", 0, s_axil_bresp);
    if (s_axil_rvalid && s_axil_rresp !== 2'b00) mismatch("s_axil_rresp", 0, s_axil_rresp);
    if ((axi_reset_seen || core_reset_seen) && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("a READY is high while a domain is in reset");
    end
    if (axi_reset_seen && (s_axil_bvalid || s_axil_rvalid)) fail("a response is valid while the AXI domain is in reset");
    if ((clock_edges % 2) == 0) begin
      if (previous_bvalid && !b_fired && !axi_reset_seen && !s_axil_bvalid) fail("bvalid fell before the response was taken");
      if (previous_rvalid && !r_fired && !axi_reset_seen && (!s_axil_rvalid || s_axil_rdata !== previous_rdata)) begin
        fail("rvalid or rdata changed before the response was taken");
      end
      previous_bvalid = s_axil_bvalid;
      previous_rvalid = s_axil_rvalid;
      previous_rdata = s_axil_rdata;
    end

    // triggers and their latency from the beat that held the pattern's last symbol
    if (trig_flag) begin
      latency = model.edge_number + 1 - model.trig_beat_edge;
      triggers++;
      latency_last = latency;
      last_trigger_edge = model.edge_number;
      last_trigger_index = trig_index;
      if (first_trigger_edge == 0) first_trigger_edge = model.edge_number;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) fail($sformatf("trigger latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    end
  endtask

  // stream

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [6:0] saturate_sample(int value);
    if (value > 63) value = 63;
    if (value < -64) value = -64;
    return 7'(value);
  endfunction

  function automatic bit [671:0] random_bits();
    bit [671:0] value;
    for (int word = 0; word < 21; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // ISI rounded to nearest with ties away from zero, computed apart from the model
  function automatic int channel_isi(int tap, int level);
    real product;
    product = real'(tap * level) / 64.0;
    if (product >= 0.0) return int'($floor(product + 0.5));
    return -int'($floor(-product + 0.5));
  endfunction

  function automatic bit [671:0] make_block(stream_item_t item);
    bit [671:0] block;
    int symbol;
    int value;
    for (int lane = 0; lane < LANES; lane++) begin
      symbol = item.given[lane] ? int'(item.symbols[2*lane +: 2]) : int'($urandom % 4);
      if (uniform_samples) begin
        value = random_range(-64, 63);
      end else begin
        value = channel_level[symbol] + channel_isi(channel_tap, channel_level[previous_symbol]);
        if (noise > 0) value += random_range(-noise, noise);
        if (lane < 6 && item.raised[lane]) value += item.error;
        if (lane < 6 && item.lowered[lane]) value -= item.error;
      end
      block[7*lane +: 7] = saturate_sample(value);
      previous_symbol = 2'(symbol);
    end
    return block;
  endfunction

  // place the masked pattern symbols so that the pattern ends at a random lane
  function automatic stream_item_t inject(stream_item_t item);
    int last;
    int position;
    last = random_range(0, LANES - 1);
    for (int k = 0; k < PATTERN_LENGTH; k++) begin
      position = last - HISTORY_LANES + k;
      if (inject_mask[k] && position >= 0) begin
        item.given[position] = 1'b1;
        item.symbols[2*position +: 2] = inject_pattern[2*k +: 2];
      end
    end
    return item;
  endfunction

  task automatic drive_stream();
    stream_item_t item;
    bit scripted;
    scripted = stream_script.size() > 0;
    if (scripted) begin
      item = stream_script.pop_front();
    end else begin
      item.given = '0;
      item.symbols = '0;
      item.raised = '0;
      item.lowered = '0;
      item.error = 0;
      case (stream_mode)
        STREAM_CONTINUOUS: item.valid = 1'b1;
        STREAM_GAPS: item.valid = ($urandom % 100) >= gap_percent;
        default: item.valid = 1'b0;
      endcase
      if (item.valid && inject_percent > 0 && ($urandom % 100) < inject_percent) item = inject(item);
    end
    s_axis_tvalid = item.valid;
    if (item.valid) begin
      s_axis_tdata = make_block(item);
      beats_sent++;
    end else begin
      s_axis_tdata = random_bits();
    end
  endtask

  function automatic stream_item_t random_item();
    stream_item_t item;
    item.valid = 1'b1;
    item.given = '0;
    item.symbols = '0;
    item.raised = '0;
    item.lowered = '0;
    item.error = 0;
    return item;
  endfunction

  function automatic stream_item_t gap_item();
    stream_item_t item;
    item.valid = 1'b0;
    item.given = '0;
    item.symbols = '0;
    item.raised = '0;
    item.lowered = '0;
    item.error = 0;
    return item;
  endfunction

  // a block whose lanes first..first+count-1 carry pattern symbols from..from+count-1
  function automatic stream_item_t pattern_item(bit [63:0] pattern, int from, int count, int first);
    stream_item_t item;
    item = random_item();
    for (int k = 0; k < count; k++) begin
      item.given[first+k] = 1'b1;
      item.symbols[2*(first+k) +: 2] = pattern[2*(from+k) +: 2];
    end
    return item;
  endfunction

  // even lanes carry symbols 1 to 3 and odd lanes 0 to 2
  function automatic stream_item_t twin_item();
    stream_item_t item;
    item = random_item();
    for (int lane = 0; lane < LANES; lane++) begin
      item.given[lane] = 1'b1;
      item.symbols[2*lane +: 2] = 2'((lane % 2 == 0) ? random_range(1, 3) : random_range(0, 2));
    end
    return item;
  endfunction

  // a clean block would match only by chance; keep the other lanes away from the pattern's symbols
  function automatic stream_item_t avoid_pattern(stream_item_t item, bit [63:0] pattern);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!item.given[lane]) begin
        item.given[lane] = 1'b1;
        item.symbols[2*lane +: 2] = pattern[2*(lane % PATTERN_LENGTH) +: 2] + 2'd1;
      end
    end
    return item;
  endfunction

  task automatic set_channel(bit [31:0] levels, int tap, int noise_amplitude);
    for (int s = 0; s < 4; s++) channel_level[s] = level_of(levels, s);
    channel_tap = tap;
    noise = noise_amplitude;
  endtask

  function automatic bit [31:0] levels_word(int l0, int l1, int l2, int l3);
    return {1'b0, 7'(l3), 1'b0, 7'(l2), 1'b0, 7'(l1), 1'b0, 7'(l0)};
  endfunction

  // four increasing levels at least 16 apart
  function automatic bit [31:0] separated_levels();
    int l0;
    int l1;
    int l2;
    int l3;
    l0 = random_range(-64, -24);
    l1 = l0 + random_range(16, 26);
    l2 = l1 + random_range(16, 26);
    l3 = l2 + random_range(16, 26);
    if (l3 > 63) l3 = 63;
    if (l3 - l2 < 16) l2 = l3 - 16;
    if (l2 - l1 < 16) l1 = l2 - 16;
    return levels_word(l0, l1, l2, l3);
  endfunction

  function automatic bit [63:0] random_pattern();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [31:0] sparse_mask(int low, int high);
    bit [31:0] mask;
    int count;
    mask = '0;
    count = random_range(low, high);
    for (int b = 0; b < count; b++) mask[$urandom % 32] = 1'b1;
    return mask;
  endfunction

  // AXI4-Lite master

  task automatic axi_tick();
    do @(negedge clk); while ((clock_edges % 2) != 0);
  endtask

  function automatic bit fired(int channel);
    case (channel)
      CHANNEL_AW: return aw_fired;
      CHANNEL_W: return w_fired;
      CHANNEL_B: return b_fired;
      CHANNEL_AR: return ar_fired;
      default: return r_fired;
    endcase
  endfunction

  task automatic wait_fired(int channel, string what);
    int ticks;
    ticks = 0;
    do begin
      axi_tick();
      ticks++;
    end while (!fired(channel) && ticks < AXI_TIMEOUT);
    if (!fired(channel)) fail($sformatf("%s never completed", what));
  endtask

  task automatic wait_response(bit read, string what);
    int ticks;
    ticks = 0;
    while (!(read ? s_axil_rvalid : s_axil_bvalid) && ticks < AXI_TIMEOUT) begin
      axi_tick();
      ticks++;
    end
    if (!(read ? s_axil_rvalid : s_axil_bvalid)) fail($sformatf("%s got no response", what));
  endtask

  // a negative response delay raises the ready before the response arrives
  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int address_delay = 0,
                           int data_delay = 0, int response_delay = -1);
    if (response_delay < 0) s_axil_bready = 1'b1;
    fork
      begin
        repeat (address_delay) axi_tick();
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        wait_fired(CHANNEL_AW, "write address");
        s_axil_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) axi_tick();
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        wait_fired(CHANNEL_W, "write data");
        s_axil_wvalid = 1'b0;
      end
    join
    axi_tick();
    wait_response(1'b0, "write");
    repeat (response_delay) axi_tick();
    s_axil_bready = 1'b1;
    wait_fired(CHANNEL_B, "write response");
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, input int address_delay = 0,
                          input int response_delay = -1);
    if (response_delay < 0) s_axil_rready = 1'b1;
    repeat (address_delay) axi_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait_fired(CHANNEL_AR, "read address");
    s_axil_arvalid = 1'b0;
    repeat (response_delay) axi_tick();
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    wait_fired(CHANNEL_R, "read response");
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    axi_write(address, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, data, value));
  endtask

  function automatic bit [31:0] random_register_data();
    case ($urandom % 6)
      0: return 32'($urandom % 8);
      1: return $urandom;
      2: return separated_levels();
      3: return sparse_mask(1, 4);
      4: return 32'($urandom % 4);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // random traffic on all five channels, valid held until taken
  task automatic drive_axi_random();
    if (s_axil_awvalid && aw_fired) s_axil_awvalid = 1'b0;
    if (!s_axil_awvalid && ($urandom % 100) < axi_percent) begin
      s_axil_awaddr = write_addresses[$urandom % write_addresses.size()];
      s_axil_awvalid = 1'b1;
    end
    if (s_axil_wvalid && w_fired) s_axil_wvalid = 1'b0;
    if (!s_axil_wvalid && ($urandom % 100) < axi_percent) begin
      s_axil_wdata = random_register_data();
      s_axil_wstrb = ($urandom % 4 == 0) ? 4'($urandom) : 4'hF;
      s_axil_wvalid = 1'b1;
    end
    if (s_axil_arvalid && ar_fired) s_axil_arvalid = 1'b0;
    if (!s_axil_arvalid && ($urandom % 100) < axi_percent) begin
      s_axil_araddr = read_addresses[$urandom % read_addresses.size()];
      s_axil_arvalid = 1'b1;
    end
    s_axil_bready = ($urandom % 100) < ready_percent;
    s_axil_rready = ($urandom % 100) < ready_percent;
  endtask

  task automatic all_addresses();
    write_addresses = {ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_LEVELS, ADDRESS_TAP, ADDRESS_PATTERN_LO,
                       ADDRESS_PATTERN_HI, ADDRESS_MASK, ADDRESS_HOLDOFF, ADDRESS_TRIG_COUNT, 8'h24, 8'hFC};
    read_addresses = write_addresses;
  endtask

  // stop random traffic and let every transfer in flight finish
  task automatic quiet_axi();
    int ticks;
    axi_random = 1'b0;
    ticks = 0;
    do begin
      axi_tick();
      ticks++;
      if (aw_fired) s_axil_awvalid = 1'b0;
      if (w_fired) s_axil_wvalid = 1'b0;
      if (ar_fired) s_axil_arvalid = 1'b0;

      // a lone address or data gets a partner that changes nothing
      if (model.write_address_held && !model.write_data_held && !s_axil_wvalid) begin
        s_axil_wdata = '0;
        s_axil_wstrb = 4'h0;
        s_axil_wvalid = 1'b1;
      end
      if (model.write_data_held && !model.write_address_held && !s_axil_awvalid) begin
        s_axil_awaddr = 8'hFC;
        s_axil_awvalid = 1'b1;
      end
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end while ((s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || model.bvalid_q || model.rvalid_q ||
                model.write_address_held || model.write_data_held) && ticks < AXI_TIMEOUT);
    if (ticks >= AXI_TIMEOUT) fail("AXI traffic did not drain");
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // configuration

  task automatic configure(bit [31:0] levels, bit [5:0] tap, bit [63:0] pattern, bit [31:0] mask, bit [19:0] holdoff);
    write_register(ADDRESS_LEVELS, levels);
    write_register(ADDRESS_TAP, {26'd0, tap});
    write_register(ADDRESS_PATTERN_LO, pattern[31:0]);
    write_register(ADDRESS_PATTERN_HI, pattern[63:32]);
    write_register(ADDRESS_MASK, mask);
    write_register(ADDRESS_HOLDOFF, {12'd0, holdoff});
  endtask

  task automatic set_control(bit arm, bit adapt, bit tap_load);
    write_register(ADDRESS_CTRL, {29'd0, tap_load, adapt, arm});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_armed(bit value);
    int ticks;
    ticks = 0;
    while (model.armed != value && ticks < 100) begin
      @(negedge clk);
      ticks++;
    end
    if (model.armed != value) fail("the core did not follow CTRL.ARM");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(CHECK_FROM);
    checking = 1'b1;
    wait_cycles(START_CYCLES - CHECK_FROM);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(10);
    axi_tick();
  endtask

  task automatic finish_run(longint minimum_triggers);
    quiet_axi();
    stream_mode = STREAM_OFF;
    inject_percent = 0;
    wait_cycles(LATENCY_CONTINUOUS + 8);
    if (triggers < minimum_triggers) fail($sformatf("%0d triggers, at least %0d expected", triggers, minimum_triggers));
    $display("checked %0d cycles, %0d beats, %0d triggers, latency at most %0d cycles (limit %0d)", checked_cycles,
             beats_sent, triggers, latency_max, LATENCY_LIMIT);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "arm": test_arm();
      "split": test_split();
      "gaps": test_gaps();
      "axi": test_axi();
      "extremes": test_extremes();
      "random": test_random();
      "twins": test_twins();
      "lane_terms": test_lane_terms();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // sustained PAM4 with ISI, adaptation on, a trigger on every block
  task automatic test_workload();
    longint first_triggers;
    longint first_edge;
    longint window;
    longint counted;
    realtime window_from;
    realtime window_to;
    bit [31:0] data;
    watchdog_cycles = 8000;
    start_up();
    set_channel(LEVELS_RESET, 16, 3);
    stream_mode = STREAM_CONTINUOUS;
    configure(LEVELS_RESET, 6'd0, '0, '0, '0);
    set_control(1'b1, 1'b1, 1'b1);
    wait_cycles(LATENCY_CONTINUOUS + 16);

    first_triggers = triggers;
    first_edge = clock_edges;
    window_from = $realtime;
    wait_cycles(1024);
    window = clock_edges - first_edge;
    counted = triggers - first_triggers;
    window_to = $realtime;

    for (int period = 0; period < 12; period++) begin
      wait_cycles(256);
      axi_read(ADDRESS_TAP, data);
      $display("cycle %0d: working tap %0d", clock_edges, data);
    end
    if (data < 8) fail($sformatf("adaptation left the tap at %0d, the channel's is %0d", data, channel_tap));

    // the last block goes out without its right overlap, so the worst latency is in the figure
    stream_mode = STREAM_OFF;
    wait_cycles(LATENCY_CONTINUOUS + 8);
    if ((counted * LANES) % window == 0) $display("FIGURE symbols_per_cycle %0d", counted * LANES / window);
    else $display("FIGURE symbols_per_cycle %.3f", real'(counted * LANES) / real'(window));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE overlap %0d", OVERLAP);
    $display("FIGURE steady_from_ns %0d", longint'(window_from));
    $display("FIGURE steady_to_ns %0d", longint'(window_to));
    finish_run(1000);
  endtask

  // each reset alone and both together, at their minimum length, in both phases of s_axil_aclk
  task automatic reset_episode(int kind, int phase, bit all_ones, bit responses_waiting);
    bit [2:0] control;
    bit pending_read;
    bit pending_write;
    bit [7:0] read_address;
    bit [7:0] write_address;
    bit [31:0] write_data;
    longint release_edge;
    longint accept_edge;
    int ticks;

    // random configuration and traffic
    set_channel(separated_levels(), random_range(0, 24), random_range(0, 10));
    gap_percent = random_range(0, 30);
    stream_mode = STREAM_GAPS;
    configure(separated_levels(), 6'(random_range(0, 63)), random_pattern(), sparse_mask(1, 3), 20'(random_range(0, 2)));
    control = all_ones ? 3'b111 : {1'($urandom), 1'($urandom), 1'b1};
    write_register(ADDRESS_CTRL, {29'd0, control});
    wait_cycles(random_range(W, W + 60));

    // responses left waiting across the reset
    pending_read = responses_waiting;
    pending_write = responses_waiting;
    if (pending_read || pending_write) begin
      axi_tick();
      if (pending_read) begin
        s_axil_araddr = ADDRESS_TRIG_COUNT;
        s_axil_arvalid = 1'b1;
      end
      if (pending_write) begin
        s_axil_awaddr = ADDRESS_HOLDOFF;
        s_axil_wdata = 32'd1;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      axi_tick();
      if (pending_read && !ar_fired) fail("read address not taken");
      if (pending_write && !(aw_fired && w_fired)) fail("write not taken");
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      axi_tick();
    end

    // reset starts in the chosen clk cycle of the s_axil_aclk period
    while ((clock_edges % 2) != phase) @(negedge clk);
    if (kind != RESET_AXI) rst_n = 1'b0;
    if (kind != RESET_CORE) s_axil_aresetn = 1'b0;

    // accesses posted while the reset is on, taken in the first cycle that allows them
    wait_cycles(2);
    read_address = (kind == RESET_AXI) ? ADDRESS_CTRL : (($urandom % 2) ? ADDRESS_TAP : ADDRESS_STATUS);
    write_address = all_ones ? ADDRESS_CTRL : ADDRESS_MASK;
    write_data = all_ones ? 32'h7 : sparse_mask(1, 3);
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    release_edge = clock_edges;

    ticks = 0;
    accept_edge = 0;
    while ((s_axil_arvalid || s_axil_awvalid || s_axil_wvalid || s_axil_bvalid || s_axil_rvalid) && ticks < AXI_TIMEOUT) begin
      axi_tick();
      ticks++;
      if (ar_fired && s_axil_arvalid) begin
        s_axil_arvalid = 1'b0;
        accept_edge = clock_edges;
      end
      if (aw_fired) s_axil_awvalid = 1'b0;
      if (w_fired) s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
    if (ticks >= AXI_TIMEOUT) fail("accesses posted during the reset never completed");
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    $display("cycle %0d: %s reset from phase %0d%s, read posted in reset taken %0d cycles after release%s%s",
             clock_edges, kind == RESET_CORE ? "core" : kind == RESET_AXI ? "AXI" : "both", phase,
             all_ones ? " with CTRL = 7" : "", accept_edge - release_edge,
             pending_read ? ", read response pending" : "", pending_write ? ", write response pending" : "");

    // state after the reset
    wait_cycles(LATENCY_CONTINUOUS + random_range(0, 40));
    axi_read(ADDRESS_STATUS, write_data);
    axi_read(ADDRESS_TAP, write_data);
    axi_read(ADDRESS_TRIG_COUNT, write_data);
    axi_read(ADDRESS_CTRL, write_data);
  endtask

  task automatic test_resets();
    watchdog_cycles = 16000;
    start_up();
    for (int episode = 0; episode < 24; episode++) begin
      reset_episode(episode % 3, (episode / 3) % 2, (episode / 6) % 2 == 1, episode >= 12);
    end
    finish_run(1);
  endtask

  // arm and disarm with windows in flight, gaps, writes while armed, re-arm with new levels
  task automatic test_arm();
    bit [31:0] levels;
    bit [63:0] pattern;
    bit [31:0] mask;
    watchdog_cycles = 16000;
    start_up();
    stream_mode = STREAM_GAPS;
    gap_percent = 15;
    inject_percent = 60;
    for (int episode = 0; episode < 30; episode++) begin
      levels = (episode == 0) ? LEVELS_RESET : separated_levels();
      pattern = random_pattern();
      mask = sparse_mask(3, 8);
      configure(levels, 6'(random_range(0, 20)), pattern, mask, 20'(random_range(0, 2)));
      inject_pattern = pattern;
      inject_mask = mask;
      set_channel(levels, random_range(0, 20), random_range(0, 6));
      set_control(1'b1, 1'($urandom), 1'($urandom));
      wait_cycles(random_range(0, 60));

      // new values while armed wait for the next arm
      if ($urandom % 2) write_register(ADDRESS_LEVELS, separated_levels());
      if ($urandom % 2) write_register(ADDRESS_MASK, sparse_mask(1, 2));
      if ($urandom % 2) write_register(ADDRESS_PATTERN_LO, $urandom);
      if ($urandom % 2) write_register(ADDRESS_HOLDOFF, 32'($urandom % 4));
      wait_cycles(random_range(0, 30));

      set_control(1'b0, 1'($urandom), 1'b0);
      wait_cycles(random_range(0, 40));

      // a quick re-arm keeps the working copies of the last arm
      if ($urandom % 3 == 0) begin
        set_control(1'b1, 1'($urandom), 1'b0);
        wait_cycles(random_range(0, 60));
        set_control(1'b0, 1'b0, 1'b0);
      end
      if ($urandom % 4 == 0) gap_percent = random_range(0, 50);
    end
    finish_run(20);
  endtask

  // a pattern split across a disarm finds no history; a long holdoff ends with a re-arm
  task automatic test_split();
    bit [63:0] pattern;
    longint triggers_before;
    longint armed_edge;
    watchdog_cycles = 5000;
    start_up();
    set_channel(LEVELS_RESET, 0, 0);
    pattern = random_pattern();
    configure(LEVELS_RESET, 6'd0, pattern, 32'hFFFF_FFFF, 20'd0);
    set_control(1'b1, 1'b0, 1'b1);
    wait_armed(1'b1);
    wait_cycles(4);

    // split across two blocks of one arm: it triggers at lane 15
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 0, 16, 80), pattern));
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 16, 16, 0), pattern));
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    triggers_before = triggers;
    wait_cycles(LATENCY_CONTINUOUS + 10);
    if (triggers != triggers_before + 1 || last_trigger_index != 15) begin
      fail($sformatf("pattern across two blocks: %0d triggers, index %0d", triggers - triggers_before, last_trigger_index));
    end

    // the same split across a disarm and re-arm
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 0, 16, 80), pattern));
    wait_cycles(LATENCY_CONTINUOUS + 10);
    set_control(1'b0, 1'b0, 1'b0);
    wait_armed(1'b0);
    wait_cycles(6);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    wait_cycles(2);
    triggers_before = triggers;
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 16, 16, 0), pattern));
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    wait_cycles(LATENCY_CONTINUOUS + 10);
    if (triggers != triggers_before) fail("a pattern split across a disarm triggered");

    // the whole pattern still triggers after the re-arm
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 0, 32, 40), pattern));
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    wait_cycles(LATENCY_CONTINUOUS + 10);
    if (triggers != triggers_before + 1 || last_trigger_index != 71) fail("the whole pattern after the re-arm did not trigger");

    // holdoff of 1,000,000 blocks, then a re-arm with holdoff 0 triggers at once
    set_control(1'b0, 1'b0, 1'b0);
    write_register(ADDRESS_MASK, 32'd0);
    write_register(ADDRESS_HOLDOFF, 32'd1_000_000);
    set_control(1'b1, 1'b0, 1'b0);
    stream_mode = STREAM_CONTINUOUS;
    triggers_before = triggers;
    wait_cycles(LATENCY_CONTINUOUS + 100);
    if (triggers != triggers_before + 1) fail($sformatf("holdoff of 1,000,000: %0d triggers", triggers - triggers_before));
    expect_register(ADDRESS_TRIG_COUNT, 32'd1, "TRIG_COUNT during the holdoff");
    set_control(1'b0, 1'b0, 1'b0);
    write_register(ADDRESS_HOLDOFF, 32'd0);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    armed_edge = clock_edges;
    triggers_before = triggers;
    first_trigger_edge = 0;
    wait_cycles(LATENCY_CONTINUOUS + 6);
    if (triggers == triggers_before) fail("no trigger after the re-arm that ended the holdoff");
    $display("first trigger %0d cycles after the arm edge", first_trigger_edge - armed_edge);
    wait_cycles(40);
    if (triggers - triggers_before < 40) fail($sformatf("only %0d triggers in %0d cycles after the re-arm", triggers - triggers_before,
                                               LATENCY_CONTINUOUS + 46));
    finish_run(10);
  endtask

  // gaps of 1, 2 and 10 cycles after a triggering block, each with its latency
  task automatic test_gaps();
    int gaps[6] = '{1, 2, 10, 0, 3, 1};
    longint triggers_before;
    longint expected;
    bit [63:0] pattern;
    watchdog_cycles = 6000;
    start_up();
    set_channel(LEVELS_RESET, 0, 0);
    configure(LEVELS_RESET, 6'd0, '0, '0, '0);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    wait_cycles(4);

    // every block triggers with the mask at 0
    stream_script.push_back(random_item());
    foreach (gaps[g]) begin
      stream_script.push_back(random_item());
      repeat (gaps[g]) stream_script.push_back(gap_item());
      stream_script.push_back(random_item());
      triggers_before = triggers;
      wait_cycles(gaps[g] + 1);
      expected = LATENCY_CONTINUOUS + ((gaps[g] > 0) ? 1 : 0);
      while (triggers == triggers_before) @(negedge clk);
      if (latency_last != expected) fail($sformatf("gap of %0d: latency %0d, expected %0d", gaps[g], latency_last, expected));
      $display("gap of %0d cycles after a triggering block: latency %0d cycles", gaps[g], latency_last);
      wait_cycles(LATENCY_CONTINUOUS + 12);
    end

    // a pattern ending at lane 95 just before a gap, and one split across a gap of 10
    pattern = random_pattern();
    set_control(1'b0, 1'b0, 1'b0);
    configure(LEVELS_RESET, 6'd0, pattern, 32'hFFFF_FFFF, '0);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    wait_cycles(4);
    triggers_before = triggers;
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 0, 32, 64), pattern));
    repeat (10) stream_script.push_back(gap_item());
    wait_cycles(LATENCY_CONTINUOUS + 20);
    if (triggers != triggers_before + 1 || last_trigger_index != 95) fail("the pattern ending at lane 95 before a gap did not trigger");
    if (latency_last != LATENCY_CONTINUOUS + 1) fail($sformatf("latency %0d before a gap", latency_last));
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 0, 20, 76), pattern));
    repeat (10) stream_script.push_back(gap_item());
    stream_script.push_back(avoid_pattern(pattern_item(pattern, 20, 12, 0), pattern));
    stream_script.push_back(avoid_pattern(random_item(), pattern));
    wait_cycles(LATENCY_CONTINUOUS + 30);
    if (triggers != triggers_before + 2 || last_trigger_index != 11) fail("the pattern split across a gap did not trigger");

    // noisy blocks released without their right overlap, the pattern at lanes 90 to 95; the tap
    // makes each branch metric depend on the predecessor, so the missing steps can move a survivor
    set_control(1'b0, 1'b0, 1'b0);
    pattern = random_pattern();
    configure(LEVELS_RESET, 6'd16, pattern, 32'hFC00_0000, '0);
    set_channel(LEVELS_RESET, 16, 16);
    set_control(1'b1, 1'b0, 1'b1);
    wait_armed(1'b1);
    triggers_before = triggers;
    repeat (60) begin
      stream_script.push_back(pattern_item(pattern, 26, 6, 90));
      repeat (random_range(2, 3)) stream_script.push_back(gap_item());
    end
    wait_cycles(60 * 4 + LATENCY_CONTINUOUS + 10);
    $display("%0d triggers from 60 noisy blocks without their right overlap", triggers - triggers_before);
    if (triggers - triggers_before < 10) fail("too few triggers from blocks without their right overlap");
    set_channel(LEVELS_RESET, 0, 0);

    // holdoff counts valid blocks, with gaps between them
    set_control(1'b0, 1'b0, 1'b0);
    configure(LEVELS_RESET, 6'd0, '0, '0, 20'd3);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    wait_cycles(4);
    triggers_before = triggers;
    repeat (40) begin
      stream_script.push_back(random_item());
      repeat (random_range(0, 2)) stream_script.push_back(gap_item());
    end
    wait_cycles(160);
    if (triggers - triggers_before != 10) fail($sformatf("holdoff 3 over 40 blocks gave %0d triggers", triggers - triggers_before));

    // random gaps with a random pattern and holdoff
    set_control(1'b0, 1'b0, 1'b0);
    pattern = random_pattern();
    inject_pattern = pattern;
    inject_mask = sparse_mask(4, 10);
    configure(LEVELS_RESET, 6'd0, pattern, inject_mask, 20'(random_range(0, 1)));
    set_channel(LEVELS_RESET, 0, 8);
    set_control(1'b1, 1'b0, 1'b0);
    inject_percent = 70;
    stream_mode = STREAM_GAPS;
    gap_percent = 40;
    wait_cycles(1200);
    finish_run(30);
  endtask

  // AXI4-Lite orderings, back-pressure, strobes and unmapped addresses
  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] other;
    watchdog_cycles = 9000;
    start_up();

    // reset values
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS reset");
    expect_register(ADDRESS_LEVELS, LEVELS_RESET, "LEVELS reset");
    expect_register(ADDRESS_TAP, 32'd0, "TAP reset");
    expect_register(ADDRESS_PATTERN_LO, 32'd0, "PATTERN_LO reset");
    expect_register(ADDRESS_PATTERN_HI, 32'd0, "PATTERN_HI reset");
    expect_register(ADDRESS_MASK, 32'd0, "MASK reset");
    expect_register(ADDRESS_HOLDOFF, 32'd0, "HOLDOFF reset");
    expect_register(ADDRESS_TRIG_COUNT, 32'd0, "TRIG_COUNT reset");

    // write address before data, data before address, both together
    axi_write(ADDRESS_MASK, 32'h1234_5678, 4'hF, 0, 3);
    expect_register(ADDRESS_MASK, 32'h1234_5678, "address before data");
    axi_write(ADDRESS_MASK, 32'h8765_4321, 4'hF, 4, 0);
    expect_register(ADDRESS_MASK, 32'h8765_4321, "data before address");
    axi_write(ADDRESS_PATTERN_LO, 32'hA5A5_5A5A, 4'hF, 0, 0);
    expect_register(ADDRESS_PATTERN_LO, 32'hA5A5_5A5A, "address and data together");

    // responses held back, and a new write posted meanwhile
    fork
      axi_write(ADDRESS_PATTERN_HI, 32'h0F0F_F0F0, 4'hF, 0, 0, 6);
      begin
        repeat (2) axi_tick();
        axi_write(ADDRESS_HOLDOFF, 32'h000A_BCDE, 4'hF, 0, 0, 0);
      end
    join
    expect_register(ADDRESS_PATTERN_HI, 32'h0F0F_F0F0, "write under back-pressure");
    expect_register(ADDRESS_HOLDOFF, 32'h000A_BCDE, "write posted under back-pressure");
    fork
      axi_read(ADDRESS_PATTERN_HI, data, 0, 7);
      begin
        repeat (2) axi_tick();
        axi_read(ADDRESS_MASK, other, 0, 2);
      end
    join
    if (data !== 32'h0F0F_F0F0 || other !== 32'h8765_4321) fail("reads under back-pressure");

    // a read and a write of one register at the same edge return the value before the write
    fork
      axi_write(ADDRESS_MASK, 32'hCAFE_0001, 4'hF, 0, 0);
      axi_read(ADDRESS_MASK, data, 1);
    join
    if (data !== 32'h8765_4321) fail($sformatf("read at the write's edge returned %08h", data));
    expect_register(ADDRESS_MASK, 32'hCAFE_0001, "after the same-edge write");
    fork
      axi_write(ADDRESS_LEVELS, 32'h2010_6040, 4'hF, 0, 0);
      axi_read(ADDRESS_LEVELS, data, 2);
    join
    if (data !== 32'h2010_6040) fail($sformatf("read after the write's edge returned %08h", data));

    // byte strobes
    write_register(ADDRESS_PATTERN_LO, 32'h0000_0000);
    for (int b = 0; b < 4; b++) begin
      axi_write(ADDRESS_PATTERN_LO, 32'h1111_1111 * (b + 1), 4'(1 << b));
      axi_read(ADDRESS_PATTERN_LO, data);
    end
    expect_register(ADDRESS_PATTERN_LO, 32'h4433_2211, "byte strobes");
    axi_write(ADDRESS_PATTERN_LO, 32'hFFFF_FFFF, 4'h0);
    expect_register(ADDRESS_PATTERN_LO, 32'h4433_2211, "empty strobe");
    axi_write(ADDRESS_LEVELS, 32'hFFFF_FFFF, 4'b0101);
    expect_register(ADDRESS_LEVELS, 32'h207F_607F, "LEVELS strobes");
    axi_write(ADDRESS_HOLDOFF, 32'hFFFF_FFFF, 4'b1100);
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFF8, 4'hF);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL upper bits");
    axi_write(ADDRESS_CTRL, 32'h0000_0007, 4'b1110);
    expect_register(ADDRESS_CTRL, 32'd0, "CTRL without its byte");

    // fields, read-only and unmapped addresses
    write_register(ADDRESS_LEVELS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_LEVELS, 32'h7F7F_7F7F, "LEVELS fields");
    write_register(ADDRESS_HOLDOFF, 32'hFFFF_FFFF);
    expect_register(ADDRESS_HOLDOFF, 32'h000F_FFFF, "HOLDOFF field");
    write_register(ADDRESS_TAP, 32'hFFFF_FFEA);
    expect_register(ADDRESS_TAP, 32'd0, "TAP reads the working tap");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_TRIG_COUNT, 32'hFFFF_FFFF);
    write_register(8'h24, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write");
    expect_register(ADDRESS_TRIG_COUNT, 32'd0, "TRIG_COUNT after a write");
    expect_register(8'h24, 32'd0, "unmapped 0x24");
    expect_register(8'h80, 32'd0, "unmapped 0x80");
    expect_register(8'hFC, 32'd0, "unmapped 0xFC");
    expect_register(ADDRESS_MASK, 32'hCAFE_0001, "MASK after unmapped writes");

    // the working tap loads at arm only with TAP_LOAD
    write_register(ADDRESS_LEVELS, LEVELS_RESET);
    write_register(ADDRESS_MASK, 32'd0);
    write_register(ADDRESS_HOLDOFF, 32'd0);
    set_control(1'b1, 1'b0, 1'b0);
    wait_armed(1'b1);
    expect_register(ADDRESS_TAP, 32'd0, "TAP after an arm without TAP_LOAD");
    expect_register(ADDRESS_STATUS, 32'd1, "STATUS armed");
    set_control(1'b0, 1'b0, 1'b0);
    set_control(1'b1, 1'b0, 1'b1);
    wait_armed(1'b1);
    expect_register(ADDRESS_TAP, 32'h2A, "TAP after an arm with TAP_LOAD");
    write_register(ADDRESS_TAP, 32'd5);
    set_control(1'b0, 1'b0, 1'b0);
    set_control(1'b1, 1'b0, 1'b0);
    expect_register(ADDRESS_TAP, 32'h2A, "TAP kept from the previous arm");

    // random traffic with back-pressure while the stream runs and triggers count
    set_channel(LEVELS_RESET, 0, 4);
    stream_mode = STREAM_GAPS;
    gap_percent = 20;
    all_addresses();
    write_addresses = {ADDRESS_STATUS, ADDRESS_LEVELS, ADDRESS_TAP, ADDRESS_PATTERN_LO, ADDRESS_PATTERN_HI,
                       ADDRESS_TRIG_COUNT, 8'h24, 8'hFC, ADDRESS_HOLDOFF};
    axi_percent = 60;
    ready_percent = 50;
    axi_random = 1'b1;
    wait_cycles(1500);
    quiet_axi();
    all_addresses();
    axi_random = 1'b1;
    ready_percent = 80;
    wait_cycles(1500);
    finish_run(20);
  endtask

  // metric extremes, then adaptation driving the tap to 63 and to 0
  task automatic test_extremes();
    bit [31:0] data;
    bit [63:0] pattern;
    watchdog_cycles = 9000;
    start_up();

    // full-scale samples against references near -127 and 125
    pattern = random_pattern();
    configure(levels_word(-64, -21, 22, 63), 6'd63, pattern, sparse_mask(1, 3), 20'd0);
    set_control(1'b1, 1'b0, 1'b1);
    uniform_samples = 1'b1;
    stream_mode = STREAM_CONTINUOUS;
    wait_cycles(300);
    set_control(1'b0, 1'b0, 1'b0);
    configure(levels_word(-64, -64, 63, 63), 6'd63, pattern, sparse_mask(2, 4), 20'd0);
    set_control(1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    set_control(1'b0, 1'b0, 1'b0);

    // a channel tap beyond 63 pushes the working tap up to its limit
    uniform_samples = 1'b0;
    set_channel(levels_word(-24, -8, 8, 24), 70, 0);
    configure(levels_word(-24, -8, 8, 24), 6'd59, pattern, 32'h8000_0000, 20'd0);
    set_control(1'b1, 1'b1, 1'b1);
    wait_cycles(256 * 7 + 40);
    axi_read(ADDRESS_TAP, data);
    if (data != 63) fail($sformatf("working tap %0d, expected to stay at 63", data));
    set_control(1'b0, 1'b0, 1'b0);

    // a negative channel tap pushes it down to 0
    set_channel(levels_word(-24, -8, 8, 24), -20, 0);
    write_register(ADDRESS_TAP, 32'd3);
    set_control(1'b1, 1'b1, 1'b1);
    wait_cycles(256 * 6 + 40);
    axi_read(ADDRESS_TAP, data);
    if (data != 0) fail($sformatf("working tap %0d, expected to stay at 0", data));

    // a matched channel without noise has every error at 0, so the tap must stay put; odd levels
    // and a tap of 32 put every product on a rounding tie, and the first block of each arm has no
    // history, so its lane 0 term must be 0 as well
    set_control(1'b0, 1'b0, 1'b0);
    set_channel(levels_word(-31, -11, 9, 29), 32, 0);
    configure(levels_word(-31, -11, 9, 29), 6'd32, pattern, 32'h8000_0000, 20'd0);
    for (int arm = 0; arm < 4; arm++) begin
      set_control(1'b1, 1'b1, 1'b1);
      wait_cycles(256 + LATENCY_CONTINUOUS + 20);
      axi_read(ADDRESS_TAP, data);
      if (data != 32) fail($sformatf("working tap moved to %0d on a matched channel", data));
      set_control(1'b0, 1'b0, 1'b0);
      wait_cycles(random_range(0, 40));
    end
    set_control(1'b1, 1'b1, 1'b1);

    // adaptation off keeps the tap, and a period cut short by it starts afresh
    set_channel(levels_word(-24, -8, 8, 24), 40, 2);
    wait_cycles(100);
    set_control(1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    set_control(1'b1, 1'b1, 1'b0);
    wait_cycles(600);
    finish_run(100);
  endtask

  // everything at random: traffic, gaps, configuration, arming and resets
  task automatic test_random();
    bit [31:0] levels;
    watchdog_cycles = 20000;
    start_up();
    all_addresses();
    for (int round = 0; round < 12; round++) begin
      set_control(1'b0, 1'b0, 1'b0);
      levels = separated_levels();
      set_channel(levels, random_range(0, 30), random_range(0, 14));
      inject_pattern = random_pattern();
      inject_mask = sparse_mask(2, 9);
      configure(levels, 6'(random_range(0, 30)), inject_pattern, inject_mask, 20'(random_range(0, 3)));
      set_control(1'b1, 1'($urandom), 1'($urandom));
      inject_percent = random_range(0, 80);
      stream_mode = ($urandom % 3 == 0) ? STREAM_CONTINUOUS : STREAM_GAPS;
      gap_percent = random_range(0, 60);
      axi_percent = random_range(5, 40);
      ready_percent = random_range(30, 100);
      write_addresses = {ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_TAP, ADDRESS_PATTERN_LO, ADDRESS_HOLDOFF,
                         ADDRESS_TRIG_COUNT, 8'h24, ADDRESS_MASK, ADDRESS_LEVELS};
      axi_random = ($urandom % 4) != 0;
      wait_cycles(random_range(300, 900));
      quiet_axi();

      // a reset of random kind and length
      if ($urandom % 2) begin
        int kind;
        int phase;
        kind = random_range(0, 2);
        phase = random_range(0, 1);
        while ((clock_edges % 2) != phase) @(negedge clk);
        if (kind != RESET_AXI) rst_n = 1'b0;
        if (kind != RESET_CORE) s_axil_aresetn = 1'b0;
        wait_cycles(random_range(4, 12));
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        wait_cycles(12);
        axi_tick();
      end
    end
    finish_run(20);
  endtask

  // with TAP 63 and equally spaced levels within +-32 every sample is the sum of two levels, so
  // raising the symbols by one on even lanes and lowering them by one on odd lanes gives the same
  // samples. Every window then holds two paths that tie exactly, and the final select keeps the one
  // with symbols 1 to 3 on even lanes and 0 to 2 on odd lanes. A metric slip that moves one tile to
  // the other path can put a 0 and a 3 on lanes of the same parity, or two 0s or two 3s on lanes of
  // different parity, and the pattern looks for such a pair. A tap of 60 to 62 leaves the two paths
  // a few units apart, and the noise then decides between them.
  task automatic test_twins();
    bit [31:0] levels;
    bit [63:0] pattern;
    bit [31:0] mask;
    bit [1:0] first;
    int spacing;
    int lowest;
    int tap;
    int distance;
    watchdog_cycles = 20000;
    start_up();
    for (int arm = 0; arm < 60; arm++) begin
      set_control(1'b0, 1'b0, 1'b0);
      spacing = random_range(12, 21);
      lowest = random_range(-32, 32 - 3 * spacing);
      levels = levels_word(lowest, lowest + spacing, lowest + 2 * spacing, lowest + 3 * spacing);
      tap = random_range(60, 63);
      distance = random_range(1, 12);
      first = ($urandom % 2) ? 2'd3 : 2'd0;
      pattern = '0;
      pattern[2*(31-distance) +: 2] = first;
      pattern[63:62] = (distance % 2 == 0) ? ~first : first;
      mask = (32'd1 << 31) | (32'd1 << (31 - distance));
      set_channel(levels, tap, random_range(6, 9));
      configure(levels, 6'(tap), pattern, mask, 20'd0);
      set_control(1'b1, 1'b0, 1'b1);
      wait_armed(1'b1);
      repeat (125) stream_script.push_back(twin_item());
      wait_cycles(125 + LATENCY_CONTINUOUS + 4);
    end
    finish_run(100);
  endtask

  // tile 0 repeats one symbol pair at lanes first-1, first and first+2, first+3, and the sample at
  // one of them is raised by the error and at the other lowered by it. With the channel matched
  // every other error is 0 and the lane terms cancel in every block, so a single lane term taken
  // wrongly moves the tap. TAP is read after every period.
  task automatic test_lane_terms();
    stream_item_t item;
    bit [31:0] levels;
    bit [31:0] data;
    bit [1:0] previous;
    bit [1:0] current;
    int spacing;
    int lowest;
    int largest;
    int limit;
    int tap;
    int first;
    watchdog_cycles = 20000;
    start_up();
    for (int arm = 0; arm < 12; arm++) begin
      set_control(1'b0, 1'b0, 1'b0);
      spacing = random_range(16, 24);
      lowest = random_range(-40, 40 - 3 * spacing);
      levels = levels_word(lowest, lowest + spacing, lowest + 2 * spacing, lowest + 3 * spacing);

      // no sample may clip, because a clipped sample leaves an error on its lane
      largest = (-lowest > lowest + 3 * spacing) ? -lowest : lowest + 3 * spacing;
      limit = (56 - largest) * 64 / largest;
      tap = random_range(0, (limit > 63) ? 63 : limit);
      set_channel(levels, tap, 0);
      configure(levels, 6'(tap), random_pattern(), sparse_mask(1, 3), 20'd0);
      set_control(1'b1, 1'b1, 1'b1);
      wait_armed(1'b1);
      repeat (3 * 256 + 8) begin
        item = random_item();
        first = random_range(1, 2);
        previous = 2'($urandom);
        current = 2'($urandom);
        for (int lane = first - 1; lane <= first + 3; lane += 3) begin
          item.given[lane+:2] = 2'b11;
          item.symbols[2*lane +: 4] = {current, previous};
        end
        item.error = random_range(1, 7);
        if ($urandom % 2) begin
          item.raised[first] = 1'b1;
          item.lowered[first+3] = 1'b1;
        end else begin
          item.lowered[first] = 1'b1;
          item.raised[first+3] = 1'b1;
        end
        stream_script.push_back(item);
      end
      repeat (3) begin
        wait_cycles(256);
        axi_read(ADDRESS_TAP, data);
      end
      wait_cycles(LATENCY_CONTINUOUS);
      $display("arm %0d: channel tap %0d, working tap %0d", arm, tap, data);
    end
    finish_run(100);
  endtask

endmodule
