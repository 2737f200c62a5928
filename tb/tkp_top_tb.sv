`timescale 1ns/1ps

// Self-checking bench of tkp_top against the reference model's cases
module tkp_top_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int WORD_DEPTH = 131072;
  localparam int EVENTS_DEPTH = 262144;
  localparam int EVENT_DEPTH = 1024;
  localparam int PRE_RESET_CYCLES = 480;
  localparam int PRE_RESET_LINK_CYCLES = 500;
  localparam int LAYER_MASK_CYCLE = PRE_RESET_CYCLES - 8;
  localparam logic [31:0] LAYER_MASK_PACKET = 32'h040001f7;
  localparam int RESET_CYCLES = 4;
  localparam int SAMPLE_CYCLES = 240;
  localparam int DRAIN_LIMIT = 8000;
  localparam int TAIL_CYCLES = 300;
  localparam int QUIET_CYCLES = 300;
  localparam real LINK_PERIOD_NS = 8.0;
  localparam real LINK_LAG_NS = 1.37;

  // The link side learns of a core reset through synchronizers, so words already on their way may still
  // leave for a few link cycles after rst_n falls. We allow that many before the abort word is due.
  localparam int ABORT_GRACE = 8;

  // A slice part may wait for its event to close in a late layer, which the cases keep to a few hundred
  // cycles. A record that takes no word for longer with ro_ready high will not end.
  localparam int RECORD_STALL_LIMIT = 1000;

  // Record parser states
  localparam int BETWEEN = 0;
  localparam int PART_HEADER = 1;
  localparam int PART_SAMPLES = 2;
  localparam int REPLY_DATA = 3;

  // Clocks and ports
  real period_ns = 8.333;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_clk = 1'b0;
  logic link_rst_n = 1'b1;
  logic [3:0] smp_valid = '0;
  logic [19:0] smp_data [0:3];
  logic [4:0] smp_pad [0:3];
  logic [4:0] smp_bin [0:3];
  logic cmd_valid = 1'b0;
  logic [7:0] cmd_data = '0;
  logic trg_valid;
  logic [15:0] trg_word;
  logic ro_valid;
  logic [31:0] ro_data;
  logic ro_last;
  logic ro_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Reset pins; in test mode the tester holds each reset low for as long as its synchronizer would
  logic [3:0] core_reset_history = '1;
  logic [2:0] link_reset_history = '1;
  logic rst_n_pin;
  logic link_rst_n_pin;

  assign rst_n_pin = rst_n && (!test_mode || &core_reset_history);
  assign link_rst_n_pin = link_rst_n && (!test_mode || &link_reset_history);

  tkp_top dut (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n_pin),
    .smp0_valid (smp_valid[0]),
    .smp0_data  (smp_data[0]),
    .smp0_pad   (smp_pad[0]),
    .smp0_bin   (smp_bin[0]),
    .smp1_valid (smp_valid[1]),
    .smp1_data  (smp_data[1]),
    .smp1_pad   (smp_pad[1]),
    .smp1_bin   (smp_bin[1]),
    .smp2_valid (smp_valid[2]),
    .smp2_data  (smp_data[2]),
    .smp2_pad   (smp_pad[2]),
    .smp2_bin   (smp_bin[2]),
    .smp3_valid (smp_valid[3]),
    .smp3_data  (smp_data[3]),
    .smp3_pad   (smp_pad[3]),
    .smp3_bin   (smp_bin[3]),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .trg_valid  (trg_valid),
    .trg_word   (trg_word),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files: element 0 holds the number of data lines
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_dir = "";
  logic [133:0] stim_mem [0:STIM_DEPTH];
  logic [32:0] link_mem [0:STIM_DEPTH];
  logic [32:0] trg_mem [0:WORD_DEPTH];
  logic [32:0] ro_mem [0:WORD_DEPTH];
  logic [32:0] events_mem [0:EVENTS_DEPTH];
  logic [32:0] replies_mem [0:WORD_DEPTH];
  int stim_count = 0;
  int link_count = 0;
  int trg_count = 0;
  int ro_count = 0;
  int events_count = 0;
  int replies_count = 0;
  bit events_mode = 1'b0;
  int events_base [0:1023];

  // Run state; cycle n is the one in which line n of the case is on the ports, and so for link cycles
  int cycle = -(PRE_RESET_CYCLES + 2 * RESET_CYCLES + 1);
  int link_cycle = -(PRE_RESET_LINK_CYCLES + 2 * RESET_CYCLES + 1);
  int errors = 0;
  int error_limit = 10;
  bit loaded = 1'b0;
  bit link_done = 1'b0;
  bit finished = 1'b0;
  int trg_index = 0;
  int ro_index = 0;
  int reply_index = 0;
  int link_quiet = 0;
  int link_words = 0;

  // Activity ahead of the case
  logic [31:0] noise_state = 32'h2545f491;
  logic [31:0] link_noise_state = 32'h6c078965;
  logic [7:0] packet [0:7];
  int packet_length = 0;

  // Core side protocol state; nothing is judged before the resets ahead of the case
  bit core_armed = 1'b0;
  bit link_armed = 1'b0;
  bit last_trg_valid = 1'b0;

  // Link side protocol state
  bit ro_edges_checked = 1'b0;
  realtime link_edge_ns = -1.0;
  bit last_link_in_reset = 1'b1;
  bit last_ro_valid = 1'b0;
  bit last_ro_ready = 1'b0;
  logic [32:0] last_ro_word = '0;
  bit core_reset_fell = 1'b0;
  bit core_abort_due = 1'b1;
  bit link_abort_due = 1'b1;
  int core_reset_age = ABORT_GRACE;
  int record_state = BETWEEN;
  int record_part = 0;
  int record_sample = 0;
  logic [7:0] record_number = '0;
  logic [7:0] record_nodata = '0;
  int record_stall = 0;
  logic [3:0] reply_target = '0;
  int records_seen = 0;
  int stored_parts_seen = 0;
  int aborts_seen = 0;
  bit record_bad [0:255];

  // Dropped table accesses, in runs that provoke them
  bit drops_run = 1'b0;
  int drops_pending = 0;
  int read_drops_total = 0;
  int write_drops_total = 0;
  logic [31:0] reply_header = '0;

  // Events as seen at the layer 0 sample port
  bit event_open = 1'b0;
  int event_position = 0;
  int event_total = 0;
  int epoch_first = 0;
  int trg_head = 0;
  int event_first [0:EVENT_DEPTH-1];
  int event_last [0:EVENT_DEPTH-1];
  int event_trg_cycle [0:EVENT_DEPTH-1];
  logic [7:0] event_number [0:EVENT_DEPTH-1];
  bit event_closed [0:EVENT_DEPTH-1];
  bit event_idle [0:EVENT_DEPTH-1];
  bit event_done [0:EVENT_DEPTH-1];
  bit event_ok [0:EVENT_DEPTH-1];
  bit event_dropped [0:EVENT_DEPTH-1];
  bit layer_open [1:3];
  int layer_position [1:3];
  int layer_closed [1:3];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic report_figures();
    int worst;
    bit any_idle;
    int best_start;
    int best_length;
    int run_start;
    int run_length;
    int checked;
    int span;
    worst = 0;
    any_idle = 1'b0;
    for (int e = 0; e < event_total && e < EVENT_DEPTH; e++) begin
      if (event_idle[e] && event_done[e] && !event_dropped[e]) begin
        any_idle = 1'b1;
        if (event_trg_cycle[e] - event_last[e] > worst) begin
          worst = event_trg_cycle[e] - event_last[e];
        end
      end
    end
    if (any_idle) begin
      $display("FIGURE trigger_latency_cycles %0d", worst);
    end

    // Longest stretch of back-to-back events
    if (test_name == "workload") begin
      best_start = 0;
      best_length = 0;
      run_start = 0;
      run_length = 0;
      for (int e = 0; e < event_total && e < EVENT_DEPTH; e++) begin
        if (!event_closed[e] || event_dropped[e]) begin
          run_length = 0;
        end else if (run_length > 0 && event_first[e] == event_last[e - 1] + 1) begin
          run_length++;
        end else begin
          run_start = e;
          run_length = 1;
        end
        if (run_length > best_length) begin
          best_start = run_start;
          best_length = run_length;
        end
      end
      if (best_length > 0) begin
        checked = 0;
        for (int e = best_start; e < best_start + best_length; e++) begin
          if (event_done[e] && event_ok[e] && !record_bad[event_number[e]]) begin
            checked++;
          end
        end
        span = event_last[best_start + best_length - 1] - event_first[best_start] + 1;
        $display("FIGURE samples_per_cycle %0.3f", real'(8 * SAMPLE_CYCLES * checked) / real'(span));
      end else begin
        $display("BENCH FAIL: the workload has no complete event");
        errors++;
      end
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (loaded && record_state == REPLY_DATA) begin
        fail("a reply still open at the end of the run");
      end else if (loaded && record_state != BETWEEN) begin
        fail($sformatf("event %0d: record still open in slice %0d's part at the end of the run", record_number, record_part));
      end
      $display("%0d trigger words, %0d link words, %0d event records with %0d stored parts, %0d abort words",
               trg_index, link_words, records_seen, stored_parts_seen, aborts_seen);
      if (loaded) begin
        report_figures();
      end
      if (drops_run) begin
        $display("%0d table reads and %0d table writes dropped", read_drops_total, write_drops_total);
        if (read_drops_total == 0) begin
          $display("BENCH FAIL: no table read was dropped, so the bursts no longer meet the matcher's lookups");
          errors++;
        end
        if (write_drops_total == 0) begin
          $display("BENCH FAIL: no table write was dropped, so no release holds a burst's first read back");
          errors++;
        end
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d link cycle %0d: %s", cycle, link_cycle, message);
    errors++;
    if (errors >= error_limit) begin
      finish_run();
    end
  endtask

  task automatic apply_stim(input logic [133:0] word);
    for (int k = 0; k < 4; k++) begin
      smp_data[k] = word[31 * k +: 20];
      smp_pad[k] = word[31 * k + 20 +: 5];
      smp_bin[k] = word[31 * k + 25 +: 5];
      smp_valid[k] = word[31 * k + 30];
    end
    cmd_data = word[131:124];
    cmd_valid = word[132];
    rst_n = word[133];
  endtask

  task automatic apply_link(input logic [32:0] word);
    ro_ready = word[0];
    link_rst_n = word[1];
  endtask

  function automatic bit outputs_complete();
    if (trg_index < trg_count) begin
      return 1'b0;
    end
    if (events_mode) begin
      return reply_index >= replies_count && record_state == BETWEEN && link_quiet >= QUIET_CYCLES;
    end
    return ro_index >= ro_count;
  endfunction

  // Expected sample word of a stored part, from events.mem
  task automatic check_sample(input logic [32:0] word);
    int base;
    int index;
    base = events_base[256 * record_part + int'(record_number)];
    if (base < 0) begin
      fail($sformatf("stored slice %0d part of event %0d, which events.mem does not hold", record_part, record_number));
      record_bad[record_number] = 1'b1;
    end else begin
      index = base + 1 + record_sample;
      if (word[31:0] != events_mem[index][31:0]) begin
        fail($sformatf("event %0d slice %0d sample word %0d: expected %h got %h",
                       record_number, record_part, record_sample, events_mem[index][31:0], word[31:0]));
        record_bad[record_number] = 1'b1;
      end
    end
  endtask

  function automatic logic [31:0] table_word_mask(input logic [3:0] target);
    return (target == 4'd6) ? 32'h0000ffff : 32'hffffffff;
  endfunction

  // Replies against replies.mem, where the link order is not fixed
  task automatic check_reply(input logic [32:0] word, input bit header);
    if (events_mode) begin
      // A table read that found the table queue full has no reply and counts in table_drop_count
      if (drops_run && header) begin
        while (reply_index + 2 <= replies_count && word != replies_mem[reply_index + 1]
               && replies_mem[reply_index + 1][27:24] inside {4'd5, 4'd6}) begin
          reply_index += 2;
          drops_pending++;
          read_drops_total++;
        end
        reply_header = word[31:0];
      end

      if (drops_run && !header && reply_header == {4'b1100, 4'd4, 8'h00, 16'd17}) begin
        if (word[31:0] != 32'(drops_pending)) begin
          fail($sformatf("table_drop_count reads %0d after %0d dropped table reads", word[31:0], drops_pending));
        end
        drops_pending = 0;
      end else if (reply_index >= replies_count) begin
        fail($sformatf("extra reply word %h after all %0d expected", word, replies_count));
      end else if (drops_run && !header && reply_header[27:24] inside {4'd5, 4'd6}
                   && word == (replies_mem[reply_index + 1] ^ {1'b0, table_word_mask(reply_header[27:24])})) begin
        // A table write that found the queue full left the old word, which these cases make its complement
        drops_pending++;
        write_drops_total++;
      end else if (word != replies_mem[reply_index + 1]) begin
        fail($sformatf("reply word %0d: expected %h got %h", reply_index, replies_mem[reply_index + 1], word));
      end
      reply_index++;
    end
  endtask

  // Structure of records on the link: slice parts in order, replies of two words, ro_last where a record ends
  task automatic parse_word(input logic [32:0] word);
    bit last;
    logic [31:0] data;
    last = word[32];
    data = word[31:0];
    case (record_state)
      BETWEEN: begin
        if (data[31:28] == 4'b1000) begin
          records_seen++;
          record_number = data[7:0];
          record_nodata = data[23:16];
          record_part = 0;
          record_sample = 0;
          if (data[27:26] != 2'd0 || data[24]) begin
            fail($sformatf("record starts with a bad slice 0 header %h", data));
            record_bad[record_number] = 1'b1;
          end
          if (data[25]) begin
            stored_parts_seen++;
            record_state = PART_SAMPLES;
          end else begin
            record_state = PART_HEADER;
            record_part = 1;
          end
          if (last) begin
            fail($sformatf("ro_last on the slice 0 header %h", data));
            record_state = BETWEEN;
          end
        end else if (data[31:28] == 4'b1100) begin
          reply_target = data[27:24];
          record_state = REPLY_DATA;
          check_reply(word, 1'b1);
          if (data[23:16] != 8'h00 || last) begin
            fail($sformatf("bad reply header %h last %b", data, last));
            record_state = BETWEEN;
          end
        end else begin
          fail($sformatf("word %h last %b where a record should start", data, last));
        end
      end
      PART_HEADER: begin
        if (data[31:28] != 4'b1000 || data[27:26] != record_part[1:0] || data[24] || data[7:0] != record_number) begin
          fail($sformatf("event %0d: slice %0d header expected, got %h", record_number, record_part, data));
          record_bad[record_number] = 1'b1;
        end else if (data[23:16] != record_nodata) begin
          fail($sformatf("event %0d: slice %0d header %h has nodata_count %0d, slice 0's has %0d",
                         record_number, record_part, data, data[23:16], record_nodata));
          record_bad[record_number] = 1'b1;
        end
        record_sample = 0;
        if (data[25]) begin
          stored_parts_seen++;
          record_state = PART_SAMPLES;
          if (last) begin
            fail($sformatf("event %0d: ro_last on a header with samples to follow", record_number));
            record_state = BETWEEN;
          end
        end else if (record_part == 3) begin
          record_state = BETWEEN;
          if (!last) begin
            fail($sformatf("event %0d: no ro_last at the end of the record", record_number));
            record_bad[record_number] = 1'b1;
          end
        end else begin
          record_part++;
          if (last) begin
            fail($sformatf("event %0d: ro_last inside the record, slice %0d header", record_number, record_part - 1));
            record_bad[record_number] = 1'b1;
            record_state = BETWEEN;
          end
        end
      end
      PART_SAMPLES: begin
        if (data[31]) begin
          fail($sformatf("event %0d slice %0d: word %h where sample word %0d should be", record_number, record_part, data, record_sample));
          record_bad[record_number] = 1'b1;
        end else if (events_mode) begin
          check_sample(word);
        end
        record_sample++;
        if (record_sample == SAMPLE_CYCLES) begin
          if (record_part == 3) begin
            record_state = BETWEEN;
            if (!last) begin
              fail($sformatf("event %0d: no ro_last at the end of the record", record_number));
              record_bad[record_number] = 1'b1;
            end
          end else begin
            record_part++;
            record_state = PART_HEADER;
          end
        end
        if (last && record_state != BETWEEN) begin
          fail($sformatf("event %0d: ro_last inside slice %0d part", record_number, record_part));
          record_bad[record_number] = 1'b1;
          record_state = BETWEEN;
        end
      end
      default: begin
        check_reply(word, 1'b0);
        if (!last) begin
          fail($sformatf("reply data %h without ro_last", data));
        end else if (reply_target <= 4'd4 && data[31:8] != 24'd0) begin
          fail($sformatf("reply data %h from target %0d is wider than a byte", data, reply_target));
        end else if (reply_target == 4'd6 && data[31:16] != 16'd0) begin
          fail($sformatf("reply data %h from the likelihood table is wider than 16 bits", data));
        end
        record_state = BETWEEN;
      end
    endcase
  endtask

  // Case files; a problem with them ends the run before any stimulus
  task automatic load_case(output bit ok);
    ok = 1'b0;
    if (!file_present({case_dir, "/stim.mem"}) || !file_present({case_dir, "/link.mem"}) || !file_present({case_dir, "/trg.mem"})) begin
      fail({"missing stim.mem, link.mem or trg.mem in ", case_dir});
      return;
    end
    $readmemh({case_dir, "/stim.mem"}, stim_mem);
    $readmemh({case_dir, "/link.mem"}, link_mem);
    $readmemh({case_dir, "/trg.mem"}, trg_mem);
    stim_count = int'(stim_mem[0]);
    link_count = int'(link_mem[0]);
    trg_count = int'(trg_mem[0]);
    if (file_present({case_dir, "/ro.mem"})) begin
      $readmemh({case_dir, "/ro.mem"}, ro_mem);
      ro_count = int'(ro_mem[0]);
    end else if (file_present({case_dir, "/events.mem"}) && file_present({case_dir, "/replies.mem"})) begin
      $readmemh({case_dir, "/events.mem"}, events_mem);
      $readmemh({case_dir, "/replies.mem"}, replies_mem);
      events_mode = 1'b1;
      events_count = int'(events_mem[0]);
      replies_count = int'(replies_mem[0]);
    end else begin
      fail({"neither ro.mem nor events.mem with replies.mem in ", case_dir});
      return;
    end
    if (stim_count < 1 || stim_count > STIM_DEPTH || link_count > STIM_DEPTH || trg_count > WORD_DEPTH
        || ro_count > WORD_DEPTH || events_count > EVENTS_DEPTH || replies_count > WORD_DEPTH) begin
      fail($sformatf("bad line counts stim %0d link %0d trg %0d ro %0d events %0d replies %0d",
                     stim_count, link_count, trg_count, ro_count, events_count, replies_count));
      return;
    end

    // Blocks of events.mem: {8'h00, number} and the four parts' sample words, or {slice, number} and one part's
    if (events_mode) begin
      if (events_count % (4 * SAMPLE_CYCLES + 1) == 0 && blocks_fit(4 * SAMPLE_CYCLES + 1, 8)) begin
        for (int base = 1; base <= events_count; base += 4 * SAMPLE_CYCLES + 1) begin
          for (int k = 0; k < 4; k++) begin
            events_base[256 * k + int'(events_mem[base][7:0])] = base + k * SAMPLE_CYCLES;
          end
        end
      end else if (events_count % (SAMPLE_CYCLES + 1) == 0 && blocks_fit(SAMPLE_CYCLES + 1, 10)) begin
        for (int base = 1; base <= events_count; base += SAMPLE_CYCLES + 1) begin
          events_base[int'(events_mem[base][9:0])] = base;
        end
      end else begin
        fail($sformatf("events.mem: %0d lines, not whole blocks of %0d or %0d lines", events_count,
                       4 * SAMPLE_CYCLES + 1, SAMPLE_CYCLES + 1));
        return;
      end
      $display("events.mem: %0d lines; replies.mem: %0d replies", events_count, replies_count / 2);
    end
    ok = 1'b1;
  endtask

  function automatic bit blocks_fit(input int block, input int key_bits);
    for (int base = 1; base <= events_count; base += block) begin
      if ((events_mem[base] >> key_bits) != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Pseudo-random sources for the activity ahead of the case
  task automatic next_noise(output logic [31:0] value);
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    value = noise_state;
  endtask

  task automatic next_link_noise(output logic [31:0] value);
    link_noise_state = link_noise_state ^ (link_noise_state << 13);
    link_noise_state = link_noise_state ^ (link_noise_state >> 17);
    link_noise_state = link_noise_state ^ (link_noise_state << 5);
    value = link_noise_state;
  endtask

  // A random command packet of any kind, malformed ones included
  task automatic random_packet();
    logic [31:0] draw;
    logic [31:0] data;
    next_noise(draw);
    next_noise(data);
    case (draw[2:0])
      3'd0, 3'd1: begin
        packet[0] = draw[3] ? 8'h07 : {6'd0, draw[5:4]};
        packet[1] = 8'h00;
        packet[2] = {1'b0, data[6:0]};
        packet[3] = data[15:8];
        packet_length = 4;
      end
      3'd2: begin
        packet[0] = 8'h04;
        packet[1] = 8'h00;
        packet[2] = {4'd0, draw[4], 1'b0, draw[6:5]};
        packet[3] = data[7:0];
        packet_length = 4;
      end
      3'd3: begin
        packet[0] = 8'h05;
        packet[1] = {7'd0, draw[4]};
        packet[2] = draw[15:8];
        packet[3] = data[31:24];
        packet[4] = data[23:16];
        packet[5] = data[15:8];
        packet[6] = data[7:0];
        packet_length = 7;
      end
      3'd4: begin
        packet[0] = 8'h06;
        packet[1] = 8'h00;
        packet[2] = draw[15:8];
        packet[3] = data[15:8];
        packet[4] = data[7:0];
        packet_length = 5;
      end
      3'd5: begin
        packet[0] = {4'h1, 1'b0, draw[6:4] == 3'd7 ? 3'd4 : draw[6:4]};
        packet[1] = {7'd0, draw[7]};
        packet[2] = data[7:0];
        packet_length = 3;
      end
      3'd6: begin
        packet[0] = {7'b0010000, draw[3]};
        packet[1] = {6'd0, draw[5:4]};
        packet_length = 2;
      end
      default: begin
        for (int b = 0; b < 8; b++) begin
          packet[b] = data[8 * (b % 4) +: 8] ^ draw[15:8];
        end
        packet_length = 1 + int'(draw[5:3]) % 6;
      end
    endcase
  endtask

  // Before the resets ahead of the case we run events, command packets of every kind and link stalls,
  // so that any state the resets leave alone shows up in the checked part of the run
  task automatic pre_reset_activity();
    logic [31:0] control;
    logic [31:0] data;
    int position;
    int packet_index;
    position = 0;
    packet_index = 0;
    packet_length = 0;
    for (int n = 0; n < PRE_RESET_CYCLES; n++) begin
      next_noise(control);

      // Samples in order on all layers, with some idle cycles, from a few cycles after the reset
      for (int k = 0; k < 4; k++) begin
        next_noise(data);
        smp_valid[k] = n >= 8 && control[2:0] != 3'd0;
        smp_bin[k] = 5'(position / 12);
        smp_pad[k] = 5'(2 * (position % 12));
        smp_data[k] = data[19:0];
      end
      if (smp_valid[0]) begin
        position = (position + 1) % SAMPLE_CYCLES;
      end

      // Command packets, one idle cycle between them. The last sets every layer_mask bit, which the
      // resets ahead of the case must clear.
      if (n >= LAYER_MASK_CYCLE - 16) begin
        cmd_valid = n >= LAYER_MASK_CYCLE && n < LAYER_MASK_CYCLE + 4;
        cmd_data = cmd_valid ? LAYER_MASK_PACKET[8 * (LAYER_MASK_CYCLE + 3 - n) +: 8] : 8'h00;
      end else if (packet_index < packet_length) begin
        cmd_valid = 1'b1;
        cmd_data = packet[packet_index];
        packet_index++;
      end else if (!cmd_valid && control[6:3] == 4'd0) begin
        random_packet();
        cmd_valid = 1'b1;
        cmd_data = packet[0];
        packet_index = 1;
      end else begin
        cmd_valid = 1'b0;
      end
      @(posedge clk);
      #1;
    end
    apply_stim(134'd0);
  endtask

  // Clocks
  initial begin
    real next_edge_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end

    // Edges on absolute times, so that rounding to the time precision does not add up
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns = next_edge_ns + period_ns / 2.0;
      #(next_edge_ns - $realtime);
      clk = ~clk;
    end
  end

  // The model puts the link edge of link line 0 1.37 ns after the clk edge of line 0, and so do we
  initial begin
    real link_period_plusarg;
    real offset_ns;
    if (!$value$plusargs("period_ns=%f", link_period_plusarg)) begin
      link_period_plusarg = 8.333;
    end
    offset_ns = LINK_LAG_NS + link_period_plusarg / 2.0 + real'(PRE_RESET_CYCLES + 2 * RESET_CYCLES + 1) * link_period_plusarg
                - real'(PRE_RESET_LINK_CYCLES + 2 * RESET_CYCLES + 1) * LINK_PERIOD_NS;
    while (offset_ns < 0.5) begin
      offset_ns = offset_ns + LINK_PERIOD_NS;
    end
    while (offset_ns >= 0.5 + LINK_PERIOD_NS) begin
      offset_ns = offset_ns - LINK_PERIOD_NS;
    end
    #(offset_ns);
    forever begin
      link_clk = ~link_clk;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // The core leaves reset on the third clk edge after rst_n rises and the link domain on the second
  // link_clk edge. Test mode bypasses both synchronizers, so we release the pins that much later, in
  // the middle of a cycle, and every case keeps its timing.
  always @(negedge clk) begin
    core_reset_history = {core_reset_history[2:0], rst_n};
  end

  always @(negedge link_clk) begin
    link_reset_history = {link_reset_history[1:0], link_rst_n};
  end

  always @(posedge link_clk) begin
    link_cycle = link_cycle + 1;
  end

  always @(negedge rst_n) begin
    core_reset_fell = 1'b1;
  end

  // Watchdog on simulated time, in case the drain loop below never runs out
  initial begin
    real core_ns;
    real link_ns;
    wait (loaded);
    core_ns = real'(PRE_RESET_CYCLES + 2 * RESET_CYCLES + 1 + stim_count + DRAIN_LIMIT + TAIL_CYCLES + 100) * period_ns;
    link_ns = real'(PRE_RESET_LINK_CYCLES + 2 * RESET_CYCLES + 1 + link_count + 100) * LINK_PERIOD_NS + real'(DRAIN_LIMIT + TAIL_CYCLES) * period_ns;
    #(core_ns > link_ns ? core_ns : link_ns);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

  // Core side stimulus and the end of the run
  initial begin
    logic [133:0] idle_word;
    bit case_ok;
    for (int k = 0; k < 4; k++) begin
      smp_data[k] = '0;
      smp_pad[k] = '0;
      smp_bin[k] = '0;
    end
    for (int n = 0; n < 1024; n++) begin
      events_base[n] = -1;
    end
    for (int n = 0; n < 256; n++) begin
      record_bad[n] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 10;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if ($test$plusargs("test_mode=1")) begin
      test_mode = 1'b1;
    end
    if ($test$plusargs("table_drops")) begin
      drops_run = 1'b1;
    end
    case_dir = {case_root, "/top/", test_name};
    $display("run %s from %s%s", test_name, case_dir, test_mode ? " in test mode" : "");

    load_case(case_ok);
    if (!case_ok) begin
      finish_run();
      wait (1'b0);
    end
    loaded = 1'b1;
    $display("stim %0d cycles, link %0d cycles, expecting %0d trigger words and %0d link words besides abort words",
             stim_count, link_count, trg_count, events_mode ? replies_count : ro_count);

    // Reset, activity, reset again, then one case line before each rising edge. The first fall of rst_n
    // also reaches flops behind a closed clock gate, which would not see a reset held low from the start.
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    pre_reset_activity();
    core_armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    for (int line = 1; line <= stim_count; line++) begin
      apply_stim(stim_mem[line]);
      @(posedge clk);
      #1;
    end

    // Idle inputs, reset as in the last line
    idle_word = stim_mem[stim_count];
    for (int k = 0; k < 4; k++) begin
      idle_word[31 * k + 30] = 1'b0;
    end
    idle_word[132] = 1'b0;
    apply_stim(idle_word);

    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && !(link_done && outputs_complete()); wait_cycles++) begin
      @(posedge clk);
    end
    if (!(link_done && outputs_complete())) begin
      fail($sformatf("watchdog: %0d of %0d trigger words, %0d of %0d link words, %0d of %0d reply words arrived, record state %0d, link stimulus %0s",
                     trg_index, trg_count, ro_index, ro_count, reply_index, replies_count, record_state, link_done ? "done" : "not done"));
    end else begin
      repeat (TAIL_CYCLES) @(posedge clk);
    end
    finish_run();
  end

  // Link side stimulus; after its last line the link keeps that line
  initial begin
    logic [31:0] draw;
    wait (loaded);
    @(posedge link_clk);
    #1;
    link_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge link_clk);
    #1;
    link_rst_n = 1'b1;
    ro_edges_checked = 1'b1;
    for (int n = 0; n < PRE_RESET_LINK_CYCLES; n++) begin
      next_link_noise(draw);
      ro_ready = draw[0] | draw[1];
      @(posedge link_clk);
      #1;
    end
    ro_ready = 1'b0;
    link_rst_n = 1'b0;
    link_armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge link_clk);
    #1;
    for (int line = 1; line <= link_count; line++) begin
      apply_link(link_mem[line]);
      @(posedge link_clk);
      #1;
    end
    if (link_count == 0) begin
      apply_link(33'b11);
    end
    link_done = 1'b1;
  end

  // Core side monitor: we sample half a cycle before each rising edge
  always @(negedge clk) begin
    // No trigger word in reset, from the first reset on
    if (!rst_n && trg_valid) begin
      fail($sformatf("trg_valid in core reset, word %h", trg_word));
    end

    if (!core_armed) begin
      last_trg_valid = 1'b0;
    end else if (!rst_n) begin
      // Events still in flight are lost, and numbering starts again
      for (int e = trg_head; e < event_total && e < EVENT_DEPTH; e++) begin
        event_dropped[e] = 1'b1;
      end
      trg_head = event_total;
      epoch_first = event_total;
      event_open = 1'b0;
      layer_open = '{default: 1'b0};
      layer_closed = '{default: event_total};
      last_trg_valid = 1'b0;
    end else begin
      // Trigger words, one cycle each
      if (trg_valid && last_trg_valid) begin
        fail("trg_valid high in two cycles in a row");
      end
      if (trg_valid) begin
        if (trg_head >= event_total || trg_head >= EVENT_DEPTH || !event_closed[trg_head]) begin
          fail($sformatf("trigger word %h with no closed event waiting for it", trg_word));
        end

        // The matcher waits for every layer, masked or not
        for (int k = 1; k < 4; k++) begin
          if (trg_head < event_total && layer_closed[k] <= trg_head) begin
            fail($sformatf("trigger word %h before layer %0d closed its event", trg_word, k));
          end
        end

        if (trg_index >= trg_count) begin
          fail($sformatf("extra trigger word %h after all %0d expected", trg_word, trg_count));
        end else if (trg_word != trg_mem[trg_index + 1][15:0]) begin
          fail($sformatf("trigger word %0d: expected %h got %h", trg_index, trg_mem[trg_index + 1][15:0], trg_word));
          if (trg_head < EVENT_DEPTH) begin
            event_ok[trg_head] = 1'b0;
          end
        end
        trg_index++;
        if (trg_head < event_total && trg_head < EVENT_DEPTH) begin
          event_done[trg_head] = 1'b1;
          event_trg_cycle[trg_head] = cycle;
          trg_head++;
        end
      end
      last_trg_valid = trg_valid;

      // Event tracking at the layer 0 sample port
      if (smp_valid[0]) begin
        if (!event_open) begin
          if (smp_bin[0] == 5'd0 && smp_pad[0] == 5'd0) begin
            event_open = 1'b1;
            event_position = 1;
            if (event_total < EVENT_DEPTH) begin
              event_first[event_total] = cycle;
              event_number[event_total] = 8'(event_total - epoch_first);
              event_idle[event_total] = (trg_head == event_total);
              event_ok[event_total] = 1'b1;
              event_closed[event_total] = 1'b0;
              event_done[event_total] = 1'b0;
              event_dropped[event_total] = 1'b0;
            end
            event_total++;
          end
        end else begin
          event_position++;
          if (event_position == SAMPLE_CYCLES) begin
            event_open = 1'b0;
            if (event_total <= EVENT_DEPTH) begin
              event_last[event_total - 1] = cycle;
              event_closed[event_total - 1] = 1'b1;
            end
          end
        end
      end

      // An event whose other layers close later counts from the last of them
      for (int k = 1; k < 4; k++) begin
        if (smp_valid[k] && !layer_open[k]) begin
          layer_open[k] = smp_bin[k] == 5'd0 && smp_pad[k] == 5'd0;
          layer_position[k] = 1;
        end else if (smp_valid[k]) begin
          layer_position[k]++;
          if (layer_position[k] == SAMPLE_CYCLES) begin
            layer_open[k] = 1'b0;
            layer_closed[k]++;
            if (event_total > 0 && event_total <= EVENT_DEPTH && cycle > event_last[event_total - 1]) begin
              event_last[event_total - 1] = cycle;
            end
          end
        end
      end
    end
  end

  // The link outputs move only on rising link_clk edges while the link is out of reset. A core
  // reset must reach them through the link domain's own flops, never through an asynchronous clear.
  always @(posedge link_clk) begin
    link_edge_ns = $realtime;
  end

  always @(ro_valid or ro_data or ro_last) begin
    if (ro_edges_checked && link_rst_n_pin && $realtime != link_edge_ns) begin
      fail($sformatf("ro_valid %b ro_last %b ro_data %h changed at %0.3f ns, off a link_clk edge (rst_n %b)",
                     ro_valid, ro_last, ro_data, $realtime, rst_n_pin));
    end
  end

  // Link side monitor
  always @(negedge link_clk) begin
    logic [32:0] ro_word;
    bit abort_due;
    bit is_abort;
    ro_word = {ro_last, ro_data};

    // A core reset asks for an abort word once the link side can know of it
    if (core_reset_fell) begin
      core_reset_fell = 1'b0;
      core_abort_due = 1'b1;
      core_reset_age = 0;
    end else if (core_reset_age < ABORT_GRACE) begin
      core_reset_age++;
    end

    // No link word in link reset, from the first reset on
    if (!link_rst_n && ro_valid) begin
      fail($sformatf("ro_valid in link reset, word %h", ro_word));
    end

    if (!link_armed) begin
      last_link_in_reset = 1'b1;
    end else if (!link_rst_n) begin
      link_abort_due = 1'b1;
      last_link_in_reset = 1'b1;
      last_ro_valid = 1'b0;
      link_quiet = 0;
    end else begin
      // A held word stays until its transfer, unless a reset ends it
      if (!last_link_in_reset && last_ro_valid && !last_ro_ready && core_reset_age >= ABORT_GRACE
          && (!ro_valid || ro_word != last_ro_word)) begin
        fail($sformatf("link word %h withdrawn or changed to %b/%h before its transfer", last_ro_word, ro_valid, ro_word));
      end

      if (ro_valid && ro_ready) begin
        link_quiet = 0;
        link_words++;

        // Reply data may look like an abort word, so we take it as one there only with a reset behind it
        abort_due = link_abort_due || (core_abort_due && core_reset_age >= ABORT_GRACE);
        if (record_state == REPLY_DATA) begin
          is_abort = ro_data[31:28] == 4'b1010 && ro_data[27:2] == '0 && ro_last && (core_abort_due || link_abort_due);
        end else begin
          is_abort = ro_data[31:28] == 4'b1010;
        end

        // Against the expected stream; an abort word that the stream does not hold is left to the rules below
        if (!events_mode && (!is_abort || (ro_index < ro_count && ro_mem[ro_index + 1][31:28] == 4'b1010))) begin
          if (ro_index >= ro_count) begin
            fail($sformatf("extra link word %h after all %0d expected", ro_word, ro_count));
          end else if (ro_word != ro_mem[ro_index + 1]) begin
            fail($sformatf("link word %0d: expected %h got %h", ro_index, ro_mem[ro_index + 1], ro_word));
            if (record_state != BETWEEN) begin
              record_bad[record_number] = 1'b1;
            end
          end
          ro_index++;
        end

        // Abort words come first after a reset, and only then
        if (is_abort) begin
          aborts_seen++;
          if (ro_data[27:2] != '0 || !ro_last || ro_data[1:0] == 2'b00) begin
            fail($sformatf("malformed abort word %h last %b", ro_data, ro_last));
          end
          if ((ro_data[1] && !core_abort_due) || (ro_data[0] && !link_abort_due)) begin
            fail($sformatf("abort word %h names a reset that did not happen", ro_data));
          end
          if (link_abort_due && !ro_data[0]) begin
            fail($sformatf("abort word %h after a link reset without its link_reset bit", ro_data));
          end
          if (core_abort_due && core_reset_age >= ABORT_GRACE && !ro_data[1]) begin
            fail($sformatf("abort word %h after a core reset without its core_reset bit", ro_data));
          end
          if (ro_data[1]) begin
            core_abort_due = 1'b0;
          end
          if (ro_data[0]) begin
            link_abort_due = 1'b0;
          end
          if (record_state != BETWEEN) begin
            record_bad[record_number] = 1'b1;
          end
          record_state = BETWEEN;
        end else begin
          if (abort_due) begin
            fail($sformatf("link word %h where an abort word is due (core %b link %b)", ro_word, core_abort_due, link_abort_due));
            core_abort_due = 1'b0;
            link_abort_due = 1'b0;
          end
          parse_word(ro_word);
        end
      end else if (link_quiet < QUIET_CYCLES) begin
        link_quiet++;
      end

      // Record under way with the link taking words
      if (record_state == BETWEEN || record_state == REPLY_DATA || (ro_valid && ro_ready) || core_abort_due || !rst_n_pin) begin
        record_stall = 0;
      end else if (ro_ready) begin
        record_stall++;
        if (record_stall == RECORD_STALL_LIMIT) begin
          fail($sformatf("event %0d: record stalled in slice %0d's part, no word in %0d link cycles with ro_ready high",
                         record_number, record_part, RECORD_STALL_LIMIT));
          finish_run();
        end
      end

      last_link_in_reset = 1'b0;
      last_ro_valid = ro_valid;
      last_ro_ready = ro_ready;
      last_ro_word = ro_word;
    end
  end

endmodule
