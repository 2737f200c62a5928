// Readout merger: builds the link records in the core domain. An event record is the parts of slices 0 to 3
// in turn, each taken up to its rd_last with the slice index set in its header; between records a due abort
// word goes first, then the waiting configuration replies. rd_ready and the words towards the FIFO are
// registered, so rd_ready is offered only while the FIFO has room for the three words that may be in flight.
// Link reset: the FIFO clears its write side on a clk edge in the cycle in which it reports the link down, so
// space_ok and link_up only change on clk edges. While the link is down, no record starts and the rest of a
// record under way is drained from the slices but not written. After our own reset, or once the link is up again, the first word is the
// abort word {4'b1010, 26'b0, core_reset, link_reset}.
module tkp_readout_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][31:0] rd_data,
  input  logic [3:0]       rd_last,
  output logic [3:0]       rd_ready,
  input  logic             reply_ready,
  input  logic [3:0]       reply_target,
  input  logic [15:0]      reply_address,
  input  logic [31:0]      reply_data,
  output logic             reply_pop,
  output logic             release_valid,
  output logic [7:0]       release_number,
  input  logic             release_taken,
  input  logic             link_up,
  input  logic             link_was_reset,
  input  logic             space_ok,
  output logic             write_valid,
  output logic [31:0]      write_data,
  output logic             write_last
);

  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_RECORD,
    MERGE_REPLY
  } merge_state_t;

  merge_state_t state;
  merge_state_t state_next;
  logic [1:0]   slice;
  logic [1:0]   slice_next;
  logic         part_start;
  logic         part_start_next;
  logic         dropping;
  logic         dropping_next;
  logic         abort_pending;
  logic         core_was_reset;
  logic         release_valid_next;
  logic [3:0]   rd_ready_next;

  logic         transfer;
  logic         transfer_kept;
  logic [31:0]  transfer_data;
  logic         transfer_last;

  logic         output_valid;
  logic [31:0]  output_data;
  logic         output_last;

  logic         idle_write;
  logic         write_abort;
  logic         write_reply_header;
  logic         write_reply_data;

  // Slice port
  assign transfer = |(rd_valid & rd_ready);
  assign transfer_data = rd_data[slice];
  assign transfer_last = rd_last[slice];

  // Words written between records; the abort word may also go while the rest of a dropped record drains
  assign transfer_kept = transfer && link_up && !dropping;
  assign idle_write = (state == MERGE_IDLE) && !transfer && link_up && space_ok;
  assign write_abort = abort_pending && link_up && space_ok && !transfer_kept
                    && ((state == MERGE_IDLE) || ((state == MERGE_RECORD) && dropping));
  assign write_reply_header = idle_write && !abort_pending && reply_ready;
  assign write_reply_data = (state == MERGE_REPLY) && link_up;
  assign reply_pop = (state == MERGE_REPLY);

  always_comb begin
    state_next = state;
    slice_next = slice;
    part_start_next = part_start;
    dropping_next = dropping;
    release_valid_next = release_valid && !release_taken;

    case (state)
      MERGE_IDLE: begin
        if (transfer) begin
          state_next = MERGE_RECORD;
          dropping_next = !link_up;
          part_start_next = transfer_last;
          slice_next = transfer_last ? 2'd1 : 2'd0;
        end else if (write_reply_header) begin
          state_next = MERGE_REPLY;
        end
      end

      MERGE_RECORD: begin
        dropping_next = dropping || !link_up;
        if (transfer) begin
          part_start_next = transfer_last;
          if (transfer_last) begin
            slice_next = slice + 2'd1;
            if (slice == 2'd3) begin
              state_next = MERGE_IDLE;
              dropping_next = 1'b0;
              release_valid_next = 1'b1;
            end
          end
        end
      end

      default: begin
        state_next = MERGE_IDLE;
      end
    endcase

    // Ready for the next cycle: only the slice we expect then, and only with room for the words in flight
    rd_ready_next = 4'd0;
    if (state_next == MERGE_RECORD) begin
      rd_ready_next[slice_next] = dropping_next || space_ok;
    end else if (state_next == MERGE_IDLE) begin
      rd_ready_next[0] = link_up && space_ok && !abort_pending && !reply_ready
                      && !release_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MERGE_IDLE;
      slice <= 2'd0;
      part_start <= 1'b1;
      dropping <= 1'b0;
      abort_pending <= 1'b1;
      core_was_reset <= 1'b1;
      release_valid <= 1'b0;
      release_number <= 8'd0;
      rd_ready <= 4'd0;
    end else begin
      state <= state_next;
      slice <= slice_next;
      part_start <= part_start_next;
      dropping <= dropping_next;
      abort_pending <= (abort_pending && !write_abort) || !link_up;
      if (write_abort) begin
        core_was_reset <= 1'b0;
      end
      release_valid <= release_valid_next;
      rd_ready <= rd_ready_next;
      if (transfer && part_start && (slice == 2'd0)) begin
        release_number <= transfer_data[7:0];
      end
    end
  end

  // Output register towards the FIFO, loaded with slice words, abort words and replies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_data <= 32'd0;
      output_last <= 1'b0;
    end else begin
      output_valid <= transfer_kept || write_abort || write_reply_header || write_reply_data;
      output_last <= 1'b0;
      if (transfer_kept) begin
        output_data <= part_start ? {transfer_data[31:28], slice, transfer_data[25:0]} : transfer_data;
        output_last <= transfer_last && (slice == 2'd3);
      end else if (write_abort) begin
        output_data <= {4'b1010, 26'd0, core_was_reset, link_was_reset};
        output_last <= 1'b1;
      end else if (write_reply_header) begin
        output_data <= {4'b1100, reply_target, 8'h00, reply_address};
      end else if (write_reply_data) begin
        output_data <= reply_data;
        output_last <= 1'b1;
      end
    end
  end

  assign write_valid = output_valid;
  assign write_data = output_data;
  assign write_last = output_last;

endmodule
