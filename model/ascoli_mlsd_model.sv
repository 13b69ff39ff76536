package ascoli_mlsd_model_pkg;

  import mlsd_model_pkg::*;

  localparam bit [31:0] LEVELS_RESET = 32'h3010_7050;

  localparam bit [7:0] ADDRESS_CTRL = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS = 8'h04;
  localparam bit [7:0] ADDRESS_LEVELS = 8'h08;
  localparam bit [7:0] ADDRESS_TAP = 8'h0C;
  localparam bit [7:0] ADDRESS_PATTERN_LO = 8'h10;
  localparam bit [7:0] ADDRESS_PATTERN_HI = 8'h14;
  localparam bit [7:0] ADDRESS_MASK = 8'h18;
  localparam bit [7:0] ADDRESS_HOLDOFF = 8'h1C;
  localparam bit [7:0] ADDRESS_TRIG_COUNT = 8'h20;

  typedef struct {
    bit rst_n;
    bit tvalid;
    bit [671:0] tdata;
    bit aresetn;
    bit [7:0] awaddr;
    bit awvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit wvalid;
    bit bready;
    bit [7:0] araddr;
    bit arvalid;
    bit rready;
  } port_inputs_t;

  typedef struct {
    bit [671:0] tail;
    bit [671:0] hold;
    bit [671:0] next;
    bit next_valid;
    longint capture_edge;
    longint beat_edge;
  } window_t;

  class ascoli_mlsd_model;

    // edge number of the last step; cycle n follows edge n
    longint edge_number;

    // core reset pipeline, bit k is rst_stage[k] (1 = released)
    bit [4:0] reset_stage;

    // stream input and windows
    bit [671:0] in_block;
    bit in_valid;
    longint in_beat_edge;
    bit [671:0] hold_block;
    bit [671:0] tail_block;
    longint hold_beat_edge;
    bit hold_fresh;
    bit tail_fresh;
    bit hold_pending;
    int hold_age;
    window_t flight[$];

    // arm state and working copies
    bit armed;
    bit armed_before;
    bit [31:0] work_levels;
    bit [5:0] work_tap;
    bit [63:0] work_pattern;
    bit [31:0] work_mask;
    bit [19:0] work_holdoff;

    // references: the core's register and the tiles' register by cycle
    reference_set_t core_reference;
    reference_set_t tile_reference;
    reference_set_t tile_reference_at[64];

    // match, history and trigger
    bit match_valid;
    bit match_any;
    bit [6:0] match_index;
    longint match_beat_edge;
    bit [61:0] history;
    bit history_valid;
    bit trig_flag;
    bit [6:0] trig_index;
    longint trig_beat_edge;
    bit [19:0] holdoff_count;
    bit [15:0] trig_count;

    // tap adaptation
    bit term_valid;
    int term_sum;
    int period_sum;
    int period_count;

    // last decoded block, for benches that look at decisions
    bit decision_seen;
    bit [191:0] last_decisions;
    longint last_decision_beat_edge;

    // AXI domain
    bit axi_reset_q;
    bit core_reset_q;
    bit [2:0] reg_ctrl;
    bit [31:0] reg_levels;
    bit [5:0] reg_tap;
    bit [31:0] reg_pattern_lo;
    bit [31:0] reg_pattern_hi;
    bit [31:0] reg_mask;
    bit [19:0] reg_holdoff;
    bit write_address_held;
    bit [7:0] write_address;
    bit write_data_held;
    bit [31:0] write_data;
    bit [3:0] write_strobe;
    bit bvalid_q;
    bit rvalid_q;
    bit [31:0] rdata_q;

    function new();
      edge_number = 0;
      reset_stage = 5'b00000;
      in_block = '0;
      in_valid = 1'b0;
      in_beat_edge = -1;
      hold_block = '0;
      tail_block = '0;
      hold_beat_edge = -1;
      hold_fresh = 1'b0;
      tail_fresh = 1'b0;
      hold_pending = 1'b0;
      hold_age = 2;
      armed = 1'b0;
      armed_before = 1'b0;
      work_levels = LEVELS_RESET;
      work_tap = 6'd0;
      work_pattern = '0;
      work_mask = '0;
      work_holdoff = '0;
      core_reference = '0;
      tile_reference = '0;
      foreach (tile_reference_at[c]) tile_reference_at[c] = '0;
      match_valid = 1'b0;
      match_any = 1'b0;
      match_index = '0;
      match_beat_edge = -1;
      history = '0;
      history_valid = 1'b0;
      trig_flag = 1'b0;
      trig_index = '0;
      trig_beat_edge = -1;
      holdoff_count = '0;
      trig_count = '0;
      term_valid = 1'b0;
      term_sum = 0;
      period_sum = 0;
      period_count = 0;
      decision_seen = 1'b0;
      last_decisions = '0;
      last_decision_beat_edge = -1;
      axi_reset_q = 1'b1;
      core_reset_q = 1'b1;
      reset_axi_registers();
    endfunction

    function void reset_axi_registers();
      reg_ctrl = '0;
      reg_levels = LEVELS_RESET;
      reg_tap = '0;
      reg_pattern_lo = '0;
      reg_pattern_hi = '0;
      reg_mask = '0;
      reg_holdoff = '0;
      write_address_held = 1'b0;
      write_address = '0;
      write_data_held = 1'b0;
      write_data = '0;
      write_strobe = '0;
      bvalid_q = 1'b0;
      rvalid_q = 1'b0;
      rdata_q = '0;
    endfunction

    // outputs in the current cycle

    function bit axi_in_reset();
      return axi_reset_q || core_reset_q;
    endfunction

    function bit awready();
      return !write_address_held && !bvalid_q && !axi_in_reset();
    endfunction

    function bit wready();
      return !write_data_held && !bvalid_q && !axi_in_reset();
    endfunction

    function bit arready();
      return !rvalid_q && !axi_in_reset();
    endfunction

    function bit bvalid();
      return bvalid_q && !axi_reset_q;
    endfunction

    function bit rvalid();
      return rvalid_q && !axi_reset_q;
    endfunction

    function bit [31:0] rdata();
      return rdata_q;
    endfunction

    function bit core_in_reset();
      return !reset_stage[4];
    endfunction

    function bit adapting();
      return armed && reg_ctrl[1];
    endfunction

    // register values as a read accepted at the next AXI edge returns them
    function bit [31:0] register_value(bit [7:0] address);
      case (address)
        ADDRESS_CTRL: return {29'd0, reg_ctrl};
        ADDRESS_STATUS: return {31'd0, armed};
        ADDRESS_LEVELS: return reg_levels;
        ADDRESS_TAP: return {26'd0, work_tap};
        ADDRESS_PATTERN_LO: return reg_pattern_lo;
        ADDRESS_PATTERN_HI: return reg_pattern_hi;
        ADDRESS_MASK: return reg_mask;
        ADDRESS_HOLDOFF: return {12'd0, reg_holdoff};
        ADDRESS_TRIG_COUNT: return {16'd0, trig_count};
        default: return 32'd0;
      endcase
    endfunction

    function bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
      end
      return value;
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
      case (address)
        ADDRESS_CTRL: reg_ctrl = merge_bytes({29'd0, reg_ctrl}, data, strobe) & 32'h7;
        ADDRESS_LEVELS: reg_levels = merge_bytes(reg_levels, data, strobe) & 32'h7F7F_7F7F;
        ADDRESS_TAP: reg_tap = 6'(merge_bytes({26'd0, reg_tap}, data, strobe));
        ADDRESS_PATTERN_LO: reg_pattern_lo = merge_bytes(reg_pattern_lo, data, strobe);
        ADDRESS_PATTERN_HI: reg_pattern_hi = merge_bytes(reg_pattern_hi, data, strobe);
        ADDRESS_MASK: reg_mask = merge_bytes(reg_mask, data, strobe);
        ADDRESS_HOLDOFF: reg_holdoff = 20'(merge_bytes({12'd0, reg_holdoff}, data, strobe));
        default: ;
      endcase
    endfunction

    // AXI domain at an AXI edge; reads the core as it stood in the cycle before
    function void axi_edge(port_inputs_t pins);
      bit take_address;
      bit take_data;
      bit take_read;
      bit [31:0] read_value;

      take_address = pins.awvalid && awready();
      take_data = pins.wvalid && wready();
      take_read = pins.arvalid && arready();
      read_value = register_value(pins.araddr);

      if (axi_reset_q) begin
        reset_axi_registers();
      end else begin
        if (bvalid_q && pins.bready) begin
          bvalid_q = 1'b0;
          write_address_held = 1'b0;
          write_data_held = 1'b0;
        end else if (write_address_held && write_data_held && !bvalid_q) begin
          write_register(write_address, write_data, write_strobe);
          bvalid_q = 1'b1;
        end
        if (take_address) begin
          write_address_held = 1'b1;
          write_address = pins.awaddr;
        end
        if (take_data) begin
          write_data_held = 1'b1;
          write_data = pins.wdata;
          write_strobe = pins.wstrb;
        end
        if (rvalid_q && pins.rready) rvalid_q = 1'b0;
        if (take_read) begin
          rvalid_q = 1'b1;
          rdata_q = read_value;
        end
      end

      core_reset_q = (reset_stage != 5'b11111);
      axi_reset_q = !pins.aresetn;
    endfunction

    // decode one released block in all 16 tiles, each step with the tiles' references of its cycle
    function bit [191:0] decode_block(window_t window);
      bit [191:0] decisions;
      step_references_t references;
      for (int k = 0; k < W; k++) references[k] = tile_reference_at[(window.capture_edge + k) % 64];
      for (int t = 0; t < TILES; t++) begin
        decisions[12*t +: 12] = tile_decode(window_samples(window.tail, window.hold, window.next, t),
                                            window_right_valid(t, window.next_valid), references);
      end
      return decisions;
    endfunction

    // core domain at a core edge, with the AXI registers as they stood in the cycle before
    function void core_edge(port_inputs_t pins, bit [2:0] ctrl, bit [31:0] levels, bit [5:0] tap_start,
                            bit [63:0] pattern, bit [31:0] mask, bit [19:0] holdoff);
      bit reset_active;
      bit adapting_now;
      bit release_now;
      bit window_valid;
      bit decision_now;
      bit [191:0] decisions;
      bit [95:0] alignment_hits;
      window_t window;
      window_t released;
      reference_set_t core_reference_before;
      int new_sum;
      int new_count;
      int terms;
      longint decision_beat_edge;
      bit armed_next;

      reset_active = !reset_stage[4];
      adapting_now = armed && ctrl[1];

      // reference registers
      core_reference_before = core_reference;
      core_reference = reference_set(work_levels, work_tap);
      if (armed) tile_reference = core_reference_before;
      tile_reference_at[edge_number % 64] = tile_reference;

      // release of the block in HOLD during the cycle that ends here
      release_now = hold_pending && (in_valid || hold_age >= 1);
      window_valid = release_now && armed && armed_before && hold_fresh && tail_fresh;
      released.tail = tail_block;
      released.hold = hold_block;
      released.next = in_block;
      released.next_valid = in_valid;
      released.capture_edge = edge_number;
      released.beat_edge = hold_beat_edge;

      // decision cycle is the cycle that ends here
      decision_now = 1'b0;
      decisions = '0;
      decision_beat_edge = -1;
      if (flight.size() > 0 && flight[0].capture_edge + W + 2 == edge_number - 1) begin
        window = flight.pop_front();
        decision_now = 1'b1;
        decisions = decode_block(window);
        decision_beat_edge = window.beat_edge;
      end

      if (reset_active) begin
        flight.delete();
        armed_before = armed;
        armed = 1'b0;
        match_valid = 1'b0;
        match_any = 1'b0;
        history_valid = 1'b0;
        trig_flag = 1'b0;
        trig_index = '0;
        holdoff_count = '0;
        trig_count = '0;
        work_tap = '0;
        term_valid = 1'b0;
        term_sum = 0;
        period_sum = 0;
        period_count = 0;
      end else if (!armed) begin
        flight.delete();
        match_valid = 1'b0;
        match_any = 1'b0;
        history_valid = 1'b0;
        trig_flag = 1'b0;
        holdoff_count = '0;
        term_valid = 1'b0;
        term_sum = 0;
        period_sum = 0;
        period_count = 0;
      end else begin
        // trigger stage
        trig_flag = 1'b0;
        if (match_valid) begin
          if (holdoff_count == 0) begin
            if (match_any) begin
              trig_flag = 1'b1;
              trig_index = match_index;
              trig_beat_edge = match_beat_edge;
              trig_count = trig_count + 16'd1;
              holdoff_count = work_holdoff;
            end
          end else begin
            holdoff_count = holdoff_count - 20'd1;
          end
        end

        // tap adaptation
        if (!adapting_now) begin
          term_valid = 1'b0;
          term_sum = 0;
          period_sum = 0;
          period_count = 0;
        end else begin
          if (term_valid) begin
            new_sum = period_sum + term_sum;
            new_count = period_count + 1;
            if (new_count == 256) begin
              if (new_sum > 0 && work_tap != 6'd63) work_tap = work_tap + 6'd1;
              if (new_sum < 0 && work_tap != 6'd0) work_tap = work_tap - 6'd1;
              new_sum = 0;
              new_count = 0;
            end
            period_sum = new_sum;
            period_count = new_count;
          end
          term_valid = decision_now;
          term_sum = 0;
          if (decision_now) begin
            term_sum = adaptation_terms(decisions, window.hold, history[61:60], history_valid,
                                        core_reference_before, work_levels);
          end
        end

        // match stage and history
        match_valid = decision_now;
        match_any = 1'b0;
        if (decision_now) begin
          alignment_hits = match_alignments(decisions, history, history_valid, work_pattern, work_mask);
          match_any = (alignment_hits != 0);
          match_index = (alignment_hits != 0) ? 7'(lowest_alignment(alignment_hits)) : 7'd0;
          match_beat_edge = decision_beat_edge;
          history = decisions[191:130];
          history_valid = 1'b1;
          decision_seen = 1'b1;
          last_decisions = decisions;
          last_decision_beat_edge = decision_beat_edge;
        end

        if (window_valid) flight.push_back(released);
      end

      // arm
      armed_next = reset_active ? 1'b0 : ctrl[0];
      if (!reset_active && armed_next && !armed) begin
        work_levels = levels;
        work_pattern = pattern;
        work_mask = mask;
        work_holdoff = holdoff;
        if (ctrl[2]) work_tap = tap_start;
        trig_count = '0;
      end
      if (!reset_active) begin
        armed_before = armed;
        armed = armed_next;
      end

      // block registers
      if (in_valid) begin
        tail_block = hold_block;
        hold_block = in_block;
        hold_beat_edge = in_beat_edge;
        hold_pending = 1'b1;
        hold_age = 0;
        tail_fresh = hold_fresh;
        hold_fresh = 1'b1;
      end else begin
        if (release_now) hold_pending = 1'b0;
        if (hold_age < 2) hold_age++;
      end
      if (reset_active) begin
        hold_fresh = 1'b0;
        tail_fresh = 1'b0;
        hold_pending = 1'b0;
      end
      in_block = pins.tdata;
      in_beat_edge = edge_number;
      in_valid = reset_active ? 1'b0 : pins.tvalid;

      reset_stage = {reset_stage[3:0], pins.rst_n};
    endfunction

    // one core edge; axi marks an edge that is also an s_axil_aclk edge
    function void step(port_inputs_t pins, bit axi);
      bit [2:0] ctrl;
      bit [31:0] levels;
      bit [5:0] tap_start;
      bit [63:0] pattern;
      bit [31:0] mask;
      bit [19:0] holdoff;

      edge_number++;
      ctrl = reg_ctrl;
      levels = reg_levels;
      tap_start = reg_tap;
      pattern = {reg_pattern_hi, reg_pattern_lo};
      mask = reg_mask;
      holdoff = reg_holdoff;
      if (axi) axi_edge(pins);
      core_edge(pins, ctrl, levels, tap_start, pattern, mask, holdoff);
    endfunction

  endclass

endpackage
