`timescale 1ns / 1ps

module mlsd_tile_tb;

  import mlsd_model_pkg::*;

  localparam int DEPTH = 64;

  bit clk = 1'b0;
  bit clk_en;
  bit [7*W-1:0] win_samples;
  bit [OVERLAP-1:0] win_right_valid;
  bit [127:0] ref_levels;
  bit scan_en;
  bit scan_in;
  wire [11:0] dec_symbols;
  wire scan_out;

  mlsd_tile dut (
    .clk(clk),
    .clk_en(clk_en),
    .win_samples(win_samples),
    .win_right_valid(win_right_valid),
    .ref_levels(ref_levels),
    .dec_symbols(dec_symbols),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  int cycles = 20000;
  real period_ns;

  // what the tile captured, by gated edge
  bit [7*W-1:0] captured_samples[DEPTH];
  bit [OVERLAP-1:0] captured_right_valid[DEPTH];
  reference_set_t captured_references[DEPTH];
  int gated_edges;
  bit [11:0] expected;
  bit expected_defined = 1'b0;
  int compared;
  int cycle;
  bit failed;

  // stimulus state
  int tap;
  bit [31:0] levels;
  int enable_run;
  int hold_references;

  initial begin
    clk = 1'b0;
    clk_en = 1'b0;
    win_samples = '0;
    win_right_valid = '0;
    ref_levels = '0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    gated_edges = 0;
    expected = '0;
    expected_defined = 1'b0;
    compared = 0;
    cycle = 0;
    failed = 1'b0;
    tap = 0;
    levels = 32'h3010_7050;
    enable_run = 0;
    hold_references = 0;
    foreach (captured_samples[g]) begin
      captured_samples[g] = '0;
      captured_right_valid[g] = '0;
      captured_references[g] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9033;
    void'($urandom(seed));
    $display("tile run %s seed %0d cycles %0d period %f ns, OVERLAP %0d, W %0d", test_name, seed, cycles,
             period_ns, OVERLAP, W);
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #1.0;
    #(period_ns * (cycles + 1000));
    fail($sformatf("watchdog after %0d cycles", cycle));
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
    $finish;
  endtask

  // model of the tile, stepped at every core edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clk_en || scan_en) begin
      step_references_t references;
      int first;
      gated_edges = gated_edges + 1;
      captured_samples[gated_edges % DEPTH] = win_samples;
      captured_right_valid[gated_edges % DEPTH] = win_right_valid;
      captured_references[gated_edges % DEPTH] = ref_levels;
      first = gated_edges - W - 2;
      expected_defined = first >= 1;
      if (expected_defined) begin
        for (int k = 0; k < W; k++) references[k] = captured_references[(first + k) % DEPTH];
        expected = tile_decode(captured_samples[first % DEPTH], captured_right_valid[first % DEPTH], references);
      end
    end
  end

  // compare and drive between edges
  always @(negedge clk) begin
    if (expected_defined) begin
      compared++;
      if (dec_symbols !== expected) begin
        fail($sformatf("cycle %0d gated edge %0d (window captured at gated edge %0d): dec_symbols expected %03h got %03h",
                       cycle, gated_edges, gated_edges - W - 2, expected, dec_symbols));
      end
    end
    if (cycle >= cycles) begin
      if (compared < cycles / 4) fail($sformatf("only %0d compares", compared));
      $display("dec_symbols compared in %0d of %0d cycles (%0d gated edges)", compared, cycle, gated_edges);
      $display("BENCH PASS");
      $finish;
    end
    drive();
  end

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [6:0] saturate_sample(int value);
    if (value > 63) value = 63;
    if (value < -64) value = -64;
    return 7'(value);
  endfunction

  function automatic bit [6:0] pam4_sample(int noise);
    int symbol;
    int previous;
    int value;
    symbol = random_range(0, 3);
    previous = random_range(0, 3);
    value = level_of(levels, symbol) + round_tap_product(tap, level_of(levels, previous));
    value += random_range(-noise, noise);
    return saturate_sample(value);
  endfunction

  task automatic drive();
    case (test_name)

      // random everything, references moving every cycle
      "random": begin
        clk_en = ($urandom % 4) != 0;
        for (int k = 0; k < W; k++) win_samples[7*k +: 7] = 7'($urandom);
        win_right_valid = OVERLAP'($urandom);
        ref_levels = {$urandom, $urandom, $urandom, $urandom};
      end

      // PAM4 windows, the tap moving now and then, a missing right overlap at times
      "pam4": begin
        clk_en = ($urandom % 16) != 0;
        if ($urandom % 64 == 0) tap = random_range(0, 63);
        else if ($urandom % 8 == 0) tap = (tap == 63) ? 62 : (tap == 0) ? 1 : tap + (($urandom % 2) ? 1 : -1);
        if ($urandom % 512 == 0) levels = {1'b0, 7'($urandom), 1'b0, 7'($urandom), 1'b0, 7'($urandom), 1'b0, 7'($urandom)};
        for (int k = 0; k < W; k++) win_samples[7*k +: 7] = pam4_sample(12);
        win_right_valid = ($urandom % 4 == 0) ? '0 : '1;
        ref_levels = reference_set(levels, 6'(tap));
      end

      // samples at -64 and 63 against references at -128 and 127, so metrics saturate
      "extremes": begin
        clk_en = ($urandom % 8) != 0;
        for (int k = 0; k < W; k++) win_samples[7*k +: 7] = ($urandom % 8 == 0) ? 7'd0 : ($urandom % 2) ? 7'h3F : 7'h40;
        for (int r = 0; r < 16; r++) begin
          case ($urandom % 5)
            0: ref_levels[8*r +: 8] = 8'h80;
            1: ref_levels[8*r +: 8] = 8'h7F;
            2: ref_levels[8*r +: 8] = 8'($urandom);
            3: ref_levels[8*r +: 8] = 8'(random_range(-1, 1));
            default: ref_levels[8*r +: 8] = ($urandom % 2) ? 8'hC0 : 8'h3F;
          endcase
        end
        win_right_valid = ($urandom % 2) ? '1 : OVERLAP'($urandom);
      end

      // few distinct values, so candidates and final metrics tie often
      "ties": begin
        clk_en = ($urandom % 8) != 0;
        for (int k = 0; k < W; k++) win_samples[7*k +: 7] = 7'(random_range(-1, 1));
        if (hold_references == 0) begin
          hold_references = random_range(1, 30);
          case ($urandom % 3)
            0: ref_levels = {16{8'($urandom % 3) - 8'd1}};
            1: for (int r = 0; r < 16; r++) ref_levels[8*r +: 8] = 8'(random_range(-1, 1));
            default: for (int r = 0; r < 16; r++) ref_levels[8*r +: 8] = 8'(2 * random_range(-1, 1));
          endcase
        end else begin
          hold_references--;
        end
        win_right_valid = OVERLAP'($urandom);
      end

      // long and short stretches with the clock stopped, inputs moving meanwhile
      "gating": begin
        if (enable_run == 0) begin
          clk_en = !clk_en;
          enable_run = ($urandom % 4 == 0) ? random_range(20, 80) : random_range(1, 4);
        end
        enable_run--;
        for (int k = 0; k < W; k++) win_samples[7*k +: 7] = pam4_sample(20);
        if ($urandom % 3 == 0) tap = random_range(0, 63);
        ref_levels = reference_set(levels, 6'(tap));
        win_right_valid = OVERLAP'($urandom);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
