module phase_lock
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic [ROWS-1:0] counted,
  input  logic [ROWS-2:0] marker,
  input  logic [ROWS-1:0][6:0] position,
  output logic locked,
  output logic locked_next,
  output logic lock_change,
  output logic [ROWS-2:0] winner,
  output logic [1:0] framing_increment,
  output logic [ROWS-1:0][ROWS-2:0][6:0] pair_position,
  output logic [ROWS-1:0][ROWS-2:0][5:0] pair_codeword,
  output logic [ROWS-2:0][15:0] marker_codeword
);

  // Positions count eighths of a codeword: row r's symbol 0 sits at
  // 8 position + (6 r mod 8). A pair holds the distance from the symbol 0 of
  // a row's next word to the marker symbol (8 b) of row b's next word, as
  // whole codewords and the position that a marker there would give.
  function automatic int symbol_of(input int row);
    return (24 * -128 + 6) * row;
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    int quotient;
    quotient = value / divisor;
    if (value % divisor < 0) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic logic [12:0] pair_reset(input int row, input int marker_row);
    int distance;
    int quotient;
    int remainder;
    distance = symbol_of(row) - symbol_of(marker_row) - 2 * marker_row;
    quotient = floor_div(distance, CODEWORD_SYMBOLS);
    remainder = distance - quotient * CODEWORD_SYMBOLS;
    return {6'(quotient), 7'((remainder - (6 * row) % 8) / 8)};
  endfunction

  // codeword number that a marker on row b's next word would start
  function automatic logic [22:0] marker_reset(input int marker_row);
    int beat;
    int quotient;
    beat = -128 * marker_row - ((marker_row == 0) ? 0 : (marker_row == 1) ? 45 : 22);
    quotient = floor_div(beat, FRAME_BEATS);
    return {16'(3 * quotient + ((marker_row == 0) ? 0 : (marker_row == 1) ? 2 : 1)),
            7'(beat - quotient * FRAME_BEATS)};
  endfunction

  localparam logic [ROWS-2:0][6:0] EXPECTED_POSITION = {7'd67, 7'd67, 7'd0};

  logic [ROWS-2:0] expected;
  logic [ROWS-2:0] locker;
  logic [ROWS-2:0] miss;
  logic [ROWS-2:0] framing_error;
  logic restart;
  logic [ROWS-2:0][6:0] marker_phase;

  assign restart = !rst_n || bist_en;

  // marker checks against the lock and phase at the start of the cycle
  always_comb begin
    for (int row = 0; row < ROWS - 1; row++) begin
      expected[row] = locked && (position[row] == EXPECTED_POSITION[row]);
      locker[row] = counted[row] && marker[row] && !expected[row];
      miss[row] = counted[row] && expected[row] && !marker[row];
      framing_error[row] = miss[row] || (locker[row] && locked);
    end
  end

  assign winner[0] = locker[0];
  assign winner[1] = locker[1] & ~locker[0];
  assign winner[2] = locker[2] & ~locker[1] & ~locker[0];
  assign lock_change = |locker;
  assign locked_next = lock_change || (locked && !(|miss));

  always_ff @(posedge clk) begin
    if (restart) begin
      locked <= 1'b0;
      framing_increment <= '0;
    end else begin
      locked <= locked_next;
      framing_increment <= 2'(framing_error[0]) + 2'(framing_error[1]) + 2'(framing_error[2]);
    end
  end

  // distances between rows, as the rows count their words
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar marker_row = 0; marker_row < ROWS - 1; marker_row++) begin : g_pair
      localparam logic [12:0] RESET = pair_reset(row, marker_row);
      if (row == marker_row) begin : g_own
        assign pair_position[row][marker_row] = RESET[6:0];
        assign pair_codeword[row][marker_row] = RESET[12:7];
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (restart) begin
            pair_position[row][marker_row] <= RESET[6:0];
            pair_codeword[row][marker_row] <= RESET[12:7];
          end else if (counted[row] && !counted[marker_row]) begin
            if (pair_position[row][marker_row] >= 7'd65) begin
              pair_position[row][marker_row] <= pair_position[row][marker_row] - 7'd65;
              pair_codeword[row][marker_row] <= pair_codeword[row][marker_row] + 6'd1;
            end else begin
              pair_position[row][marker_row] <= pair_position[row][marker_row] + 7'd3;
            end
          end else if (counted[marker_row] && !counted[row]) begin
            if (pair_position[row][marker_row] < 7'd3) begin
              pair_position[row][marker_row] <= pair_position[row][marker_row] + 7'd65;
              pair_codeword[row][marker_row] <= pair_codeword[row][marker_row] - 6'd1;
            end else begin
              pair_position[row][marker_row] <= pair_position[row][marker_row] - 7'd3;
            end
          end
        end
      end
    end
  end

  // marker codeword numbers advance by three every frame of the row's beats
  for (genvar marker_row = 0; marker_row < ROWS - 1; marker_row++) begin : g_marker
    localparam logic [22:0] RESET = marker_reset(marker_row);
    always_ff @(posedge clk) begin
      if (restart) begin
        marker_codeword[marker_row] <= RESET[22:7];
        marker_phase[marker_row] <= RESET[6:0];
      end else if (counted[marker_row]) begin
        if (marker_phase[marker_row] == 7'(FRAME_BEATS - 1)) begin
          marker_phase[marker_row] <= '0;
          marker_codeword[marker_row] <= marker_codeword[marker_row] + 16'd3;
        end else begin
          marker_phase[marker_row] <= marker_phase[marker_row] + 7'd1;
        end
      end
    end
  end

endmodule
