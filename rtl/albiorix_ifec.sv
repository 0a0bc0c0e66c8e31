module albiorix_ifec
  import ifec_pkg::*;
#(
  parameter int CHASE_PATTERNS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [2:0] in_marker,
  input  logic [255:0] in_hard,
  input  logic [767:0] in_rel,
  output logic out_valid,
  output logic [255:0] out_data,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic test_mode,
  // scan inputs reach the chains inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic bist_en,
  output logic bist_done,
  output logic bist_fail
);

  logic clk_rst_n;
  logic reg_clk_rst_n;

  logic beat_valid;
  logic [2:0] beat_marker;
  logic [255:0] beat_hard;
  logic [767:0] beat_rel;

  logic [1:0] decoded_valid;
  logic [2*MESSAGE_BITS-1:0] decoded_message;
  logic [1:0] decoded_marker_low;
  logic decoded_marker_high;
  logic [1:0] corrected;
  logic [1:0] uncorrectable;
  logic [1:0] corrected_count;
  logic [1:0] uncorrectable_count;

  logic [ROWS-1:0] point_valid;
  logic [ROWS-2:0] point_marker;
  logic [ROWS-1:0][BRANCH_BITS-1:0] mask;
  logic [ROWS-1:0][BRANCH_BITS-1:0] exit_data;
  logic exit_valid;
  logic output_open;
  logic inner_reload;

  logic apply_request;
  logic apply_acknowledge;
  logic apply_complete;
  logic [16:0] apply_codeword;
  logic land;
  settings_t applied_settings;
  settings_t incoming;
  logic phase_locked;
  logic [4:0] injected_increment;
  logic [1:0] framing_increment;

  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [31:0] corrected_held;
  logic [31:0] uncorrectable_held;
  logic [31:0] injected_held;
  logic [31:0] framing_held;

  logic bist_active;
  logic [ADDRESS_BITS-1:0] bist_write_address;
  logic [ADDRESS_BITS-1:0] bist_read_address;
  logic bist_write_enable;
  logic bist_read_enable;
  logic [WORD_BITS-1:0] bist_write_data;
  logic bist_finished;
  logic bist_failed;
  logic [ROWS*COLUMNS-1:0] bist_fail_mask;
  logic [ROWS*COLUMNS-1:0][WORD_BITS-1:0] memory_read_data;

  // resets
  reset_sync u_reset_clk (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(clk_rst_n)
  );

  reset_sync u_reset_reg (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_clk_rst_n)
  );

  // data path
  input_register u_input_register (
    .clk(clk),
    .rst_n(clk_rst_n),
    .bist_en(bist_en),
    .in_valid(in_valid),
    .in_marker(in_marker),
    .in_hard(in_hard),
    .in_rel(in_rel),
    .valid(beat_valid),
    .marker(beat_marker),
    .hard(beat_hard),
    .rel(beat_rel)
  );

  chase_decoder #(.PATTERNS(CHASE_PATTERNS), .SIDE_BITS(2)) u_decoder0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .in_valid(beat_valid),
    .in_hard(beat_hard[CODE_BITS-1:0]),
    .in_rel(beat_rel[3*CODE_BITS-1:0]),
    .in_side(beat_marker[1:0]),
    .out_valid(decoded_valid[0]),
    .out_message(decoded_message[MESSAGE_BITS-1:0]),
    .out_side(decoded_marker_low),
    .out_corrected(corrected[0]),
    .out_uncorrectable(uncorrectable[0])
  );

  chase_decoder #(.PATTERNS(CHASE_PATTERNS), .SIDE_BITS(1)) u_decoder1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .in_valid(beat_valid),
    .in_hard(beat_hard[2*CODE_BITS-1:CODE_BITS]),
    .in_rel(beat_rel[6*CODE_BITS-1:3*CODE_BITS]),
    .in_side(beat_marker[2]),
    .out_valid(decoded_valid[1]),
    .out_message(decoded_message[2*MESSAGE_BITS-1:MESSAGE_BITS]),
    .out_side(decoded_marker_high),
    .out_corrected(corrected[1]),
    .out_uncorrectable(uncorrectable[1])
  );

  delay_lines u_delay_lines (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .decoded_valid(decoded_valid),
    .decoded_message(decoded_message),
    .decoded_marker({decoded_marker_high, decoded_marker_low}),
    .bist_active(bist_active),
    .bist_write_address(bist_write_address),
    .bist_read_address(bist_read_address),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_write_data(bist_write_data),
    .mask(mask),
    .point_valid(point_valid),
    .point_marker(point_marker),
    .exit_data(exit_data),
    .exit_valid(exit_valid),
    .memory_read_data(memory_read_data)
  );

  injector u_injector (
    .clk(clk),
    .rst_n(clk_rst_n),
    .bist_en(bist_en),
    .point_valid(point_valid),
    .point_marker(point_marker),
    .land(land),
    .incoming_mode(incoming.mode),
    .incoming_threshold(incoming.threshold),
    .incoming_start(incoming.burst_start),
    .incoming_length(incoming.burst_length),
    .incoming_cap(incoming.cap),
    .incoming_seed(incoming.seed),
    .mask(mask),
    .output_open(output_open),
    .inner_reload(inner_reload),
    .apply_complete(apply_complete),
    .apply_codeword(apply_codeword),
    .phase_locked(phase_locked),
    .injected_count_increment(injected_increment),
    .framing_increment(framing_increment)
  );

  output_stage u_output_stage (
    .clk(clk),
    .rst_n(clk_rst_n),
    .bist_en(bist_en),
    .exit_data(exit_data),
    .exit_valid(exit_valid),
    .output_open(output_open),
    .land(land),
    .inner_reload(inner_reload),
    .incoming_enable(incoming.inner_enable),
    .incoming_threshold(incoming.inner_threshold),
    .incoming_weight(incoming.inner_weight),
    .incoming_seed(incoming.seed),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // settings, counters and registers
  settings_receiver u_settings_receiver (
    .clk(clk),
    .rst_n(clk_rst_n),
    .apply_request(apply_request),
    .apply_complete(apply_complete),
    .applied_settings(applied_settings),
    .apply_acknowledge(apply_acknowledge),
    .land(land),
    .incoming(incoming)
  );

  // codewords of one beat counted separately
  assign corrected_count = 2'(corrected[0]) + 2'(corrected[1]);
  assign uncorrectable_count = 2'(uncorrectable[0]) + 2'(uncorrectable[1]);

  event_counters u_event_counters (
    .clk(clk),
    .rst_n(clk_rst_n),
    .corrected_increment(corrected_count),
    .uncorrectable_increment(uncorrectable_count),
    .injected_increment(injected_increment),
    .framing_increment(framing_increment),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .corrected_held(corrected_held),
    .uncorrectable_held(uncorrectable_held),
    .injected_held(injected_held),
    .framing_held(framing_held)
  );

  register_file u_register_file (
    .reg_clk(reg_clk),
    .rst_n(reg_clk_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .apply_request(apply_request),
    .applied_settings(applied_settings),
    .apply_acknowledge(apply_acknowledge),
    .apply_codeword(apply_codeword),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .corrected_held(corrected_held),
    .uncorrectable_held(uncorrectable_held),
    .injected_held(injected_held),
    .framing_held(framing_held),
    .clk_in_reset(~clk_rst_n),
    .phase_locked(phase_locked),
    .bist_done(bist_finished),
    .bist_fail_mask(bist_fail_mask)
  );

  // memory bist
  bist_controller u_bist (
    .clk(clk),
    .rst_n(clk_rst_n),
    .bist_en(bist_en),
    .memory_read_data(memory_read_data),
    .active(bist_active),
    .write_address(bist_write_address),
    .read_address(bist_read_address),
    .write_enable(bist_write_enable),
    .read_enable(bist_read_enable),
    .write_data(bist_write_data),
    .done(bist_finished),
    .fail(bist_failed),
    .fail_mask(bist_fail_mask)
  );

  // The register file takes done and the mask from the controller's own
  // registers, which clear at the clk edge after bist_en falls, so no path
  // runs from the bist_en pin into the reg_clk domain.
  assign bist_done = bist_finished & bist_en;
  assign bist_fail = bist_failed & bist_en;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
