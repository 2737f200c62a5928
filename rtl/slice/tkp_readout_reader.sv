// Readout reader. We take accepted events from the readout queue in order and send a
// slice header, then the 240 sample words of a stored event. Words reach the rd output
// register through a four-word FIFO, and a word is started only while the FIFO has room
// for it and every word in flight, so rd_ready moves just the output register and the
// FIFO read side. The header's nodata_count comes from the queue entry: the accepts without
// data dropped before the event's accept, plus the event itself when it has no data. Its tag
// error count is filled in as it enters the output register: tag errors since the last header.
module tkp_readout_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_valid,
  input  logic        queue_stored,
  input  logic [1:0]  queue_slot,
  input  logic [7:0]  queue_number,
  input  logic [7:0]  queue_dropped,
  output logic        queue_pop,
  input  logic        filling,
  input  logic [1:0]  store_slot,
  input  logic        tag_error,
  output logic        read_enable,
  output logic        read_buffer,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        drained,
  output logic [1:0]  drained_slot,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready
);

  localparam int DEPTH = 4;

  // Word issue
  logic        flight1_valid;
  logic        flight1_header;
  logic        flight1_last;
  logic        flight1_drain;
  logic [1:0]  flight1_slot;
  logic [7:0]  flight1_number;
  logic [7:0]  flight1_nodata;
  logic        flight2_valid;
  logic        flight2_header;
  logic        flight2_last;
  logic        flight2_drain;
  logic [1:0]  flight2_slot;
  logic [7:0]  flight2_number;
  logic [7:0]  flight2_nodata;
  logic [2:0]  fifo_count;
  logic        room;
  logic        sending;
  logic [1:0]  send_slot;
  logic [7:0]  word_index;
  logic        last_word;
  logic        still_filling;
  logic        header_start;

  assign room = {1'b0, fifo_count} + {3'd0, flight1_valid} + {3'd0, flight2_valid} < 4'(DEPTH);

  // A stored event is read only once the lane has closed it, so no word is read
  // before it is written.
  assign still_filling = queue_stored && filling && store_slot == queue_slot;
  assign header_start = !sending && queue_valid && !still_filling && room;
  assign queue_pop = header_start;
  assign read_enable = sending && room;
  assign read_buffer = send_slot[1];
  assign read_address = {send_slot[0], word_index};
  assign last_word = word_index == 8'd239;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_slot <= '0;
      word_index <= '0;
    end else if (header_start) begin
      sending <= queue_stored;
      send_slot <= queue_slot;
      word_index <= 8'd0;
    end else if (read_enable) begin
      sending <= !last_word;
      word_index <= word_index + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight1_valid <= 1'b0;
      flight1_header <= 1'b0;
      flight1_last <= 1'b0;
      flight1_drain <= 1'b0;
      flight1_slot <= '0;
      flight1_number <= '0;
      flight1_nodata <= '0;
      flight2_valid <= 1'b0;
      flight2_header <= 1'b0;
      flight2_last <= 1'b0;
      flight2_drain <= 1'b0;
      flight2_slot <= '0;
      flight2_number <= '0;
      flight2_nodata <= '0;
    end else begin
      flight1_valid <= header_start || read_enable;
      flight1_header <= header_start;
      flight1_last <= header_start ? !queue_stored : last_word;
      flight1_drain <= !header_start && last_word;
      flight1_slot <= send_slot;
      flight1_number <= queue_number;
      flight1_nodata <= (!queue_stored && queue_dropped != 8'd255) ? queue_dropped + 8'd1 : queue_dropped;
      flight2_valid <= flight1_valid;
      flight2_header <= flight1_header;
      flight2_last <= flight1_last;
      flight2_drain <= flight1_drain;
      flight2_slot <= flight1_slot;
      flight2_number <= flight1_number;
      flight2_nodata <= flight1_nodata;
    end
  end

  // FIFO
  logic [DEPTH-1:0][31:0] fifo_word;
  logic [DEPTH-1:0]       fifo_header;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0]       fifo_drain;
  logic [DEPTH-1:0][1:0]  fifo_slot;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic                   load;
  logic                   rd_drain;
  logic [1:0]             rd_slot;

  // A header is the last word of its part exactly when no samples follow
  logic [31:0] header_word;

  assign header_word = {4'b1000, 2'b00, !flight2_last, 1'b0, flight2_nodata, 8'd0, flight2_number};
  assign fifo_push = flight2_valid;
  assign load = !rd_valid || rd_ready;
  assign fifo_pop = load && fifo_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word <= '0;
      fifo_header <= '0;
      fifo_last <= '0;
      fifo_drain <= '0;
      fifo_slot <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_word[write_pointer] <= flight2_header ? header_word : read_data;
        fifo_header[write_pointer] <= flight2_header;
        fifo_last[write_pointer] <= flight2_last;
        fifo_drain[write_pointer] <= flight2_drain;
        fifo_slot[write_pointer] <= flight2_slot;
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // Tag errors since the last header
  // The restart after a header is applied one cycle late, so rd_ready reaches only the
  // flag header_taken: in the cycle after a header leaves, the count is just the previous
  // cycle's increment.
  logic       header_taken;
  logic       last_tag_error;
  logic [7:0] tag_count;
  logic [7:0] tag_since;

  assign tag_since = header_taken ? {7'd0, last_tag_error} : tag_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      last_tag_error <= 1'b0;
      tag_count <= '0;
    end else begin
      header_taken <= fifo_pop && fifo_header[read_pointer];
      last_tag_error <= tag_error;
      tag_count <= (tag_error && tag_since != 8'd255) ? tag_since + 8'd1 : tag_since;
    end
  end

  // Output register, held while rd_ready is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_last <= 1'b0;
      rd_drain <= 1'b0;
      rd_slot <= '0;
    end else if (load) begin
      rd_valid <= fifo_count != 3'd0;
      rd_data <= fifo_header[read_pointer] ? fifo_word[read_pointer] | {16'd0, tag_since, 8'd0}
                                           : fifo_word[read_pointer];
      rd_last <= fifo_last[read_pointer];
      rd_drain <= fifo_drain[read_pointer] && fifo_count != 3'd0;
      rd_slot <= fifo_slot[read_pointer];
    end
  end

  // The slot turns drained once its last word has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
      drained_slot <= '0;
    end else begin
      drained <= rd_valid && rd_ready && rd_drain;
      drained_slot <= rd_slot;
    end
  end

endmodule
