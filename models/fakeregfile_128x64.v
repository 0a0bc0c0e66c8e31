module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // fault hook
  // With +stuck_macro=N the macro of row N / 3 and column N % 3, known by the u_rowR.u_colC part
  // of its instance name, reads bit 63 of word 37 as one. Bit 63 is a spare bit, so only the
  // BIST can see the fault.
  integer stuck_macro;
  integer own_macro;
  integer position;
  reg stuck;
  string name;
  string row;
  string column;

  initial begin
    stuck = 1'b0;
    own_macro = -1;
    name = $sformatf("%m");
    for (position = 0; position + 13 <= name.len(); position = position + 1) begin
      if (name.substr(position, position + 4) == "u_row" && name.substr(position + 6, position + 11) == ".u_col") begin
        row = name.substr(position + 5, position + 5);
        column = name.substr(position + 12, position + 12);
        own_macro = 3 * row.atoi() + column.atoi();
      end
    end
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      stuck = own_macro == stuck_macro;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // a read of the address written at the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck && raddr_in == 7'd37) begin
        rdata_out[63] <= 1'b1;
      end
    end
  end

endmodule
