`include "mlsd_defs.vh"

package mlsd_model_pkg;

  localparam int OVERLAP = `MLSD_OVERLAP;
  localparam int W = 6 + 2 * OVERLAP;
  localparam int LANES = 96;
  localparam int TILES = 16;
  localparam int PATTERN_LENGTH = 32;
  localparam int HISTORY_LANES = PATTERN_LENGTH - 1;
  localparam int LATENCY_LIMIT = 27 + 2 * (OVERLAP - 6);

  typedef bit [127:0] reference_set_t;
  typedef reference_set_t step_references_t[W];

  // references

  function automatic int round_tap_product(int tap, int level);
    int product;
    product = tap * level;
    if (product >= 0) return (product + 32) / 64;
    return -((-product + 32) / 64);
  endfunction

  function automatic int level_of(bit [31:0] levels, int symbol);
    bit [6:0] field;
    field = levels[8*symbol +: 7];
    return int'(signed'(field));
  endfunction

  function automatic int reference(bit [31:0] levels, bit [5:0] tap, int predecessor, int symbol);
    return level_of(levels, symbol) + round_tap_product(int'(tap), level_of(levels, predecessor));
  endfunction

  function automatic reference_set_t reference_set(bit [31:0] levels, bit [5:0] tap);
    reference_set_t set;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        set[8*(4*i+j) +: 8] = 8'(reference(levels, tap, i, j));
      end
    end
    return set;
  endfunction

  function automatic int reference_from_set(reference_set_t set, int predecessor, int symbol);
    bit [7:0] field;
    field = set[8*(4*predecessor+symbol) +: 8];
    return int'(signed'(field));
  endfunction

  // branch metric and modulo compare

  function automatic int branch_metric(int sample, int reference_value);
    int distance;
    distance = sample - reference_value;
    if (distance < 0) distance = -distance;
    return (distance > 63) ? 63 : distance;
  endfunction

  function automatic bit metric_less(bit [7:0] a, bit [7:0] b);
    bit [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  function automatic int sample_of(bit [7*W-1:0] samples, int k);
    bit [6:0] field;
    field = samples[7*k +: 7];
    return int'(signed'(field));
  endfunction

  // one window, each step with its own reference set

  function automatic bit [11:0] tile_decode(bit [7*W-1:0] samples, bit [OVERLAP-1:0] right_valid,
                                           step_references_t references);
    bit [7:0] metric[4];
    bit [7:0] next_metric[4];
    bit [1:0] predecessor[W][4];
    bit [7:0] candidate;
    bit [7:0] best;
    bit [1:0] best_state;
    bit [1:0] state;
    bit [11:0] decisions;
    bit missing;
    int sample;
    int metric_k;

    for (int j = 0; j < 4; j++) metric[j] = 8'd0;

    for (int k = 0; k < W; k++) begin
      sample = sample_of(samples, k);
      missing = 1'b0;
      if (k >= 6 + OVERLAP) missing = !right_valid[k-6-OVERLAP];
      for (int j = 0; j < 4; j++) begin
        best = 8'd0;
        best_state = 2'd0;
        for (int i = 0; i < 4; i++) begin
          metric_k = missing ? 0 : branch_metric(sample, reference_from_set(references[k], i, j));
          candidate = metric[i] + 8'(metric_k);
          if (i == 0 || metric_less(candidate, best)) begin
            best = candidate;
            best_state = 2'(i);
          end
        end
        next_metric[j] = best;
        predecessor[k][j] = best_state;
      end
      for (int j = 0; j < 4; j++) metric[j] = next_metric[j];
    end

    // final select, then trace back
    state = 2'd0;
    for (int j = 1; j < 4; j++) begin
      if (metric_less(metric[j], metric[state])) state = 2'(j);
    end
    decisions = 12'd0;
    for (int k = W - 1; k >= 0; k--) begin
      if (k >= OVERLAP && k < OVERLAP + 6) decisions[2*(k-OVERLAP) +: 2] = state;
      state = predecessor[k][state];
    end
    return decisions;
  endfunction

  // window wiring of tile t around the block in HOLD

  function automatic bit [7*W-1:0] window_samples(bit [671:0] tail, bit [671:0] hold, bit [671:0] next,
                                                 int tile);
    bit [7*W-1:0] samples;
    int lane;
    for (int k = 0; k < W; k++) begin
      lane = 6 * tile - OVERLAP + k;
      if (lane < 0) samples[7*k +: 7] = tail[7*(lane+LANES) +: 7];
      else if (lane >= LANES) samples[7*k +: 7] = next[7*(lane-LANES) +: 7];
      else samples[7*k +: 7] = hold[7*lane +: 7];
    end
    return samples;
  endfunction

  function automatic bit [OVERLAP-1:0] window_right_valid(int tile, bit next_valid);
    bit [OVERLAP-1:0] valid;
    for (int r = 0; r < OVERLAP; r++) valid[r] = (6 * tile + 6 + r < LANES) || next_valid;
    return valid;
  endfunction

  // pattern match at every alignment

  function automatic bit [95:0] match_alignments(bit [191:0] decisions, bit [61:0] history,
                                                 bit history_valid, bit [63:0] pattern, bit [31:0] mask);
    bit [95:0] alignment_hits;
    bit [1:0] symbol;
    bit symbol_valid;
    int position;
    for (int a = 0; a < LANES; a++) begin
      alignment_hits[a] = 1'b1;
      for (int k = 0; k < PATTERN_LENGTH; k++) begin
        if (mask[k]) begin
          position = a - HISTORY_LANES + k;
          if (position >= 0) begin
            symbol = decisions[2*position +: 2];
            symbol_valid = 1'b1;
          end else begin
            symbol = history[2*(position+HISTORY_LANES) +: 2];
            symbol_valid = history_valid;
          end
          if (!symbol_valid || symbol != pattern[2*k +: 2]) alignment_hits[a] = 1'b0;
        end
      end
    end
    return alignment_hits;
  endfunction

  function automatic int lowest_alignment(bit [95:0] alignment_hits);
    for (int a = 0; a < LANES; a++) begin
      if (alignment_hits[a]) return a;
    end
    return -1;
  endfunction

  // sign-sign terms of tile 0's six decisions

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int adaptation_terms(bit [191:0] decisions, bit [671:0] block, bit [1:0] history_last,
                                          bit history_valid, reference_set_t references, bit [31:0] levels);
    int sum;
    int symbol;
    int predecessor;
    int error;
    int term;
    bit [6:0] field;
    sum = 0;
    for (int k = 0; k < 6; k++) begin
      symbol = int'(decisions[2*k +: 2]);
      predecessor = (k == 0) ? int'(history_last) : int'(decisions[2*(k-1) +: 2]);
      field = block[7*k +: 7];
      error = int'(signed'(field)) - reference_from_set(references, predecessor, symbol);
      term = sign_of(error) * sign_of(level_of(levels, predecessor));
      if (k == 0 && !history_valid) term = 0;
      sum += term;
    end
    return sum;
  endfunction

endpackage
