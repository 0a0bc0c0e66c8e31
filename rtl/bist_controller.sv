module bist_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic [11:0][63:0] memory_read_data,
  output logic active,
  output logic [6:0] write_address,
  output logic [6:0] read_address,
  output logic write_enable,
  output logic read_enable,
  output logic [63:0] write_data,
  output logic done,
  output logic fail,
  output logic [11:0] fail_mask
);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [7:0] LAST_STEP_SINGLE = 8'd127;
  localparam logic [7:0] LAST_STEP_PAIR = 8'd128;

  logic running;
  logic [2:0] element;
  logic [7:0] step;
  logic single_operation;
  logic descending;
  logic last_step;
  logic write_value;
  logic read_expected;
  logic read_last;
  logic compare_enable;
  logic compare_expected;
  logic compare_last;
  logic [11:0] mismatch;

  // sequence
  assign single_operation = (element == ELEMENT_FIRST) || (element == ELEMENT_LAST);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_step = single_operation ? (step == LAST_STEP_SINGLE) : (step == LAST_STEP_PAIR);

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_en) begin
      active <= 1'b0;
      running <= 1'b0;
      element <= ELEMENT_FIRST;
      step <= '0;
    end else begin
      active <= 1'b1;
      if (!active) begin
        running <= 1'b1;
        element <= ELEMENT_FIRST;
        step <= '0;
      end else if (running) begin
        if (!last_step) begin
          step <= step + 8'd1;
        end else if (element == ELEMENT_LAST) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          step <= '0;
        end
      end
    end
  end

  // macro operations
  // In a read-write element the write trails the read by one cycle, so a word
  // is written back at the previous read address while the next one is read.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_en) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_enable <= running && element != ELEMENT_FIRST && !step[7];
      write_enable <= running && element != ELEMENT_LAST && (element == ELEMENT_FIRST || step != '0);
      read_last <= running && element == ELEMENT_LAST && last_step;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= descending ? ~step[6:0] : step[6:0];
    write_address <= (element == ELEMENT_FIRST) ? step[6:0] : read_address;
    write_value <= element[0];
    read_expected <= ~element[0];
  end

  assign write_data = {64{write_value}};

  // compare, in the cycle after the read edge
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_en) begin
      compare_enable <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_enable <= read_enable;
      compare_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= read_expected;
  end

  always_comb begin
    for (int macro = 0; macro < 12; macro++) begin
      mismatch[macro] = compare_expected ? ~&memory_read_data[macro] : |memory_read_data[macro];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_en) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (compare_enable) begin
      fail <= fail | (|mismatch);
      if (compare_last) begin
        done <= 1'b1;
      end
    end
  end

  // The register port takes the mask through the done synchronizer and may
  // be doing so as rst_n falls, so the mask is cleared when a run starts and
  // not by the reset.
  always_ff @(posedge clk) begin
    if (!bist_en || (rst_n && !active)) begin
      fail_mask <= '0;
    end else if (rst_n && compare_enable) begin
      fail_mask <= fail_mask | mismatch;
    end
  end

endmodule
