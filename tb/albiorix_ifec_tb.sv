`timescale 1ns/1ps

module albiorix_ifec_tb;

  localparam int ABORTABLE = 1;
  localparam int HOLD = 2;
  localparam int EXACT = 4;
  localparam int RANGE_SNAPSHOT = 8;
  localparam int DONE_OR_ZERO = 16;
  localparam int RACE = 32;
  localparam int CUT = 64;
  localparam int EITHER = 128;
  localparam int NEAR_RESET = 256;
  localparam int DRIVE_PS = 188;
  localparam int FIRST_CHECKED_EDGE = 8;
  localparam int BIST_DONE_LIMIT = 1400;
  localparam int ACCESS_TIMEOUT = 500;
  localparam int SHOWN_MISMATCHES = 20;
  localparam int SHOWN_CASE_MISMATCHES = 6;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [2:0] in_marker;
  logic [255:0] in_hard;
  logic [767:0] in_rel;
  logic out_valid;
  logic [255:0] out_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_en;
  logic bist_done;
  logic bist_fail;

  albiorix_ifec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_marker(in_marker),
    .in_hard(in_hard),
    .in_rel(in_rel),
    .out_valid(out_valid),
    .out_data(out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  string test_name;
  real period_ns = 0.941;
  longint period_ps = 941;
  int mismatches = 0;
  longint clk_edge = 0;
  longint end_edge = 0;
  bit loaded = 0;
  bit finished = 0;

  // stimulus
  int stimulus_edge[$];
  logic [2:0] stimulus_marker[$];
  logic [255:0] stimulus_hard[$];
  logic [767:0] stimulus_rel[$];
  int stimulus_next = 0;
  logic [255:0] last_hard = 0;
  logic [767:0] last_rel = 0;

  // expected output
  int expected_edge[$];
  int expected_source[$];
  logic [255:0] expected_data[$];
  int expected_next = 0;
  int expected_paired = 0;
  int latency_max = 0;
  int latency_count = 0;

  // timed events
  string event_word[$];
  int event_edge[$];
  longint event_value[$];
  longint event_delay[$];
  int event_next = 0;
  longint clock_ps = 0;
  longint reg_cycle = -1;
  longint last_rst_fall_ps = 0;
  longint last_rst_rise_ps = 0;

  // counter tracks for reads while counters count
  int track_edge[$];
  logic [31:0] track_value[$][4];

  // register accesses
  int access_kind[$];
  int access_edge[$];
  logic [7:0] access_address[$];
  logic [31:0] access_data[$];
  logic [31:0] access_mask[$];
  longint access_latest[$];
  int access_flags[$];
  longint access_seen_first[$];
  longint access_seen_last[$];
  longint access_unseen[$];
  logic [31:0] access_alternate[$];
  int access_next = 0;
  int access_state = 0;
  int access_cycles = 0;
  bit access_in_reset = 0;
  bit reset_at_edge = 0;
  bit reg_released = 0;
  longint snapshot_copy_edge = 0;

  // the last SNAPSHOT and the last fall of reg_rst_n, for reads after a cut SNAPSHOT
  bit snapshot_acknowledged = 0;
  longint snapshot_issue_cycle = 0;
  longint snapshot_ack_cycle = 0;
  longint reg_fall_cycle = 0;

  // workload window and BIST
  longint window_start = 0;
  longint window_stop = 0;
  longint window_valid = 0;
  longint bist_start = -1;
  bit bist_done_seen = 0;
  bit bist_late_reported = 0;
  int stuck_macro = -1;
  bit access_after_bist = 0;
  int status_reads = 0;
  int status_reads_after_fall = 0;
  int done_resets_armed = 0;
  int done_resets_driven = 0;
  longint done_reset_fall_ps = 0;

  // named cases, each a window of edges with its own verdict
  string case_name[$];
  longint case_first[$];
  longint case_last[$];
  int case_checks[$];
  int case_mismatches[$];
  bit identifier_shown = 0;

  // the small bias keeps real delays from truncating to the picosecond below
  task automatic wait_until(longint time_ps);
    if (time_ps > clock_ps) begin
      #((time_ps - clock_ps) / 1000.0 + 0.0004);
      clock_ps = time_ps;
    end
  endtask

  task automatic mismatch(string text);
    bit shown;
    mismatches++;
    shown = mismatches <= SHOWN_MISMATCHES;

    // each named case shows its own first mismatches as well
    foreach (case_name[index]) begin
      if (clk_edge >= case_first[index] && clk_edge <= case_last[index]) begin
        case_mismatches[index]++;
        shown |= case_mismatches[index] <= SHOWN_CASE_MISMATCHES;
      end
    end
    if (shown && !finished) begin
      $display("MISMATCH edge %0d (%0t ps): %s", clk_edge, $time, text);
    end
  endtask

  task automatic abort_run(string text);
    if (!finished) begin
      finished = 1;
      $display("%s", text);
      $display("BENCH FAIL");
      $finish;
    end
    // the calling process runs on after $finish in this simulator, so park it
    #1;
  endtask

  task automatic finish_run();
    if (finished) begin
      #1;
      return;
    end
    if (access_next < access_kind.size() || access_state != 0) begin
      mismatch($sformatf("%0d register accesses not completed", access_kind.size() - access_next));
    end
    if (expected_next < expected_edge.size()) begin
      mismatch($sformatf("%0d expected output beats not reached, next at edge %0d",
                         expected_edge.size() - expected_next, expected_edge[expected_next]));
    end
    if (done_resets_driven != done_resets_armed) begin
      mismatch($sformatf("%0d of %0d resets timed from bist_done never fell", done_resets_armed - done_resets_driven,
                         done_resets_armed));
    end
    if (status_reads > 0) begin
      $display("%0d of %0d BIST_STATUS reads near the fall of bist_en were issued after it and showed done",
               status_reads_after_fall, status_reads);
      if (status_reads_after_fall == 0) begin
        mismatch("no BIST_STATUS read issued after bist_en fell showed done");
      end
    end
    foreach (case_name[index]) begin
      if (case_checks[index] == 0) begin
        mismatches++;
        case_mismatches[index]++;
        $display("MISMATCH case %s completed no register access", case_name[index]);
      end
      $display("case %s: edges %0d to %0d, %0d register accesses, %0d mismatches, %s", case_name[index],
               case_first[index], case_last[index], case_checks[index], case_mismatches[index],
               case_mismatches[index] == 0 ? "PASS" : "FAIL");
    end
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      mismatch("no output beat to measure latency on");
    end
    if (window_stop > window_start) begin
      $display("FIGURE codewords_per_cycle %0.4f", 2.0 * window_valid / (window_stop - window_start));
      $display("FIGURE workload_start_ns %0.3f", window_start * period_ns);
      $display("FIGURE workload_end_ns %0.3f", window_stop * period_ns);
    end
    $display("FIGURE cycles %0d", clk_edge);
    $display("run %s: %0d edges, %0d input beats, %0d output beats, %0d register accesses, %0d mismatches",
             test_name, clk_edge, stimulus_edge.size(), expected_edge.size(), access_kind.size(), mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
    #1;
  endtask

  // file loading

  task automatic open_file(string name, output int handle);
    string header;
    int count;
    handle = $fopen({"tb/vectors/", test_name, "/", name}, "r");
    if (handle == 0) begin
      abort_run({"cannot open tb/vectors/", test_name, "/", name});
    end
    count = $fgets(header, handle);
    if (count == 0 || header.substr(0, 1) != "//") begin
      abort_run({"tb/vectors/", test_name, "/", name, " does not start with its comment line"});
    end
  endtask

  task automatic load_files();
    int handle;
    int count;
    int edge_value;
    int source;
    logic [2:0] marker;
    logic [255:0] hard;
    logic [767:0] rel;
    logic [255:0] data;
    string word;
    string line;
    string name;
    longint fields[10];
    logic [31:0] values[4];

    open_file("stimulus.hex", handle);
    while (1) begin
      count = $fscanf(handle, "%h %h %h %h\n", edge_value, marker, hard, rel);
      if (count != 4) break;
      stimulus_edge.push_back(edge_value);
      stimulus_marker.push_back(marker);
      stimulus_hard.push_back(hard);
      stimulus_rel.push_back(rel);
    end
    $fclose(handle);

    open_file("expected.hex", handle);
    while (1) begin
      count = $fscanf(handle, "%h %h %h\n", edge_value, source, data);
      if (count != 3) break;
      expected_edge.push_back(edge_value);
      expected_source.push_back(source);
      expected_data.push_back(data);
    end
    $fclose(handle);

    open_file("commands.hex", handle);
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "case") begin
        count = $sscanf(line, "%s %s %h %h", word, name, fields[0], fields[1]);
        if (count != 4) begin
          abort_run({"case line not read: ", line});
        end
        case_name.push_back(name);
        case_first.push_back(fields[0]);
        case_last.push_back(fields[1]);
        case_checks.push_back(0);
        case_mismatches.push_back(0);
        continue;
      end
      // the padding gives the fields that a line leaves out the value zero
      count = $sscanf({line, " 0 0 0 0"}, "%s %h %h %h %h %h %h %h %h %h %h", word, fields[0], fields[1], fields[2],
                      fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
      if (count != 11) begin
        abort_run({"command line not read: ", line});
      end
      if (word == "write" || word == "read" || word == "range") begin
        access_kind.push_back(word == "write" ? 0 : (word == "read" ? 1 : 2));
        access_edge.push_back(int'(fields[0]));
        access_address.push_back(fields[1][7:0]);
        access_data.push_back(fields[2][31:0]);
        access_mask.push_back(fields[3][31:0]);
        access_latest.push_back(fields[4]);
        access_flags.push_back(int'(fields[5]));
        access_seen_first.push_back(fields[6]);
        access_seen_last.push_back(fields[7]);
        access_unseen.push_back(fields[8]);
        access_alternate.push_back(fields[9][31:0]);
      end else if (word == "track") begin
        track_edge.push_back(int'(fields[0]));
        for (int index = 0; index < 4; index++) begin
          values[index] = fields[index + 1][31:0];
        end
        track_value.push_back(values);
      end else begin
        event_word.push_back(word);
        event_edge.push_back(int'(fields[0]));
        event_value.push_back(fields[1]);
        event_delay.push_back(word == "reset" || word == "donereset" ? fields[2] : 0);
        if (word == "end") begin
          end_edge = fields[0];
          if (fields[1] != period_ps) begin
            mismatch($sformatf("vectors are made for a %0d ps clock, the run has %0d ps", fields[1], period_ps));
          end
        end else if (word == "window") begin
          window_start = fields[0];
          window_stop = fields[1];
        end
      end
    end
    $fclose(handle);
    if (end_edge == 0) begin
      mismatch("commands.hex has no end");
      finish_run();
    end
  endtask

  // clk side

  task automatic timed_events(longint edge_number);
    while (event_next < event_edge.size() && event_edge[event_next] <= edge_number) begin
      if (event_word[event_next] == "reset") begin
        last_rst_fall_ps = clock_ps + event_delay[event_next];
        last_rst_rise_ps = last_rst_fall_ps + event_value[event_next];
        pulse_clk_reset(event_value[event_next], event_delay[event_next]);
      end else if (event_word[event_next] == "donereset") begin
        reset_after_done(event_value[event_next], event_delay[event_next]);
      end else if (event_word[event_next] == "regreset") begin
        pulse_reg_reset(event_value[event_next]);
      end else if (event_word[event_next] == "bist") begin
        bist_en = event_value[event_next][0];
      end else if (event_word[event_next] == "testmode") begin
        test_mode = event_value[event_next][0];
      end
      event_next++;
    end
  endtask

  task automatic pulse_clk_reset(longint duration_ps, longint delay_ps);
    fork
      begin
        if (delay_ps > 0) begin
          #(delay_ps / 1000.0);
        end
        rst_n = 1'b0;
        #(duration_ps / 1000.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic reset_after_done(longint duration_ps, longint delay_ps);
    done_resets_armed++;
    done_reset_fall_ps = 64'h7fffffffffffffff - 100000;
    fork
      begin
        longint done_ps;
        @(posedge bist_done);
        done_ps = longint'($realtime * 1000.0);
        #(delay_ps / 1000.0);
        rst_n = 1'b0;
        last_rst_fall_ps = done_ps + delay_ps;
        done_reset_fall_ps = last_rst_fall_ps;
        last_rst_rise_ps = last_rst_fall_ps + duration_ps;
        done_resets_driven++;
        $display("rst_n fell %0.3f ns after bist_done rose at edge %0d", delay_ps / 1000.0, done_ps / period_ps);
        #(duration_ps / 1000.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_reg_reset(longint duration_ps);
    fork
      begin
        reg_rst_n = 1'b0;
        #(duration_ps / 1000.0);
        reg_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic check_outputs(longint edge_number);
    bit expect_valid;
    int latency;
    expect_valid = expected_next < expected_edge.size() && expected_edge[expected_next] == edge_number;
    if (edge_number >= FIRST_CHECKED_EDGE) begin
      if (out_valid !== expect_valid) begin
        mismatch($sformatf("out_valid expected %0b observed %b", expect_valid, out_valid));
      end else if (expect_valid && out_data !== expected_data[expected_next]) begin
        if (expected_source[expected_next] == 0) begin
          mismatch($sformatf("out_data of a word left again after test_mode expected %h observed %h (differs in %h)",
                             expected_data[expected_next], out_data, expected_data[expected_next] ^ out_data));
        end else begin
          mismatch($sformatf("out_data of the beat sampled at edge %0d expected %h observed %h (differs in %h)",
                             expected_source[expected_next], expected_data[expected_next], out_data,
                             expected_data[expected_next] ^ out_data));
        end
      end
      if (out_valid !== 1'b1 && out_data !== '0) begin
        mismatch($sformatf("out_data not zero while out_valid is low: %h", out_data));
      end
      if (scan_out !== '0) begin
        mismatch($sformatf("scan_out %h outside shift mode", scan_out));
      end
      check_bist(edge_number);
    end
    if (out_valid === 1'b1) begin
      while (expected_paired < expected_edge.size() && expected_edge[expected_paired] < edge_number - 20) begin
        expected_paired++;
      end
      if (expected_paired < expected_edge.size() && expected_source[expected_paired] != 0) begin
        latency = int'(edge_number) - expected_source[expected_paired];
        if (latency_count == 0 || latency > latency_max) begin
          latency_max = latency;
        end
        latency_count++;
      end
      if (expected_paired < expected_edge.size()) begin
        expected_paired++;
      end
      if (edge_number >= window_start && edge_number < window_stop) begin
        window_valid++;
      end
    end
    if (expect_valid) begin
      expected_next++;
    end
  endtask

  task automatic check_bist(longint edge_number);
    if (bist_en !== 1'b1) begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        mismatch($sformatf("bist_done %b bist_fail %b outside BIST", bist_done, bist_fail));
      end
      bist_start = -1;
      bist_done_seen = 0;
      bist_late_reported = 0;
      return;
    end

    // rst_n with bist_en high restarts the test, and the limit counts from its end
    if (rst_n !== 1'b1) begin
      bist_start = -1;
      bist_done_seen = 0;
      bist_late_reported = 0;
      return;
    end
    if (bist_start < 0) begin
      bist_start = edge_number;
    end
    if (stuck_macro < 0 && bist_fail !== 1'b0) begin
      mismatch($sformatf("bist_fail %b with fault-free macros", bist_fail));
    end
    if (stuck_macro >= 0 && bist_done === 1'b1 && bist_fail !== 1'b1) begin
      mismatch($sformatf("bist_fail %b with bist_done and a stuck bit in macro %0d", bist_fail, stuck_macro));
    end
    if (bist_done === 1'b1) begin
      if (!bist_done_seen) begin
        $display("bist_done after %0d edges", edge_number - bist_start);
      end
      bist_done_seen = 1;
    end else if (bist_done_seen) begin
      mismatch("bist_done fell while bist_en is high");
    end else if (edge_number - bist_start > BIST_DONE_LIMIT && !bist_late_reported) begin
      mismatch($sformatf("bist_done still low %0d edges after bist_en rose", BIST_DONE_LIMIT));
      bist_late_reported = 1;
    end
  endtask

  task automatic drive_inputs(longint edge_number);
    timed_events(edge_number);
    if (stimulus_next < stimulus_edge.size() && stimulus_edge[stimulus_next] == edge_number) begin
      in_valid = 1'b1;
      in_marker = stimulus_marker[stimulus_next];
      in_hard = stimulus_hard[stimulus_next];
      in_rel = stimulus_rel[stimulus_next];
      last_hard = in_hard;
      last_rel = in_rel;
      stimulus_next++;
    end else begin
      // idle cycles carry inverted data and every marker, which the design must ignore
      in_valid = 1'b0;
      in_marker = 3'b111;
      in_hard = ~last_hard;
      in_rel = ~last_rel;
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_marker = '0;
    in_hard = '0;
    in_rel = '0;
    last_hard = '0;
    last_rel = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = longint'(period_ns * 1000.0);
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    load_files();
    loaded = 1;

    wait_until(DRIVE_PS);
    drive_inputs(1);
    for (longint edge_number = 1; ; edge_number++) begin
      wait_until(edge_number * period_ps);
      clk = 1'b1;
      clk_edge = edge_number;
      wait_until(edge_number * period_ps + DRIVE_PS);
      check_outputs(edge_number);
      if (edge_number >= end_edge) begin
        finish_run();
      end
      drive_inputs(edge_number + 1);
      wait_until(edge_number * period_ps + period_ps / 2);
      clk = 1'b0;
    end
  end

  // reg_clk side

  initial begin
    reg_clk = 1'b0;
    #3;
    reg_clk = 1'b1;
    forever begin
      #5;
      reg_clk = 1'b0;
      #5;
      reg_clk = 1'b1;
    end
  end

  function automatic logic [31:0] track_at(longint edge_number, int index);
    logic [31:0] value;
    value = '0;
    foreach (track_edge[position]) begin
      if (track_edge[position] <= edge_number) begin
        value = track_value[position][index];
      end
    end
    return value;
  endfunction

  // An access that meets a clk reset is served before the clear when it is acknowledged at or
  // before the edge at which the reset is seen, else after the reset with the counters at zero.
  // An acknowledge at the third edge after the fall means that the synchronizer resolved late.
  task automatic check_race(int kind);
    longint first;
    longint last;
    longint unseen;
    logic [31:0] expected;
    string what;
    string outcome;
    first = access_seen_first[access_next];
    last = access_seen_last[access_next];
    unseen = access_unseen[access_next];
    what = kind == 0 ? "SNAPSHOT" : $sformatf("read of %h", access_address[access_next]);
    if (reg_cycle <= last) begin
      expected = access_data[access_next];
      outcome = kind == 0 ? "copy taken before the reset" : "last snapshot";
      if (reg_cycle > first) begin
        outcome = {outcome, ", reset seen late"};
      end
    end else if (reg_cycle > unseen) begin
      expected = '0;
      outcome = kind == 0 ? "waited, copy taken after the reset" : "waited, cleared";
      if (rst_n !== 1'b1) begin
        mismatch($sformatf("%s acknowledged with rst_n low", what));
      end
    end else begin
      mismatch($sformatf("%s acknowledged in reg_clk cycle %0d, while the clk reset seen from cycle %0d or %0d is seen up to cycle %0d",
                         what, reg_cycle, first, last, unseen));
      return;
    end
    $display("race: %s acknowledged in reg_clk cycle %0d, reset seen in cycle %0d or %0d: %s", what, reg_cycle,
             first, last, outcome);
    if (kind == 1 && reg_rdata !== expected) begin
      mismatch($sformatf("%s (%s) expected %h observed %h", what, outcome, expected, reg_rdata));
    end
  endtask

  // After a SNAPSHOT cut off by reg_rst_n the counters read one value if the write was lost and
  // another if its reg_ack had risen before the fall, and the bench saw which.
  task automatic check_after_cut();
    logic [31:0] expected;
    string outcome;
    if (snapshot_acknowledged) begin
      expected = access_alternate[access_next];
      outcome = $sformatf("acknowledged in reg_clk cycle %0d", snapshot_ack_cycle);
    end else begin
      expected = access_data[access_next];
      outcome = "lost";
    end
    if (access_address[access_next] == 8'h10) begin
      $display("cut: read of 10 after a SNAPSHOT issued in reg_clk cycle %0d with reg_rst_n falling in its cycle %0d, %s: expected %h",
               snapshot_issue_cycle, reg_fall_cycle - snapshot_issue_cycle, outcome, expected);
    end
    if (reg_rdata !== expected) begin
      mismatch($sformatf("read of %h after a SNAPSHOT cut by reg_rst_n (%s) expected %h observed %h",
                         access_address[access_next], outcome, expected, reg_rdata));
    end
  endtask

  // After an rst_n that falls just after a transfer completes, APPLY_CODEWORD holds the new
  // target or the value before it. The read carries the edge of the completion in its first
  // race field.
  task automatic check_either();
    longint completion;
    string outcome;
    completion = access_seen_first[access_next];
    if (reg_rdata === access_data[access_next]) begin
      outcome = "target";
    end else if (reg_rdata === access_alternate[access_next]) begin
      outcome = "previous value";
    end else begin
      outcome = "neither";
      mismatch($sformatf("read of %h after rst_n expected %h or %h observed %h", access_address[access_next],
                         access_data[access_next], access_alternate[access_next], reg_rdata));
    end
    $display("either: rst_n fell %0.3f ns after completion edge %0d, read of %h returned %h (%s)",
             (last_rst_fall_ps - completion * period_ps) / 1000.0, completion, access_address[access_next],
             reg_rdata, outcome);
  endtask

  // status shown from the rise of bist_done to 100 ns after the fall of rst_n
  task automatic show_status_near_reset();
    longint now_ps;
    now_ps = reg_cycle * 10000 + 3000;
    if (reg_rdata === '0 || bist_en !== 1'b1 || now_ps >= done_reset_fall_ps + 100000) begin
      return;
    end
    if (now_ps < done_reset_fall_ps) begin
      $display("BIST_STATUS %h at reg_clk cycle %0d, before rst_n fell", reg_rdata, reg_cycle);
    end else begin
      $display("BIST_STATUS %h at reg_clk cycle %0d, %0.1f ns after rst_n fell", reg_rdata, reg_cycle,
               (now_ps - done_reset_fall_ps) / 1000.0);
    end
  endtask

  task automatic complete_access();
    int kind;
    logic [31:0] low;
    logic [31:0] high;
    kind = access_kind[access_next];
    foreach (case_name[index]) begin
      if (clk_edge >= case_first[index] && clk_edge <= case_last[index]) begin
        case_checks[index]++;
      end
    end
    if (kind == 1 && access_address[access_next] == 8'h00 && !identifier_shown) begin
      $display("ID %h: block code %h, revision %0d.%0d", reg_rdata, reg_rdata[31:16], reg_rdata[15:8], reg_rdata[7:0]);
      identifier_shown = 1;
    end
    if (kind == 0 && access_address[access_next] == 8'h09) begin
      snapshot_acknowledged = 1;
      snapshot_ack_cycle = reg_cycle;
    end
    if ((access_flags[access_next] & RACE) != 0) begin
      check_race(kind);
      return;
    end
    if ((access_flags[access_next] & CUT) != 0) begin
      check_after_cut();
      return;
    end
    if ((access_flags[access_next] & EXACT) != 0 && access_cycles != 1) begin
      mismatch($sformatf("access to %h acknowledged after %0d reg_clk cycles, expected 1",
                         access_address[access_next], access_cycles));
    end
    if ((access_flags[access_next] & HOLD) != 0) begin
      if (!access_in_reset) begin
        mismatch($sformatf("access to %h was meant to start in the clk reset", access_address[access_next]));
      end else if (rst_n !== 1'b1 || reg_cycle * 10000 + 3000 <= last_rst_rise_ps) begin
        mismatch($sformatf("access to %h acknowledged before rst_n was released", access_address[access_next]));
      end
    end
    if ((access_flags[access_next] & EITHER) != 0) begin
      check_either();
      return;
    end
    // around the fall of bist_en the status may read as it was in BIST or as zero, never a mix
    if (kind == 1 && (access_flags[access_next] & DONE_OR_ZERO) != 0) begin
      if (reg_rdata !== access_data[access_next] && reg_rdata !== '0) begin
        mismatch($sformatf("read of %h expected %h or zero observed %h", access_address[access_next],
                           access_data[access_next], reg_rdata));
      end
      if ((access_flags[access_next] & NEAR_RESET) != 0) begin
        show_status_near_reset();
      end else begin
        status_reads++;
        if (access_after_bist && reg_rdata[16] === 1'b1) begin
          status_reads_after_fall++;
        end
      end
    end else if (kind == 1 && (reg_rdata & access_mask[access_next]) !== (access_data[access_next] & access_mask[access_next])) begin
      mismatch($sformatf("read of %h expected %h (mask %h) observed %h", access_address[access_next],
                         access_data[access_next], access_mask[access_next], reg_rdata));
    end
    if (kind == 2) begin
      low = track_at(snapshot_copy_edge, int'(access_data[access_next]));
      high = track_at(snapshot_copy_edge + 1, int'(access_data[access_next]));
      if (reg_rdata < low || reg_rdata > high) begin
        mismatch($sformatf("read of %h while counting expected %0d to %0d observed %0d",
                           access_address[access_next], low, high, reg_rdata));
      end
    end
  endtask

  task automatic issue_access();
    longint sample_ps;
    if (access_next >= access_kind.size() || clk_edge < access_edge[access_next]) begin
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      return;
    end
    if (access_latest[access_next] != 0 && clk_edge > access_latest[access_next]) begin
      mismatch($sformatf("access to %h issued at edge %0d, later than edge %0d that its timing needs",
                         access_address[access_next], clk_edge, access_latest[access_next]));
    end
    reg_req = 1'b1;
    reg_we = access_kind[access_next] == 0;
    reg_addr = access_address[access_next];
    reg_wdata = access_kind[access_next] == 0 ? access_data[access_next] : 32'h0;
    access_state = 1;
    access_cycles = 0;
    access_in_reset = rst_n === 1'b0;
    access_after_bist = bist_en === 1'b0;
    if (access_kind[access_next] == 0 && access_address[access_next] == 8'h09) begin
      snapshot_acknowledged = 0;
      snapshot_issue_cycle = reg_cycle;
    end
    // the copy takes the counts after the second or third clk edge past the reg_clk edge that samples the write
    if ((access_flags[access_next] & RANGE_SNAPSHOT) != 0) begin
      sample_ps = (reg_cycle + 1) * 10000 + 3000;
      if (sample_ps % period_ps == 0) begin
        mismatch("snapshot write sampled at a clk edge, so its copy edge is not defined");
      end
      snapshot_copy_edge = sample_ps / period_ps + 2;
    end
  endtask

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (loaded);
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      if (reg_rst_n !== 1'b1 && !reset_at_edge) begin
        reg_fall_cycle = reg_cycle - 1;
      end
      reset_at_edge = reg_rst_n !== 1'b1;
      #1;
      if (reg_rst_n !== 1'b1) begin
        // every edge that sees the reset clears the port, and no transfer completes in it
        if (reset_at_edge && reg_released && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
          mismatch($sformatf("reg_ack %b reg_rdata %h while reg_rst_n is low", reg_ack, reg_rdata));
        end
        if (access_state != 0) begin
          if ((access_flags[access_next] & ABORTABLE) == 0 && access_state == 1) begin
            mismatch($sformatf("access to %h cut by reg_rst_n", access_address[access_next]));
          end
          access_next++;
          access_state = 0;
        end
        reg_req = 1'b0;
        continue;
      end
      reg_released = 1;
      if (access_state == 2) begin
        if (reg_ack === 1'b1) begin
          mismatch("reg_ack high for more than one cycle");
        end
        access_next++;
        access_state = 0;
        issue_access();
        continue;
      end
      if (access_state == 1) begin
        access_cycles++;
        if (reg_ack === 1'b1) begin
          complete_access();
          access_state = 2;
        end else begin
          if (reg_rdata !== '0) begin
            mismatch($sformatf("reg_rdata %h without reg_ack", reg_rdata));
          end
          if (access_cycles > ACCESS_TIMEOUT) begin
            mismatch($sformatf("access to %h never acknowledged", access_address[access_next]));
            finish_run();
          end
        end
        continue;
      end
      if (reg_ack === 1'b1) begin
        mismatch("reg_ack without a request");
      end
      if (reg_rdata !== '0) begin
        mismatch($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      end
      issue_access();
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #((end_edge + 3000) * period_ns);
    mismatch("watchdog: the run did not reach its end");
    finish_run();
  end

endmodule
