module row_tracker
  import ifec_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic counted,
  input  logic counted_lead,
  input  logic lock_change,
  input  logic [2:0] winner,
  input  logic locked_next,
  input  logic [2:0][6:0] pair_position,
  input  logic [2:0][5:0] pair_codeword,
  input  logic [2:0][5:0] marker_codeword,
  input  logic in_flight,
  input  logic land,
  input  logic force_steady,
  input  logic target_steady,
  input  logic force_lost,
  input  logic target_lost,
  input  logic [5:0] target,
  input  logic [1:0][5:0] landing_target,
  input  logic [1:0] active_mode,
  input  logic [7:0] active_threshold,
  input  logic [9:0] active_start,
  input  logic [10:0] active_stop,
  input  logic [1:0] incoming_mode,
  input  logic [7:0] incoming_threshold,
  input  logic [9:0] incoming_start,
  input  logic [10:0] incoming_stop,
  input  logic [31:0] incoming_seed,
  input  logic [31:0] incoming_seed_stepped,
  output logic [6:0] position,
  output logic [5:0] codeword,
  output logic pending,
  output logic [5:0] candidates,
  output logic [5:0][9:0] error_values
);

  localparam bit SPLITS = (ROW == 1) || (ROW == 2);
  localparam int BOUNDARY = (ROW == 1) ? 2 : 4;
  // the first word after a reset or bist is RS beat -128 ROW at phase 0
  localparam logic [6:0] POSITION_RESET = (ROW == 0) ? 7'd0 : (ROW == 1) ? 7'd24 : (ROW == 2) ? 7'd49 : 7'd6;
  localparam logic [5:0] CODEWORD_RESET = (ROW == 0) ? 6'd0 : (ROW == 1) ? 6'd58 : (ROW == 2) ? 6'd52 : 6'd47;
  // generators 4 ROW and 4 ROW + 1 hold the random bytes
  localparam logic [1:0][31:0] BYTE_CONSTANTS = {generator_constant(4 * ROW + 1), generator_constant(4 * ROW)};
  localparam logic [1:0][31:0] BYTE_CONSTANTS_STEPPED = {xorshift_step(generator_constant(4 * ROW + 1)),
                                                         xorshift_step(generator_constant(4 * ROW))};

  logic [3:0][31:0] generator;
  logic [3:0][31:0] stepped;
  logic [3:0] seed_zero;
  logic [3:0][31:0] seed_mixed;
  logic [3:0][31:0] seed_mixed_stepped;
  logic [3:0][31:0] seeded;
  logic [3:0][31:0] seeded_stepped;
  logic [3:0][31:0] draw;
  logic [127:0] draw_bits;

  logic [6:0] position_after;
  logic carry_after;
  logic load_now;
  logic [5:0] codeword_after;
  logic split_next;
  logic split_after;

  logic loaded;
  logic [7:0] threshold_current;
  logic random_current;
  logic [5:0] random_next;
  logic [5:0] random_after;
  logic [5:0] random_seeded_active;
  logic [5:0] random_seeded;
  logic [5:0] random_seeded_after;

  logic [1:0] relock_mode;
  logic [9:0] relock_start;
  logic [10:0] relock_stop;
  logic [5:0] burst_active_next;
  logic [5:0] burst_active_after;
  logic [5:0] burst_incoming_next;
  logic [5:0] burst_incoming_after;
  logic [2:0][5:0] burst_relock_next;
  logic [2:0][5:0] burst_relock_after;

  logic loaded_now;
  logic pending_next;
  logic [1:0][1:0][5:0] distance;
  logic [1:0][1:0] reached_low_option;
  logic [1:0][1:0] reached_last_option;
  logic reached_low;
  logic reached_last;
  logic load_steady;
  logic load_lost;
  logic load_next;
  logic incoming_low;
  logic pending_bist;
  logic load_bist;

  logic [5:0] word_next;
  logic [1:0][5:0] word_next_seeded;
  logic [5:0] word_after;
  logic [1:0][5:0] word_after_seeded;
  logic [5:0] word_after_stepped_seed;
  logic [5:0] relock_burst_next;
  logic [5:0] relock_burst_after;
  logic [5:0] normal_next;
  logic [5:0] normal_after;
  logic [5:0] relock_next;
  logic [5:0] relock_after;
  logic [5:0] candidates_next;

  logic [6:0] relocked_position;
  logic [5:0] relocked_codeword;

  // bit j: random byte j of the draw is at most the threshold
  function automatic logic [5:0] below(input logic [127:0] value, input logic [7:0] threshold);
    logic [5:0] result;
    for (int symbol = 0; symbol < 6; symbol++) begin
      result[symbol] = value[8*symbol +: 8] <= threshold;
    end
    return result;
  endfunction

  // The same for a freshly loaded draw. Both outcomes of each generator's
  // zero test are compared and the test only selects between them, which
  // keeps the 32-bit seed compare beside the byte compares, not ahead of them.
  function automatic logic [5:0] below_loaded(
    input logic [1:0] zero,
    input logic [1:0][31:0] mixed,
    input logic [1:0][31:0] constants,
    input logic [7:0] threshold
  );
    logic [5:0] mixed_below;
    logic [5:0] constants_below;
    logic [5:0] result;
    mixed_below = below({64'd0, mixed}, threshold);
    constants_below = below({64'd0, constants}, threshold);
    for (int symbol = 0; symbol < 6; symbol++) begin
      result[symbol] = zero[symbol / 4] ? constants_below[symbol] : mixed_below[symbol];
    end
    return result;
  endfunction

  // word after the next one
  assign carry_after = position >= 7'd65;
  assign position_after = carry_after ? position - 7'd65 : position + 7'd3;
  assign codeword_after = codeword + {5'd0, carry_after};
  assign split_next = SPLITS && (position == 7'd67);
  assign split_after = SPLITS && (position == 7'd64);

  // generators and draws
  // The step is linear, so a loaded generator's first step is the seed's
  // step, shared by all rows, XOR that of its constant.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      stepped[index] = xorshift_step(generator[index]);
      seed_zero[index] = incoming_seed == generator_constant(4 * ROW + index);
      seed_mixed[index] = incoming_seed ^ generator_constant(4 * ROW + index);
      seed_mixed_stepped[index] = incoming_seed_stepped ^ xorshift_step(generator_constant(4 * ROW + index));
      seeded[index] = seed_zero[index] ? generator_constant(4 * ROW + index) : seed_mixed[index];
      seeded_stepped[index] = seed_zero[index] ? xorshift_step(generator_constant(4 * ROW + index)) : seed_mixed_stepped[index];
    end
  end

  assign loaded = in_flight & ~pending;
  assign threshold_current = loaded ? incoming_threshold : active_threshold;
  assign random_current = (loaded ? incoming_mode : active_mode) == MODE_RANDOM;

  assign random_next = random_current ? below(generator, threshold_current) : '0;
  assign random_after = random_current ? below(stepped, threshold_current) : '0;
  assign random_seeded_active = (active_mode == MODE_RANDOM)
                                ? below_loaded(seed_zero[1:0], seed_mixed[1:0], BYTE_CONSTANTS, active_threshold) : '0;
  assign random_seeded = (incoming_mode == MODE_RANDOM)
                         ? below_loaded(seed_zero[1:0], seed_mixed[1:0], BYTE_CONSTANTS, incoming_threshold) : '0;
  assign random_seeded_after = (incoming_mode == MODE_RANDOM)
                               ? below_loaded(seed_zero[1:0], seed_mixed_stepped[1:0], BYTE_CONSTANTS_STEPPED, incoming_threshold)
                               : '0;

  // burst windows at the present phase, and at the phase of a marker in each row
  burst_window #(.ROW(ROW)) u_window_active (
    .position(position),
    .start(active_start),
    .stop(active_stop),
    .enable(active_mode == MODE_BURST),
    .next_candidates(burst_active_next),
    .after_candidates(burst_active_after)
  );

  burst_window #(.ROW(ROW)) u_window_incoming (
    .position(position),
    .start(incoming_start),
    .stop(incoming_stop),
    .enable(incoming_mode == MODE_BURST),
    .next_candidates(burst_incoming_next),
    .after_candidates(burst_incoming_after)
  );

  // after a lock or relock every symbol takes the set of the transfer in flight
  assign relock_mode = (in_flight | land) ? incoming_mode : active_mode;
  assign relock_start = (in_flight | land) ? incoming_start : active_start;
  assign relock_stop = (in_flight | land) ? incoming_stop : active_stop;

  for (genvar marker_row = 0; marker_row < 3; marker_row++) begin : g_relock
    burst_window #(.ROW(ROW)) u_window (
      .position(pair_position[marker_row]),
      .start(relock_start),
      .stop(relock_stop),
      .enable(relock_mode == MODE_BURST),
      .next_candidates(burst_relock_next[marker_row]),
      .after_candidates(burst_relock_after[marker_row])
    );
  end

  // generator loads of a transfer
  assign loaded_now = counted & load_now;
  assign pending_next = land | (pending & ~loaded_now);

  // target distances for each way the lead row and this row can end the cycle
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      for (int lead = 0; lead < 2; lead++) begin
        distance[word][lead] = ((word == 1) ? codeword_after : codeword) - (land ? landing_target[lead] : target);
        reached_low_option[word][lead] = ~distance[word][lead][5];
        reached_last_option[word][lead] = ~distance[word][lead][5]
                                          | (((word == 1) ? split_after : split_next) && distance[word][lead] == 6'h3f);
      end
    end
  end

  assign reached_low = reached_low_option[counted][counted_lead];
  assign reached_last = reached_last_option[counted][counted_lead];
  // after a lock change every pending row loads at its next word
  assign load_steady = pending_next & (force_steady | (target_steady & reached_last));
  assign load_lost = pending_next & (force_lost | (target_lost & reached_last));
  assign load_next = lock_change ? pending_next : locked_next ? load_steady : load_lost;
  assign incoming_low = force_steady | reached_low;

  // next load state while bist_en is high, with no word counted and no lock
  assign pending_bist = land | pending;
  assign load_bist = pending_bist & (force_lost | (target_lost & reached_last_option[0][0]));

  // candidates of the word that arrives next, for each way this cycle can end
  always_comb begin
    word_next = random_next | (loaded ? burst_incoming_next : burst_active_next);
    word_after = random_after | (loaded ? burst_incoming_after : burst_active_after);
    word_after_stepped_seed = random_seeded_after | burst_incoming_after;
    for (int symbol = 0; symbol < 6; symbol++) begin
      for (int low = 0; low < 2; low++) begin
        if (SPLITS && symbol < BOUNDARY && split_next && low == 0) begin
          word_next_seeded[low][symbol] = random_seeded_active[symbol] | burst_active_next[symbol];
        end else begin
          word_next_seeded[low][symbol] = random_seeded[symbol] | burst_incoming_next[symbol];
        end
        if (SPLITS && symbol < BOUNDARY && split_after && low == 0) begin
          word_after_seeded[low][symbol] = random_seeded_active[symbol] | burst_active_after[symbol];
        end else begin
          word_after_seeded[low][symbol] = random_seeded[symbol] | burst_incoming_after[symbol];
        end
      end
    end
  end

  always_comb begin
    relock_burst_next = '0;
    relock_burst_after = '0;
    for (int marker_row = 0; marker_row < 3; marker_row++) begin
      if (winner[marker_row]) begin
        relock_burst_next = burst_relock_next[marker_row];
        relock_burst_after = burst_relock_after[marker_row];
      end
    end
  end

  always_comb begin
    normal_next = load_steady ? word_next_seeded[incoming_low] : word_next;
    relock_next = relock_burst_next | (pending_next ? random_seeded : random_next);
    if (loaded_now) begin
      normal_after = word_after_stepped_seed;
      relock_after = relock_burst_after | random_seeded_after;
    end else if (load_steady) begin
      normal_after = word_after_seeded[incoming_low];
      relock_after = relock_burst_after | random_seeded;
    end else if (pending_next) begin
      normal_after = word_after;
      relock_after = relock_burst_after | random_seeded;
    end else begin
      normal_after = word_after;
      relock_after = relock_burst_after | random_after;
    end
  end

  always_comb begin
    if (lock_change) begin
      candidates_next = counted ? relock_after : relock_next;
    end else if (locked_next) begin
      candidates_next = counted ? normal_after : normal_next;
    end else begin
      candidates_next = '0;
    end
  end

  // position of the next word at the phase of the winning marker
  always_comb begin
    relocked_position = '0;
    relocked_codeword = '0;
    for (int marker_row = 0; marker_row < 3; marker_row++) begin
      if (winner[marker_row]) begin
        if (counted && pair_position[marker_row] >= 7'd65) begin
          relocked_position = pair_position[marker_row] - 7'd65;
          relocked_codeword = marker_codeword[marker_row] + pair_codeword[marker_row] + 6'd1;
        end else if (counted) begin
          relocked_position = pair_position[marker_row] + 7'd3;
          relocked_codeword = marker_codeword[marker_row] + pair_codeword[marker_row];
        end else begin
          relocked_position = pair_position[marker_row];
          relocked_codeword = marker_codeword[marker_row] + pair_codeword[marker_row];
        end
      end
    end
  end

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      position <= POSITION_RESET;
      codeword <= CODEWORD_RESET;
    end else if (lock_change) begin
      position <= relocked_position;
      codeword <= relocked_codeword;
    end else if (counted) begin
      position <= position_after;
      codeword <= codeword_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      load_now <= 1'b0;
      candidates <= '0;
    end else if (bist_en) begin
      pending <= pending_bist;
      load_now <= load_bist;
      candidates <= '0;
    end else begin
      pending <= pending_next;
      load_now <= load_next;
      candidates <= candidates_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        generator[index] <= generator_load(32'd0, 4 * ROW + index);
      end
    end else if (counted && !bist_en) begin
      generator <= load_now ? seeded_stepped : stepped;
    end
  end

  // error values of this cycle's word
  assign draw = load_now ? seeded : generator;
  assign draw_bits = draw;

  always_comb begin
    for (int symbol = 0; symbol < 6; symbol++) begin
      error_values[symbol] = draw_bits[10*symbol+48 +: 10];
      if (error_values[symbol] == '0) begin
        error_values[symbol] = 10'd1;
      end
    end
  end

endmodule
