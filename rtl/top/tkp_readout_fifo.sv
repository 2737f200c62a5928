// Sixteen-word FIFO from clk to link_clk. The storage is a register file written on clk and read through a
// multiplexer on link_clk, and the pointers cross as Gray codes through tkp_sync2. Each side is reset by its
// own domain's reset alone. It sees the other domain's reset as a level through a tkp_sync2 and clears itself
// on its own clock edge while that level is low, so no register here changes between its clock's edges
// because of the other domain. The link side loads nothing until eight link_clk cycles after its own reset
// and the core reset have both ended: a pointer cleared on the other side may cross as a mix of its old and
// new Gray bits for a cycle, and the wait outlasts that. Towards the merger we report whether the link is up
// and whether the link domain was reset since the last abort word, which is the first word loaded afterwards.
module tkp_readout_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        space_ok,
  output logic        link_up,
  output logic        link_was_reset,
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready
);

  // Core side
  logic              link_alive;
  logic              link_down;
  logic [4:0]        write_pointer;
  logic [4:0]        write_pointer_next;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray_sync;
  logic [4:0]        read_pointer_sync;
  logic [4:0]        count;
  logic              write_enable;
  logic              storage_clk;
  logic [15:0][32:0] storage;

  // Link side
  logic              core_alive;
  logic              core_down;
  logic [2:0]        settle_count;
  logic              settled;
  logic              link_fresh;
  logic [4:0]        read_pointer;
  logic [4:0]        read_pointer_next;
  logic [4:0]        read_gray;
  logic [4:0]        write_gray_sync;
  logic [4:0]        write_gray_seen;
  logic              load;

  // Each domain's reset seen by the other as a level
  tkp_sync2 u_link_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_rst_n),
    .q     (link_alive)
  );

  tkp_sync2 u_core_alive_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  // In test mode each side answers to its own domain's reset alone
  assign link_down = !link_alive && !test_mode;
  assign core_down = !core_alive && !test_mode;

  // The merger sees the link go down in the cycle in which the write side is cleared
  assign link_up = link_alive;

  tkp_sync2 u_link_fresh_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_fresh),
    .q     (link_was_reset)
  );

  // Write side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_gray_sync
    tkp_sync2 u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );

    assign read_pointer_sync[bit_index] = ^read_gray_sync[4:bit_index];
  end

  assign count = write_pointer - read_pointer_sync;
  assign space_ok = (count <= 5'd12);
  assign write_enable = write_valid && link_up;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (link_down) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  tkp_clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  // No reset: a word is read only after its write pointer has crossed
  always_ff @(posedge storage_clk) begin
    if (write_enable) begin
      storage[write_pointer[3:0]] <= {write_last, write_data};
    end
  end

  // Read side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_gray_sync
    tkp_sync2 u_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  // A third stage on the write pointer: a core reset clears write_gray at once, and the
  // mix of Gray bits that may cross must reach load no earlier than core_down does
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_gray_seen <= 5'd0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Wait after either reset
  assign settled = settle_count == 3'd7;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      settle_count <= 3'd0;
    end else if (core_down) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign load = !core_down && settled && (read_gray != write_gray_seen) && (!ro_valid || ro_ready);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      ro_valid <= 1'b0;
      ro_data <= 32'd0;
      ro_last <= 1'b0;
    end else if (core_down) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      ro_valid <= 1'b0;
      ro_data <= 32'd0;
      ro_last <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      ro_valid <= 1'b1;
      {ro_last, ro_data} <= storage[read_pointer[3:0]];
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

  // Link reset flag; the first word after any reset of the FIFO is the abort word that reports it
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_fresh <= 1'b1;
    end else if (load) begin
      link_fresh <= 1'b0;
    end
  end

endmodule
