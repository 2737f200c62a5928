`timescale 1ns/1ps
// Four-state reset check of tkp_top
module reset_tkp_top_tb;

  localparam real CORE_HALF_PERIOD = 4.1665;
  localparam real LINK_HALF_PERIOD = 4.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECKED_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 150;
  localparam int REPLY_CYCLES = 300;
  localparam logic [7:0] REGISTER1_WRITTEN = 8'hf3;
  localparam logic [7:0] REGISTER1_RESET = 8'h03;

  logic        clk;
  logic        link_clk;
  logic        rst_n;
  logic        link_rst_n;
  logic        trg_valid;
  logic [15:0] trg_word;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic [19:0] scan_out;

  // Idle until the register 1 step
  logic        smp_valid = 1'b0;
  logic [19:0] smp_data = 20'd0;
  logic [4:0]  smp_pad = 5'd0;
  logic [4:0]  smp_bin = 5'd0;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_data = 8'd0;
  logic        ro_ready = 1'b0;

  tkp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .smp0_valid (smp_valid),
    .smp0_data  (smp_data),
    .smp0_pad   (smp_pad),
    .smp0_bin   (smp_bin),
    .smp1_valid (smp_valid),
    .smp1_data  (smp_data),
    .smp1_pad   (smp_pad),
    .smp1_bin   (smp_bin),
    .smp2_valid (smp_valid),
    .smp2_data  (smp_data),
    .smp2_pad   (smp_pad),
    .smp2_bin   (smp_bin),
    .smp3_valid (smp_valid),
    .smp3_data  (smp_data),
    .smp3_pad   (smp_pad),
    .smp3_bin   (smp_bin),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .trg_valid  (trg_valid),
    .trg_word   (trg_word),
    .ro_valid   (ro_valid),
    .ro_data    (ro_data),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Cycles after the release with an unknown output, and with valid high
  int    unknown [7];
  int    valid_cycles [2];
  bit    checking;
  string label;

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD) clk = ~clk;
    end
  end

  initial begin
    link_clk = 1'b0;
    forever begin
      #(LINK_HALF_PERIOD) link_clk = ~link_clk;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      unknown[0] += (^trg_valid) === 1'bx;
      unknown[1] += (^scan_out[18:0]) === 1'bx;
      unknown[2] += trg_valid === 1'b1 && (^trg_word) === 1'bx;
      valid_cycles[0] += trg_valid === 1'b1;
    end
  end

  always @(posedge link_clk) begin
    if (checking) begin
      unknown[3] += (^ro_valid) === 1'bx;
      unknown[4] += (^ro_last) === 1'bx;
      unknown[5] += (^scan_out[19]) === 1'bx;
      unknown[6] += ro_valid === 1'b1 && (^ro_data) === 1'bx;
      valid_cycles[1] += ro_valid === 1'b1;
    end
  end

  task automatic result(input string name, input int count);
    $display("CHECK reset_%s_%s %0d 0 %s", label, name, count, count == 0 ? "PASS" : "FAIL");
  endtask

  // Link words taken while the register 1 step listens
  logic [32:0] link_words [$];
  bit          listening;

  always @(posedge link_clk) begin
    if (listening && ro_valid === 1'b1 && ro_ready) begin
      link_words.push_back({ro_last, ro_data});
    end
  end

  function automatic int unknown_words();
    int count = 0;
    foreach (link_words[index]) begin
      count += (^link_words[index]) === 1'bx;
    end
    return count;
  endfunction

  // A packet of up to four bytes, first byte highest, put in on falling edges; cmd_valid low
  // in the cycle after it ends it
  task automatic send_packet(input logic [31:0] packet, input int length);
    for (int index = 0; index < length; index++) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_data = packet[31 - 8 * index -: 8];
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 8'd0;
  endtask

  // The reply to a read of top register 1 is its header, then the data word with ro_last
  task automatic read_register1(output logic [32:0] reply, output bit found);
    int first;
    first = link_words.size();
    send_packet({8'h14, 8'h00, 8'h01, 8'h00}, 3);
    found = 1'b0;
    for (int wait_cycles = 0; wait_cycles < REPLY_CYCLES && !found; wait_cycles++) begin
      @(posedge clk);
      for (int index = first; index + 1 < link_words.size() && !found; index++) begin
        if (link_words[index] === {1'b0, 4'b1100, 4'd4, 8'h00, 16'd1}) begin
          reply = link_words[index + 1];
          found = 1'b1;
        end
      end
    end
  endtask

  task automatic register1_result(input string name, input logic [32:0] reply, input bit found,
                                  input logic [7:0] expected);
    bit passed;
    passed = found && reply === {1'b1, 24'd0, expected};
    if (found && !passed) begin
      $display("register 1 %s: reply data %h with ro_last %b", name, reply[31:0], reply[32]);
    end
    if (found) begin
      $display("CHECK reset_%s_register1_%s 0x%h 0x%h %s", label, name, reply[7:0], expected, passed ? "PASS" : "FAIL");
    end else begin
      $display("CHECK reset_%s_register1_%s none 0x%h FAIL", label, name, expected);
    end
  endtask

  // One event's samples in order on all four layers, and reads of register 1 back to back
  task automatic traffic();
    for (int n = 0; n < TRAFFIC_CYCLES; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_bin = 5'(n / 12);
      smp_pad = 5'(2 * (n % 12));
      smp_data = 20'(n * 37 + 200);
      cmd_valid = n % 4 != 0;
      cmd_data = n % 4 == 1 ? 8'h14 : n % 4 == 3 ? 8'h01 : 8'h00;
    end
  endtask

  // Register 1 written to 0xF3 and read back, both resets in the middle of traffic, then read
  // again in the first cycles out of reset, where it has to hold its reset value
  task automatic register1_step();
    logic [32:0] reply;
    bit found;
    int before_reset;
    @(negedge link_clk);
    ro_ready = 1'b1;
    listening = 1'b1;
    repeat (50) @(posedge clk);

    send_packet({8'h04, 8'h00, 8'h01, REGISTER1_WRITTEN}, 4);
    read_register1(reply, found);
    register1_result("written", reply, found, REGISTER1_WRITTEN);

    link_words.delete();
    traffic();
    #(CORE_HALF_PERIOD / 2.0);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    smp_valid = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 8'd0;
    before_reset = link_words.size();
    link_words.delete();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF_PERIOD / 2.0);
    rst_n = 1'b1;
    link_rst_n = 1'b1;

    // The core leaves reset on the third edge and the decoder wants cmd_valid low on the fourth,
    // so the header goes in for the fifth, the earliest that the interface allows
    repeat (4) @(posedge clk);
    read_register1(reply, found);
    register1_result("after_reset", reply, found, REGISTER1_RESET);
    $display("register 1 step: %0d link words in the traffic, %0d after the second reset, the first %h, %0d with unknown bits",
             before_reset, link_words.size(), link_words.size() > 0 ? link_words[0] : 33'bx, unknown_words());
  endtask

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "tkp_top";
    end
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end
    foreach (valid_cycles[index]) begin
      valid_cycles[index] = 0;
    end
    checking = 1'b0;

    // Both resets, released together away from either clock's edge
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF_PERIOD / 2.0);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("%0d core cycles checked after the release; trg_valid high in %0d, ro_valid high in %0d link cycles",
             CHECKED_CYCLES, valid_cycles[0], valid_cycles[1]);
    result("trg_valid_unknown_cycles", unknown[0]);
    result("scan_out_core_unknown_cycles", unknown[1]);
    result("trg_word_unknown_while_valid", unknown[2]);
    result("ro_valid_unknown_cycles", unknown[3]);
    result("ro_last_unknown_cycles", unknown[4]);
    result("scan_out_link_unknown_cycles", unknown[5]);
    result("ro_data_unknown_while_valid", unknown[6]);
    register1_step();
    $display("RESET DONE");
    $finish;
  end

endmodule
