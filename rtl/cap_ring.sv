module cap_ring
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic [ROWS-1:0] counted,
  input  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0] candidates,
  input  logic [ROWS-1:0][4:0] index,
  input  logic [ROWS-1:0] split,
  input  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][SYMBOL_BITS-1:0] error_values,
  input  logic [9:0] cap,
  input  logic clear_all,
  input  logic allocate,
  input  logic [4:0] allocate_index,
  input  logic landing,
  input  logic [4:0] landing_index,
  output logic [ROWS-1:0][BRANCH_BITS-1:0] mask,
  output logic [4:0] injected_increment
);

  // Each entry holds the room left under the cap of one codeword: its cap
  // less every valid candidate seen so far. Counting candidates rather than
  // hits is exact, because the hits of a codeword are its first cap
  // candidates. The counts of a cycle are held and reach the entries at the
  // next edge, so the cycle after sees them as pending. Reads only need the
  // room up to 63, so each entry is limited before the read multiplexers.
  localparam int HALVES = 2;

  // A packed array, so that synthesis keeps one named register per entry
  // bit rather than folding the ring into a memory of wide words. Each
  // entry is a signed count; limited() reads it as signed.
  logic [CAP_RING_ENTRIES-1:0][10:0] entry;
  logic [ROWS-1:0][HALVES-1:0][4:0] half_index;
  logic [ROWS-1:0][HALVES-1:0] half_used;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0] upper_half;
  logic [ROWS-1:0][HALVES-1:0][2:0] half_count;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][2:0] preceding;
  logic [ROWS-1:0][HALVES-1:0] refilled;
  logic [ROWS-1:0][HALVES-1:0][4:0] pending_count;
  logic [ROWS-1:0][HALVES-1:0][5:0] room;
  logic [ROWS-1:0][HALVES-1:0][ROWS-1:0][2:0] same_codeword;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][7:0][4:0] lower_count;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][7:0] within_cap;
  logic [ROWS-1:0][HALVES-1:0][4:0] total;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0][7:0] allowed;
  logic [ROWS-1:0][SYMBOLS_PER_WORD-1:0] hit;

  logic [ROWS-1:0][HALVES-1:0] used_held;
  logic [ROWS-1:0][HALVES-1:0][4:0] index_held;
  logic [ROWS-1:0][HALVES-1:0][4:0] total_held;
  logic [CAP_RING_ENTRIES-1:0][5:0] entry_room;
  logic [CAP_RING_ENTRIES-1:0][4:0] decrement;
  logic [CAP_RING_ENTRIES-1:0] refill;
  logic clear_all_held;
  logic allocate_held;
  logic [4:0] allocate_index_held;
  logic landing_held;
  logic [4:0] landing_index_held;
  logic [9:0] cap_held;

  function automatic int boundary_of(input int row);
    return (row == 1) ? 2 : (row == 2) ? 4 : SYMBOLS_PER_WORD;
  endfunction

  // room as a count from 0 to 63, enough for the 47 that one cycle can ask
  function automatic logic [5:0] limited(input logic signed [10:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > 63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // halves of each word, before and after a codeword start
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      half_index[row][0] = index[row];
      half_index[row][1] = index[row] + 5'd1;
      half_used[row][0] = 1'b1;
      half_used[row][1] = split[row];
      for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
        upper_half[row][symbol] = split[row] && (symbol >= boundary_of(row));
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      half_count[row] = '0;
      for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
        half_count[row][upper_half[row][symbol]] = half_count[row][upper_half[row][symbol]] + 3'(candidates[row][symbol]);
        preceding[row][symbol] = '0;
        for (int earlier = 0; earlier < symbol; earlier++) begin
          if (upper_half[row][earlier] == upper_half[row][symbol]) begin
            preceding[row][symbol] = preceding[row][symbol] + 3'(candidates[row][earlier]);
          end
        end
      end
    end
  end

  // room at the start of the cycle
  always_comb begin
    for (int slot = 0; slot < CAP_RING_ENTRIES; slot++) begin
      entry_room[slot] = limited(entry[slot]);
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int half = 0; half < HALVES; half++) begin
        pending_count[row][half] = '0;
        for (int held_row = 0; held_row < ROWS; held_row++) begin
          for (int held_half = 0; held_half < HALVES; held_half++) begin
            if (used_held[held_row][held_half] && index_held[held_row][held_half] == half_index[row][half]) begin
              pending_count[row][half] = total_held[held_row][held_half];
            end
          end
        end
        refilled[row][half] = clear_all_held
                              || (landing_held && 5'(half_index[row][half] - landing_index_held) < 5'd3);
        if (refilled[row][half]) begin
          pending_count[row][half] = '0;
          room[row][half] = limited(signed'({1'b0, cap_held}));
        end else begin
          room[row][half] = entry_room[half_index[row][half]];
        end
      end
    end
  end

  // candidates of other rows on the same codeword
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int half = 0; half < HALVES; half++) begin
        total[row][half] = '0;
        for (int other = 0; other < ROWS; other++) begin
          same_codeword[row][half][other] = '0;
          for (int other_half = 0; other_half < HALVES; other_half++) begin
            if (half_used[other][other_half] && half_index[other][other_half] == half_index[row][half]) begin
              same_codeword[row][half][other] = same_codeword[row][half][other] | half_count[other][other_half];
            end
          end
          if (counted[other]) begin
            total[row][half] = total[row][half] + 5'(same_codeword[row][half][other]);
          end
        end
      end
    end
  end

  // Cap decisions, rows rising and then symbols rising. The decision is
  // taken for every set of valid lower rows, so that this cycle's valid
  // flags only select one at the end.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
        allowed[row][symbol] = signed'({2'b00, room[row][upper_half[row][symbol]]})
                               - signed'({3'b000, pending_count[row][upper_half[row][symbol]]})
                               - signed'({5'b00000, preceding[row][symbol]});
        for (int lower_set = 0; lower_set < 8; lower_set++) begin
          lower_count[row][symbol][lower_set] = '0;
          for (int lower = 0; lower < row; lower++) begin
            if (lower_set[lower]) begin
              lower_count[row][symbol][lower_set] = lower_count[row][symbol][lower_set]
                                                    + 5'(same_codeword[row][upper_half[row][symbol]][lower]);
            end
          end
          within_cap[row][symbol][lower_set] = signed'({3'b000, lower_count[row][symbol][lower_set]}) < signed'(allowed[row][symbol]);
        end
        hit[row][symbol] = counted[row] && candidates[row][symbol]
                           && within_cap[row][symbol][counted[ROWS-2:0] & 3'((1 << row) - 1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
        if (hit[row][symbol] && !bist_en) begin
          mask[row][SYMBOL_BITS*symbol +: SYMBOL_BITS] <= error_values[row][symbol];
        end else begin
          mask[row][SYMBOL_BITS*symbol +: SYMBOL_BITS] <= '0;
        end
      end
    end
  end

  // held counts of this cycle's codewords
  always_ff @(posedge clk) begin
    used_held <= half_used;
    index_held <= half_index;
    total_held <= bist_en ? '0 : total;
    cap_held <= cap;
    allocate_index_held <= allocate_index;
    landing_index_held <= landing_index;
  end

  // The lock is clear while bist_en is high, so a landing then takes no target
  // and the held flags all reset.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      clear_all_held <= 1'b0;
      allocate_held <= 1'b0;
      landing_held <= 1'b0;
    end else begin
      clear_all_held <= clear_all;
      allocate_held <= allocate;
      landing_held <= landing;
    end
  end

  // ring update; halves on one codeword hold the same total, so it is an OR
  always_comb begin
    for (int slot = 0; slot < CAP_RING_ENTRIES; slot++) begin
      decrement[slot] = '0;
      for (int row = 0; row < ROWS; row++) begin
        for (int half = 0; half < HALVES; half++) begin
          if (used_held[row][half] && index_held[row][half] == 5'(slot)) begin
            decrement[slot] = decrement[slot] | total_held[row][half];
          end
        end
      end
      refill[slot] = clear_all_held
                     || (allocate_held && allocate_index_held == 5'(slot))
                     || (landing_held && 5'(5'(slot) - landing_index_held) < 5'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CAP_RING_ENTRIES; slot++) begin
      if (refill[slot]) begin
        entry[slot] <= signed'({1'b0, cap_held});
      end else begin
        entry[slot] <= entry[slot] - signed'({6'd0, decrement[slot]});
      end
    end
  end

  // symbols hit in the last cycle
  always_comb begin
    injected_increment = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int symbol = 0; symbol < SYMBOLS_PER_WORD; symbol++) begin
        injected_increment = injected_increment + 5'(|mask[row][SYMBOL_BITS*symbol +: SYMBOL_BITS]);
      end
    end
  end

endmodule
