module injector
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic [ROWS-1:0] point_valid,
  input  logic [ROWS-2:0] point_marker,
  input  logic land,
  input  logic [1:0] incoming_mode,
  input  logic [7:0] incoming_threshold,
  input  logic [9:0] incoming_start,
  input  logic [9:0] incoming_length,
  input  logic [9:0] incoming_cap,
  input  logic [31:0] incoming_seed,
  output logic [ROWS-1:0][BRANCH_BITS-1:0] mask,
  output logic output_open,
  output logic inner_reload,
  output logic apply_complete,
  output logic [16:0] apply_codeword,
  output logic phase_locked,
  output logic [4:0] injected_count_increment,
  output logic [1:0] framing_increment
);

  // cycles from the input register's edge to each injector register, rows 0 to 3
  localparam logic [ROWS-1:0][8:0] POINT_DELAY = {9'd12, 9'd140, 9'd268, 9'd396};
  localparam logic [8:0] OUTPUT_DELAY = 9'(LATENCY);

  logic [8:0] fill;
  logic [ROWS-1:0] open;
  logic [ROWS-1:0] counted;

  logic locked;
  logic locked_next;
  logic lock_change;
  logic [ROWS-2:0] winner;
  logic [ROWS-1:0][ROWS-2:0][6:0] pair_position;
  logic [ROWS-1:0][ROWS-2:0][5:0] pair_codeword;
  logic [ROWS-2:0][15:0] marker_codeword;
  logic [ROWS-2:0][5:0] marker_codeword_low;

  logic [1:0] active_mode;
  logic [7:0] active_threshold;
  logic [9:0] active_start;
  logic [9:0] active_length;
  logic [9:0] active_cap;
  logic [10:0] active_stop;
  logic [10:0] incoming_stop;
  logic in_flight;
  logic forced;
  logic targeted;
  logic force_next;
  logic targeted_next;
  logic force_steady;
  logic target_steady;
  logic force_lost;
  logic target_lost;
  logic [5:0] target;
  logic complete;

  logic [15:0] lead_codeword;
  logic [6:0] lead_position_after;
  logic lead_carry;
  logic [15:0] lead_target_next;
  logic [15:0] lead_target_after;
  logic [15:0] lead_target_counted;
  logic [15:0] lead_target;
  logic [15:0] lead_codeword_after;
  logic [ROWS-2:0][15:0] relocked_next;
  logic [ROWS-2:0][15:0] relocked_after;
  logic [15:0] lead_relocked;
  logic [1:0][5:0] landing_target;

  logic [ROWS-1:0][6:0] position;
  logic [ROWS-1:0][5:0] codeword;
  logic [ROWS-1:0][4:0] index;
  logic [ROWS-1:0] split;
  logic [ROWS-1:0] pending;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0] candidates;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][SYMBOL_BITS-1:0] error_values;

  logic [9:0] cap_now;
  logic [31:0] incoming_seed_stepped;
  logic lead_pending;

  // fill count since the clk reset or the end of bist
  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      fill <= '0;
    end else if (fill != OUTPUT_DELAY) begin
      fill <= fill + 9'd1;
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      open[row] = fill >= POINT_DELAY[row];
    end
  end

  assign output_open = fill >= OUTPUT_DELAY;

  // A word counts when its beat is still real at the injector register. The
  // bist_en pin arrives late in the cycle, so it is kept out of counted and
  // the logic behind it, and each register applies it at its input.
  assign counted = point_valid & open & {ROWS{rst_n}};

  phase_lock u_phase_lock (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .counted(counted),
    .marker(point_marker),
    .position(position),
    .locked(locked),
    .locked_next(locked_next),
    .lock_change(lock_change),
    .winner(winner),
    .framing_increment(framing_increment),
    .pair_position(pair_position),
    .pair_codeword(pair_codeword),
    .marker_codeword(marker_codeword)
  );

  assign phase_locked = locked;

  always_comb begin
    for (int marker_row = 0; marker_row < ROWS - 1; marker_row++) begin
      marker_codeword_low[marker_row] = marker_codeword[marker_row][5:0];
    end
  end

  // settings transfer
  // A transfer lands at the end of the cycle in which land is high. Its
  // target is taken at the phase held at the start of that cycle, and a lock
  // change in that cycle counts as one during the transfer. The flags for the
  // next word are prepared for each way the cycle can end.
  assign force_steady = land ? ~locked : forced;
  assign target_steady = land ? locked : targeted & ~forced;
  assign force_lost = land | forced | (in_flight & locked);
  assign target_lost = ~land & targeted & ~force_lost;
  assign force_next = lock_change ? (in_flight | land) : locked_next ? force_steady : force_lost;
  assign targeted_next = ~lock_change & (locked_next ? target_steady : target_lost);
  assign complete = in_flight & ~|pending;
  assign apply_complete = complete;

  assign active_stop = 11'(active_start) + 11'(active_length);
  assign incoming_stop = 11'(incoming_start) + 11'(incoming_length);

  // codeword of row 0's next word, and the target if a transfer lands now
  assign lead_carry = position[0] >= 7'd65;
  assign lead_position_after = lead_carry ? position[0] - 7'd65 : position[0] + 7'd3;
  assign lead_target_next = lead_codeword + {15'd0, position[0] != 7'd0};
  assign lead_target_after = lead_codeword_after + {15'd0, lead_position_after != 7'd0};
  assign lead_target_counted = counted[0] ? lead_target_after : lead_target_next;
  assign lead_target = bist_en ? lead_target_next : lead_target_counted;
  assign landing_target[0] = lead_target_next[5:0];
  assign landing_target[1] = lead_target_after[5:0];

  always_comb begin
    lead_relocked = '0;
    for (int marker_row = 0; marker_row < ROWS - 1; marker_row++) begin
      relocked_next[marker_row] = marker_codeword[marker_row]
                                  + {{10{pair_codeword[0][marker_row][5]}}, pair_codeword[0][marker_row]};
      relocked_after[marker_row] = relocked_next[marker_row] + {15'd0, pair_position[0][marker_row] >= 7'd65};
      if (winner[marker_row]) begin
        lead_relocked = counted[0] ? relocked_after[marker_row] : relocked_next[marker_row];
      end
    end
  end

  assign lead_codeword_after = lead_codeword + {15'd0, lead_carry};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      lead_codeword <= '0;
    end else if (lock_change) begin
      lead_codeword <= lead_relocked;
    end else if (counted[0]) begin
      lead_codeword <= lead_codeword_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_mode <= SETTINGS_DEFAULT.mode;
      active_threshold <= SETTINGS_DEFAULT.threshold;
      active_start <= SETTINGS_DEFAULT.burst_start;
      active_length <= SETTINGS_DEFAULT.burst_length;
      active_cap <= SETTINGS_DEFAULT.cap;
      in_flight <= 1'b0;
      forced <= 1'b0;
      targeted <= 1'b0;
      target <= '0;
    end else begin
      if (land) begin
        in_flight <= 1'b1;
        target <= lead_target[5:0];
      end else if (complete) begin
        in_flight <= 1'b0;
        active_mode <= incoming_mode;
        active_threshold <= incoming_threshold;
        active_start <= incoming_start;
        active_length <= incoming_length;
        active_cap <= incoming_cap;
      end
      forced <= (bist_en ? force_lost : force_next) & ~complete;
      targeted <= (bist_en ? target_lost : targeted_next) & ~complete;
    end
  end

  // The codeword is held data for the register port, which may be taking it
  // through its acknowledge synchronizer as rst_n falls, so it has no reset.
  always_ff @(posedge clk) begin
    if (rst_n && land) begin
      apply_codeword <= locked ? {1'b0, lead_target} : 17'h10000;
    end
  end

  assign incoming_seed_stepped = xorshift_step(incoming_seed);

  // rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    row_tracker #(.ROW(row)) u_row (
      .clk(clk),
      .rst_n(rst_n),
      .bist_en(bist_en),
      .counted(counted[row]),
      .counted_lead(counted[0]),
      .lock_change(lock_change),
      .winner(winner),
      .locked_next(locked_next),
      .pair_position(pair_position[row]),
      .pair_codeword(pair_codeword[row]),
      .marker_codeword(marker_codeword_low),
      .in_flight(in_flight),
      .land(land),
      .force_steady(force_steady),
      .target_steady(target_steady),
      .force_lost(force_lost),
      .target_lost(target_lost),
      .target(target),
      .landing_target(landing_target),
      .active_mode(active_mode),
      .active_threshold(active_threshold),
      .active_start(active_start),
      .active_stop(active_stop),
      .incoming_mode(incoming_mode),
      .incoming_threshold(incoming_threshold),
      .incoming_start(incoming_start),
      .incoming_stop(incoming_stop),
      .incoming_seed(incoming_seed),
      .incoming_seed_stepped(incoming_seed_stepped),
      .position(position[row]),
      .codeword(codeword[row]),
      .pending(pending[row]),
      .candidates(candidates[row]),
      .error_values(error_values[row])
    );

    assign index[row] = codeword[row][4:0];
  end

  assign split = {1'b0, position[2] == 7'd67, position[1] == 7'd67, 1'b0};

  // cap ring, refilled with the cap of the set that new codewords take
  assign cap_now = (in_flight | land) ? incoming_cap : active_cap;

  cap_ring u_cap_ring (
    .clk(clk),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .counted(counted),
    .candidates(candidates),
    .index(index),
    .split(split),
    .error_values(error_values),
    .cap(cap_now),
    .clear_all(lock_change),
    .allocate(counted[0] & locked),
    .allocate_index(index[0] + 5'd2),
    .landing(land & targeted_next),
    .landing_index(lead_target[4:0]),
    .mask(mask),
    .injected_increment(injected_count_increment)
  );

  // Row 0's pending load clears with its reload word, and the inner mask
  // switches with the output beat that carries that word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_pending <= 1'b0;
      inner_reload <= 1'b0;
    end else begin
      lead_pending <= pending[0];
      inner_reload <= lead_pending & ~pending[0];
    end
  end

endmodule
