module register_file
  import ifec_pkg::*;
(
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic apply_request,
  output settings_t applied_settings,
  input  logic apply_acknowledge,
  input  logic [16:0] apply_codeword,
  output logic snapshot_request,
  input  logic snapshot_acknowledge,
  input  logic [31:0] corrected_held,
  input  logic [31:0] uncorrectable_held,
  input  logic [31:0] injected_held,
  input  logic [31:0] framing_held,
  input  logic clk_in_reset,
  input  logic phase_locked,
  input  logic bist_done,
  input  logic [11:0] bist_fail_mask
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_INJECT_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_INJECT_BURST = 8'h02;
  localparam logic [7:0] ADDRESS_INJECT_CAP = 8'h03;
  localparam logic [7:0] ADDRESS_SEED = 8'h04;
  localparam logic [7:0] ADDRESS_INNER_CONTROL = 8'h05;
  localparam logic [7:0] ADDRESS_APPLY = 8'h08;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0a;
  localparam logic [7:0] ADDRESS_APPLY_CODEWORD = 8'h0b;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h10;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] ADDRESS_INJECTED = 8'h12;
  localparam logic [7:0] ADDRESS_FRAMING = 8'h13;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h14;
  localparam logic [31:0] IDENTIFIER = 32'h1fec0102;

  logic apply_acknowledge_synchronized;
  logic snapshot_acknowledge_synchronized;
  logic clk_in_reset_synchronized;
  logic phase_locked_synchronized;
  logic bist_done_synchronized;

  settings_t shadow;
  logic apply_held;
  logic reload_pending;
  logic defaults_pending;
  logic start_transfer;
  logic [16:0] last_codeword;
  logic bist_status_done;
  logic bist_status_fail;
  logic [11:0] bist_status_mask;

  logic transfer_waiting;
  logic clk_side;
  logic clk_side_ready;
  logic snapshot_write;
  logic snapshot_landed;
  logic counters_cleared;
  logic access_ready;
  logic accept;
  logic [31:0] read_value;

  // handshake acknowledges
  synchronizer u_sync_apply_acknowledge (
    .clk(reg_clk),
    .rst_n(rst_n),
    .data_in(apply_acknowledge),
    .data_out(apply_acknowledge_synchronized)
  );

  synchronizer u_sync_snapshot_acknowledge (
    .clk(reg_clk),
    .rst_n(rst_n),
    .data_in(snapshot_acknowledge),
    .data_out(snapshot_acknowledge_synchronized)
  );

  // The clk-domain status synchronizers have no reset. They keep sampling
  // through a reg reset, so the port and STATUS see the true clk-domain state
  // from the first cycle after it.
  synchronizer u_sync_clk_in_reset (
    .clk(reg_clk),
    .rst_n(1'b1),
    .data_in(clk_in_reset),
    .data_out(clk_in_reset_synchronized)
  );

  synchronizer u_sync_phase_locked (
    .clk(reg_clk),
    .rst_n(1'b1),
    .data_in(phase_locked),
    .data_out(phase_locked_synchronized)
  );

  synchronizer u_sync_bist_done (
    .clk(reg_clk),
    .rst_n(1'b1),
    .data_in(bist_done),
    .data_out(bist_done_synchronized)
  );

  // address decode and read data
  always_comb begin
    read_value = '0;
    clk_side = 1'b0;
    case (reg_addr)
      ADDRESS_ID: begin
        read_value = IDENTIFIER;
      end
      ADDRESS_INJECT_CONTROL: begin
        read_value[1:0] = shadow.mode;
        read_value[15:8] = shadow.threshold;
      end
      ADDRESS_INJECT_BURST: begin
        read_value[9:0] = shadow.burst_start;
        read_value[25:16] = shadow.burst_length;
      end
      ADDRESS_INJECT_CAP: begin
        read_value[9:0] = shadow.cap;
      end
      ADDRESS_SEED: begin
        read_value = shadow.seed;
      end
      ADDRESS_INNER_CONTROL: begin
        read_value[0] = shadow.inner_enable;
        read_value[15:8] = shadow.inner_threshold;
        read_value[18:16] = shadow.inner_weight;
      end
      ADDRESS_SNAPSHOT: begin
        clk_side = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_value[0] = apply_request | apply_held | reload_pending;
        read_value[1] = phase_locked_synchronized;
        read_value[2] = clk_in_reset_synchronized;
      end
      ADDRESS_APPLY_CODEWORD: begin
        read_value[16:0] = last_codeword;
      end
      ADDRESS_CORRECTED: begin
        read_value = counters_cleared ? '0 : corrected_held;
        clk_side = 1'b1;
      end
      ADDRESS_UNCORRECTABLE: begin
        read_value = counters_cleared ? '0 : uncorrectable_held;
        clk_side = 1'b1;
      end
      ADDRESS_INJECTED: begin
        read_value = counters_cleared ? '0 : injected_held;
        clk_side = 1'b1;
      end
      ADDRESS_FRAMING: begin
        read_value = counters_cleared ? '0 : framing_held;
        clk_side = 1'b1;
      end
      ADDRESS_BIST_STATUS: begin
        read_value[11:0] = bist_status_done ? bist_status_mask : '0;
        read_value[16] = bist_status_done;
        read_value[17] = bist_status_fail;
        clk_side = 1'b1;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // port acceptance
  assign transfer_waiting = reg_req & ~reg_ack;
  assign snapshot_write = transfer_waiting & reg_we & (reg_addr == ADDRESS_SNAPSHOT);
  assign snapshot_landed = snapshot_request & snapshot_acknowledge_synchronized & ~clk_in_reset_synchronized;

  // The held counter words change only while a snapshot handshake is busy, so
  // clk-side reads wait for it to be idle as well as for the clk reset to end.
  assign clk_side_ready = ~clk_in_reset_synchronized & ~snapshot_request & ~snapshot_acknowledge_synchronized;

  always_comb begin
    if (reg_we && reg_addr == ADDRESS_SNAPSHOT) begin
      access_ready = snapshot_landed;
    end else if (clk_side) begin
      access_ready = clk_side_ready;
    end else begin
      access_ready = 1'b1;
    end
  end

  assign accept = transfer_waiting & access_ready;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= (accept && !reg_we) ? read_value : '0;
    end
  end

  // shadow settings
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      shadow <= SETTINGS_DEFAULT;
    end else if (accept && reg_we) begin
      case (reg_addr)
        ADDRESS_INJECT_CONTROL: begin
          shadow.mode <= reg_wdata[1:0];
          shadow.threshold <= reg_wdata[15:8];
        end
        ADDRESS_INJECT_BURST: begin
          shadow.burst_start <= reg_wdata[9:0];
          shadow.burst_length <= reg_wdata[25:16];
        end
        ADDRESS_INJECT_CAP: begin
          shadow.cap <= reg_wdata[9:0];
        end
        ADDRESS_SEED: begin
          shadow.seed <= reg_wdata;
        end
        ADDRESS_INNER_CONTROL: begin
          shadow.inner_enable <= reg_wdata[0];
          shadow.inner_threshold <= reg_wdata[15:8];
          shadow.inner_weight <= reg_wdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // apply handshake
  assign start_transfer = ~apply_request & ~apply_acknowledge_synchronized & ~clk_in_reset_synchronized & (apply_held | reload_pending);

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      apply_held <= 1'b0;
      reload_pending <= 1'b1;
      defaults_pending <= 1'b1;
      last_codeword <= '0;
    end else begin
      if (start_transfer) begin
        apply_request <= 1'b1;
      end else if (apply_acknowledge_synchronized) begin
        apply_request <= 1'b0;
      end

      if (accept && reg_we && reg_addr == ADDRESS_APPLY) begin
        apply_held <= 1'b1;
      end else if (start_transfer) begin
        apply_held <= 1'b0;
      end

      // A request still outstanding when the clk reset ends lands after it,
      // which is the reload.
      if (clk_in_reset_synchronized) begin
        reload_pending <= 1'b1;
      end else if (start_transfer || apply_request) begin
        reload_pending <= 1'b0;
      end

      if (start_transfer) begin
        defaults_pending <= 1'b0;
      end

      if (apply_request && apply_acknowledge_synchronized && !clk_in_reset_synchronized) begin
        last_codeword <= apply_codeword;
      end
    end
  end

  // The applied set has no reset. The clk side may still be capturing it when
  // a reg reset arrives, so the defaults are loaded when the reload starts.
  always_ff @(posedge reg_clk) begin
    if (start_transfer) begin
      if (apply_held) begin
        applied_settings <= shadow;
      end else if (defaults_pending) begin
        applied_settings <= SETTINGS_DEFAULT;
      end
    end
  end

  // snapshot handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request) begin
      if (snapshot_acknowledge_synchronized) begin
        snapshot_request <= 1'b0;
      end
    end else if (snapshot_write && !snapshot_acknowledge_synchronized && !clk_in_reset_synchronized) begin
      snapshot_request <= 1'b1;
    end
  end

  // The counter clear lives on the reg side. The held words keep their last
  // snapshot, so a read taken before the reg side sees the clk reset still
  // returns a stable word. The flag has no reset, because reg_rst_n alone
  // must leave the counter reads as they are, and it ends only at the edge
  // that acknowledges the SNAPSHOT, so a write cut off by reg_rst_n keeps it.
  always_ff @(posedge reg_clk) begin
    if (clk_in_reset_synchronized) begin
      counters_cleared <= 1'b1;
    end else if (rst_n && accept && snapshot_write) begin
      counters_cleared <= 1'b0;
    end
  end

  // bist status, taken once the synchronized done is seen
  always_ff @(posedge reg_clk) begin
    if (!rst_n || !bist_done_synchronized) begin
      bist_status_done <= 1'b0;
      bist_status_fail <= 1'b0;
    end else if (!bist_status_done) begin
      bist_status_done <= 1'b1;
      bist_status_fail <= |bist_fail_mask;
    end
  end

  // The mask is taken in the cycle in which the synchronized done is first
  // seen, as the done and fail bits are, and held: the synchronizer's output
  // is then the enable of this crossing, with no register between. The
  // controller holds its mask from done on, through an rst_n, until bist_en
  // falls. The read multiplexer shows the mask only while the status is done,
  // so a read returns zero otherwise.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      bist_status_mask <= '0;
    end else if (bist_done_synchronized && !bist_status_done) begin
      bist_status_mask <= bist_fail_mask;
    end
  end

endmodule
