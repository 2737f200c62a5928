`timescale 1ns/1ps

// Unit bench of tkp_readout_fifo under random traffic and resets of one domain at a time
module tkp_readout_fifo_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINK_PERIOD_NS = 8.0;
  localparam real LINK_PHASE_NS = 3.071;
  localparam real EDGE_CLEARANCE_NS = 0.25;
  localparam int RESETS = 400;
  localparam int WORDS = 1 << 20;
  localparam int ERROR_LIMIT = 20;

  // A core reset reaches the link side through a two-stage synchronizer and one more flop, so a word
  // may still leave on the first few link edges after rst_n falls
  localparam int CORE_RESET_GRACE = 4;
  localparam int LINK_LOAD_WAIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic write_last = 1'b0;
  logic space_ok;
  logic link_up;
  logic link_was_reset;
  logic ro_valid;
  logic [31:0] ro_data;
  logic ro_last;
  logic ro_ready = 1'b0;

  tkp_readout_fifo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_last     (write_last),
    .space_ok       (space_ok),
    .link_up        (link_up),
    .link_was_reset (link_was_reset),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready)
  );

  int errors = 0;
  bit checking = 1'b0;
  bit traffic_done = 1'b0;

  task automatic fail(input string message);
    $display("%0.3f ns: %s", $realtime, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // Clocks, on absolute edge times
  initial begin
    real next_edge_ns;
    next_edge_ns = 0.0;
    forever begin
      next_edge_ns = next_edge_ns + CORE_PERIOD_NS / 2.0;
      #(next_edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real next_edge_ns;
    next_edge_ns = LINK_PHASE_NS;
    forever begin
      #(next_edge_ns - $realtime);
      link_clk = ~link_clk;
      next_edge_ns = next_edge_ns + LINK_PERIOD_NS / 2.0;
    end
  end

  function automatic bit near_edge(input real time_ns, input real phase_ns, input real period_ns);
    real offset;
    offset = time_ns - phase_ns;
    offset = offset - (period_ns / 2.0) * $floor(offset / (period_ns / 2.0));
    return offset < EDGE_CLEARANCE_NS || offset > period_ns / 2.0 - EDGE_CLEARANCE_NS;
  endfunction

  // Waits about delay_ns, then on to a time clear of every edge of both clocks
  task automatic wait_off_edges(input real delay_ns);
    real target;
    target = $realtime + delay_ns;
    while (near_edge(target, 0.0, CORE_PERIOD_NS) || near_edge(target, LINK_PHASE_NS, LINK_PERIOD_NS)) begin
      target = target + 0.37;
    end
    #(target - $realtime);
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'($urandom % 10000) / 10000.0;
  endfunction

  // Outputs move on their own clock's rising edges only
  realtime clk_edge_ns = -1.0;
  realtime link_edge_ns = -1.0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end

  always @(posedge link_clk) begin
    link_edge_ns = $realtime;
  end

  always @(space_ok or link_up or link_was_reset) begin
    if (checking && rst_n && $realtime != clk_edge_ns) begin
      fail($sformatf("space_ok %b link_up %b link_was_reset %b changed off a clk edge (link_rst_n %b)",
                     space_ok, link_up, link_was_reset, link_rst_n));
    end
  end

  always @(ro_valid or ro_data or ro_last) begin
    if (checking && link_rst_n && $realtime != link_edge_ns) begin
      fail($sformatf("ro_valid %b ro_last %b ro_data %h changed off a link_clk edge (rst_n %b)",
                     ro_valid, ro_last, ro_data, rst_n));
    end
  end

  // Scoreboard
  // Word n carries n in ro_data[19:0]. A word may come out only if the core side saw the link up
  // when it was written and no reset has come between, and then it must come out.
  logic [32:0] written [0:WORDS-1];
  bit allowed [0:WORDS-1];
  int next_word = 0;
  int last_out = -1;
  int reset_boundary = 0;
  int grace_edges = 0;
  bit link_down_seen = 1'b1;
  bit link_back = 1'b1;
  int words_out = 0;
  int words_lost = 0;
  int core_resets = 0;
  int link_resets = 0;
  int full_link_resets = 0;
  int busy_core_resets = 0;

  always @(negedge rst_n) begin
    if (checking) begin
      core_resets++;
      busy_core_resets += ro_valid;
      reset_boundary = next_word;
      link_down_seen = 1'b0;
      link_back = 1'b0;
      grace_edges = CORE_RESET_GRACE;
    end
  end

  always @(negedge link_rst_n) begin
    if (checking) begin
      link_resets++;
      full_link_resets += !space_ok;
      reset_boundary = next_word;
      link_down_seen = 1'b0;
      link_back = 1'b0;
      grace_edges = 0;
    end
  end

  // Writes
  always @(posedge clk) begin
    if (!link_down_seen && (!rst_n || !link_up)) begin
      link_down_seen = 1'b1;
    end else if (link_down_seen && !link_back && rst_n && link_up) begin
      link_back = 1'b1;
    end
    if (rst_n && write_valid) begin
      if (write_data[19:0] != 20'(next_word)) begin
        fail($sformatf("bench: write of word %0d carries %0d", next_word, write_data[19:0]));
      end
      written[next_word] = {write_last, write_data};
      allowed[next_word] = link_up && link_back;
      next_word++;
    end
  end

  // Reads
  int link_quiet_edges = 0;

  always @(posedge link_clk) begin
    int word;
    if (grace_edges > 0) begin
      grace_edges--;
    end
    if (checking && link_rst_n && ro_valid && link_quiet_edges < LINK_LOAD_WAIT) begin
      fail($sformatf("word %h loaded %0d link_clk edges after the link reset", ro_data, link_quiet_edges));
    end
    if (!link_rst_n) begin
      link_quiet_edges = 0;
    end else if (link_quiet_edges < LINK_LOAD_WAIT) begin
      link_quiet_edges++;
    end
    if (checking && link_rst_n && ro_valid && ro_ready) begin
      word = int'(ro_data[19:0]);
      words_out++;
      if (word >= next_word || written[word] != {ro_last, ro_data}) begin
        fail($sformatf("word %h last %b was never written", ro_data, ro_last));
      end else if (word <= last_out) begin
        fail($sformatf("word %0d after word %0d: out of order or repeated", word, last_out));
      end else if (!allowed[word]) begin
        fail($sformatf("word %0d was written while the core side saw the link down or not yet back", word));
      end else if (word < reset_boundary && grace_edges == 0) begin
        fail($sformatf("word %0d, written before the last reset, came out after it", word));
      end else begin
        for (int skipped = last_out + 1; skipped < word; skipped++) begin
          if (allowed[skipped] && skipped >= reset_boundary) begin
            fail($sformatf("word %0d lost without a reset after it", skipped));
            break;
          end
          words_lost += allowed[skipped];
        end
        last_out = word;
      end
    end
  end

  // Core side traffic: write_valid follows space_ok three cycles late, as the merger's words in flight do
  initial begin
    logic [2:0] space_seen;
    int rate;
    space_seen = '0;
    rate = 70;
    wait (checking);
    while (!traffic_done) begin
      @(posedge clk);
      #0.7;
      space_seen = {space_seen[1:0], space_ok && rst_n};
      if ($urandom % 400 == 0) begin
        rate = $urandom % 101;
      end
      write_valid = rst_n && space_seen[2] && ($urandom % 100 < rate);
      write_data = {12'($urandom), 20'(next_word)};
      write_last = $urandom % 5 == 0;
    end
    write_valid = 1'b0;
  end

  // Link side: ro_ready runs in spells of mostly high, random and mostly low
  initial begin
    int rate;
    rate = 50;
    forever begin
      @(posedge link_clk);
      #0.9;
      if ($urandom % 150 == 0) begin
        rate = ($urandom % 3 == 0) ? 5 : ($urandom % 2 == 0) ? 50 : 95;
      end
      ro_ready = traffic_done || ($urandom % 100 < rate);
    end
  end

  // Resets of one domain alone, each waiting for a word on the link or for the FIFO to fill
  task automatic core_reset();
    if ($urandom % 2 == 0) begin
      for (int n = 0; n < 4000 && !ro_valid; n++) begin
        #1;
      end
    end
    wait_off_edges(random_ns(0.5, 60.0));
    if (!link_rst_n) begin
      return;
    end
    rst_n = 1'b0;
    wait_off_edges(random_ns(2.5, 12.0) * CORE_PERIOD_NS);
    rst_n = 1'b1;
  endtask

  task automatic link_reset();
    if ($urandom % 2 == 0) begin
      for (int n = 0; n < 4000 && space_ok; n++) begin
        #1;
      end
    end
    wait_off_edges(random_ns(0.5, 60.0));
    if (!rst_n) begin
      return;
    end
    link_rst_n = 1'b0;
    wait_off_edges(random_ns(2.5, 12.0) * LINK_PERIOD_NS);
    link_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    $display("%0d words written, %0d out, %0d lost to resets; %0d core resets (%0d with a word offered), %0d link resets (%0d with the FIFO full)",
             next_word, words_out, words_lost, core_resets, busy_core_resets, link_resets, full_link_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  endtask

  initial begin
    wait_off_edges(30.0);
    rst_n = 1'b1;
    wait_off_edges(20.0);
    link_rst_n = 1'b1;
    wait_off_edges(20.0 * CORE_PERIOD_NS);
    checking = 1'b1;

    for (int n = 0; n < RESETS; n++) begin
      wait_off_edges(random_ns(200.0, 2500.0));
      if ($urandom % 2 == 0) begin
        core_reset();
      end else begin
        link_reset();
      end
    end

    // Every word written since the last reset must come out
    wait_off_edges(500.0);
    traffic_done = 1'b1;
    wait_off_edges(100.0 * CORE_PERIOD_NS);
    for (int word = last_out + 1; word < next_word; word++) begin
      if (allowed[word] && word >= reset_boundary) begin
        fail($sformatf("word %0d never came out", word));
        break;
      end
    end
    if (core_resets == 0 || link_resets == 0 || busy_core_resets == 0 || full_link_resets == 0) begin
      fail("the resets did not meet a word on the link and a full FIFO");
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(real'(RESETS) * 12000.0 + 20000.0);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

endmodule

// Behavioural model of the kit's latch-based clock gate, for Icarus
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
