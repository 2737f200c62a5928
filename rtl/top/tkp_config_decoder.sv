// Configuration decoder: assembles command packets, checks them, and carries them out one at a time in order.
// Slice accesses leave as cfg byte packets, each followed by a cycle with cfg_valid low, and a release
// request of the merger goes out as a broadcast write to address 127 when no packet is waiting. A read takes
// its reply entry when it is carried out, so replies stay in packet order although slice reads answer four
// cycles later and table reads wait for a free table cycle.
module tkp_config_decoder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cmd_valid,
  input  logic [7:0]      cmd_data,
  output logic [3:0]      cfg_valid,
  output logic [7:0]      cfg_data,
  input  logic [3:0]      cfg_rvalid,
  input  logic [3:0][7:0] cfg_rdata,
  output logic            evt_valid,
  output logic            evt_accept,
  output logic [7:0]      evt_number,
  input  logic [3:0]      evt_full,
  input  logic            release_valid,
  input  logic [7:0]      release_number,
  output logic            release_taken,
  output logic            access_valid,
  output logic            access_write,
  output logic            access_table,
  output logic [8:0]      access_address,
  output logic [31:0]     access_data,
  input  logic            access_taken,
  input  logic [31:0]     geometry_read_data,
  input  logic [15:0]     likelihood_read_data,
  input  logic [7:0]      event_count,
  output logic [7:0]      window,
  output logic [2:0]      min_layers,
  output logic [3:0]      layer_mask,
  output logic [15:0]     ll_threshold,
  output logic            reply_ready,
  output logic [3:0]      reply_target,
  output logic [15:0]     reply_address,
  output logic [31:0]     reply_data,
  input  logic            reply_pop
);

  typedef enum logic [2:0] {
    COMMAND_SLICE_WRITE,
    COMMAND_SLICE_READ,
    COMMAND_TOP_WRITE,
    COMMAND_TOP_READ,
    COMMAND_TABLE_WRITE,
    COMMAND_TABLE_READ,
    COMMAND_DECISION
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    logic [2:0]    target;
    logic [15:0]   address;
    logic [31:0]   data;
    logic          in_range;
  } command_t;

  typedef enum logic [1:0] {
    EXECUTE_READY,
    EXECUTE_SECOND,
    EXECUTE_GAP
  } execute_state_t;

  // Input stage and packet assembly
  logic           cmd_valid_seen;
  logic [7:0]     cmd_data_seen;
  logic           cmd_sampled;
  logic           armed;
  logic           byte_valid;
  logic           packet_end;
  logic [3:0]     byte_count;
  logic [7:0]     header;
  logic [7:0]     address_high;
  logic [7:0]     address_low;
  logic [31:0]    data_bytes;

  // Packet check
  logic           packet_good;
  logic [3:0]     expected_length;
  command_t       command;

  // Execution
  logic           pending_valid;
  command_t       pending;
  logic           take;
  logic           overflow;
  execute_state_t execute_state;
  logic [3:0]     cfg_mask;
  logic [7:0]     second_byte;
  logic [1:0]     cmd_error;
  logic           execute_drop;
  logic           table_drop;

  logic           reply_full;
  logic [1:0]     reply_index;
  logic           reply_allocate;
  logic           reply_filled;
  logic [31:0]    reply_fill_data;

  logic           table_full;
  logic           table_push;
  logic [1:0]     table_reply_index;
  logic           table_read_taken;

  logic           register_write;
  logic           register_read;
  logic [7:0]     register_read_data;

  logic [4:0]     slice_read_stage;
  logic [4:0][1:0] slice_read_target;
  logic [4:0][1:0] slice_read_index;
  logic [2:0]     table_read_stage;
  logic [2:0]     table_read_table;
  logic [2:0][1:0] table_read_index;
  logic [7:0]     slice_read_data;

  // Input registers; bytes count only after cmd_valid has been seen low once after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_seen <= 1'b0;
      cmd_data_seen <= 8'd0;
      cmd_sampled <= 1'b0;
      armed <= 1'b0;
    end else begin
      cmd_valid_seen <= cmd_valid;
      cmd_data_seen <= cmd_data;
      cmd_sampled <= 1'b1;
      armed <= armed || (cmd_sampled && !cmd_valid_seen);
    end
  end

  assign byte_valid = armed && cmd_valid_seen;
  assign packet_end = armed && !cmd_valid_seen && (byte_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
      header <= 8'd0;
      address_high <= 8'd0;
      address_low <= 8'd0;
      data_bytes <= 32'd0;
    end else if (packet_end) begin
      byte_count <= 4'd0;
    end else if (byte_valid) begin
      if (byte_count != 4'd8) begin
        byte_count <= byte_count + 4'd1;
      end
      case (byte_count)
        4'd0: header <= cmd_data_seen;
        4'd1: address_high <= cmd_data_seen;
        4'd2: address_low <= cmd_data_seen;
        default: data_bytes <= {data_bytes[23:0], cmd_data_seen};
      endcase
    end
  end

  // Packet check
  always_comb begin
    packet_good = 1'b0;
    expected_length = 4'd4;
    command.kind = COMMAND_DECISION;
    command.target = header[2:0];
    command.address = {address_high, address_low};
    command.data = data_bytes;
    command.in_range = 1'b0;

    case (header[7:4])
      4'h0: begin
        case (header[2:0])
          3'd4: command.kind = COMMAND_TOP_WRITE;
          3'd5: command.kind = COMMAND_TABLE_WRITE;
          3'd6: command.kind = COMMAND_TABLE_WRITE;
          default: command.kind = COMMAND_SLICE_WRITE;
        endcase
        if (header[2:0] == 3'd5) begin
          expected_length = 4'd7;
        end else if (header[2:0] == 3'd6) begin
          expected_length = 4'd5;
        end
        packet_good = !header[3] && (byte_count == expected_length);
      end

      4'h1: begin
        case (header[2:0])
          3'd4: command.kind = COMMAND_TOP_READ;
          3'd5: command.kind = COMMAND_TABLE_READ;
          3'd6: command.kind = COMMAND_TABLE_READ;
          default: command.kind = COMMAND_SLICE_READ;
        endcase
        packet_good = !header[3] && (header[2:0] != 3'd7) && (byte_count == 4'd3);
      end

      4'h2: begin
        command.target = {2'd0, header[0]};
        command.data = {24'd0, address_high};
        packet_good = (header[3:1] == 3'd0) && (byte_count == 4'd2);
      end

      default: begin
      end
    endcase

    // Addresses beyond a target's range act as unused addresses
    case (header[2:0])
      3'd4: command.in_range = (address_high == 8'd0);
      3'd5: command.in_range = (address_high[7:1] == 7'd0);
      3'd6: command.in_range = (address_high == 8'd0);
      default: command.in_range = (address_high == 8'd0) && !address_low[7];
    endcase
  end

  // Pending packet
  assign take = pending_valid && (execute_state == EXECUTE_READY);
  assign overflow = packet_end && packet_good && pending_valid && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending <= '0;
    end else if (packet_end && packet_good && !overflow) begin
      pending_valid <= 1'b1;
      pending <= command;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  // Carrying out a packet
  always_comb begin
    reply_allocate = 1'b0;
    reply_filled = 1'b1;
    reply_fill_data = 32'd0;
    table_push = 1'b0;
    table_drop = 1'b0;
    execute_drop = 1'b0;
    register_write = 1'b0;
    register_read = 1'b0;

    if (take) begin
      case (pending.kind)
        COMMAND_SLICE_READ: begin
          execute_drop = reply_full;
          reply_allocate = !reply_full;
          reply_filled = !pending.in_range;
        end

        COMMAND_TOP_WRITE: begin
          register_write = pending.in_range;
        end

        COMMAND_TOP_READ: begin
          execute_drop = reply_full;
          reply_allocate = !reply_full;
          register_read = !reply_full && pending.in_range;
          reply_fill_data = pending.in_range ? {24'd0, register_read_data} : 32'd0;
        end

        COMMAND_TABLE_WRITE: begin
          table_drop = pending.in_range && table_full;
          table_push = pending.in_range && !table_full;
        end

        COMMAND_TABLE_READ: begin
          if (pending.in_range && table_full) begin
            table_drop = 1'b1;
          end else begin
            execute_drop = reply_full;
            reply_allocate = !reply_full;
            reply_filled = !pending.in_range;
            table_push = pending.in_range && !reply_full;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign cmd_error = {1'b0, packet_end && !packet_good} + {1'b0, overflow} + {1'b0, execute_drop};
  assign release_taken = (execute_state == EXECUTE_READY) && !pending_valid && release_valid;

  // Slice ports and decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_state <= EXECUTE_READY;
      cfg_valid <= 4'd0;
      cfg_data <= 8'd0;
      cfg_mask <= 4'd0;
      second_byte <= 8'd0;
      evt_valid <= 1'b0;
      evt_accept <= 1'b0;
      evt_number <= 8'd0;
    end else begin
      cfg_valid <= 4'd0;
      evt_valid <= 1'b0;
      case (execute_state)
        EXECUTE_READY: begin
          if (take) begin
            case (pending.kind)
              COMMAND_SLICE_WRITE: begin
                if (pending.in_range) begin
                  cfg_mask <= (pending.target == 3'd7) ? 4'hf : (4'd1 << pending.target[1:0]);
                  cfg_valid <= (pending.target == 3'd7) ? 4'hf : (4'd1 << pending.target[1:0]);
                  cfg_data <= {1'b1, pending.address[6:0]};
                  second_byte <= pending.data[7:0];
                  execute_state <= EXECUTE_SECOND;
                end
              end

              COMMAND_SLICE_READ: begin
                if (pending.in_range && !reply_full) begin
                  cfg_valid <= 4'd1 << pending.target[1:0];
                  cfg_data <= {1'b0, pending.address[6:0]};
                  execute_state <= EXECUTE_GAP;
                end
              end

              COMMAND_DECISION: begin
                evt_valid <= 1'b1;
                evt_accept <= pending.target[0];
                evt_number <= pending.data[7:0];
              end

              default: begin
              end
            endcase
          end else if (release_valid) begin
            cfg_mask <= 4'hf;
            cfg_valid <= 4'hf;
            cfg_data <= {1'b1, 7'd127};
            second_byte <= release_number;
            execute_state <= EXECUTE_SECOND;
          end
        end

        EXECUTE_SECOND: begin
          cfg_valid <= cfg_mask;
          cfg_data <= second_byte;
          execute_state <= EXECUTE_GAP;
        end

        default: begin
          execute_state <= EXECUTE_READY;
        end
      endcase
    end
  end

  // Outstanding reads: slice answers four cycles after the byte, table data three cycles after the access
  assign table_read_taken = access_taken && !access_write;
  assign slice_read_data = cfg_rvalid[slice_read_target[4]] ? cfg_rdata[slice_read_target[4]] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_read_stage <= 5'd0;
      slice_read_target <= '0;
      slice_read_index <= '0;
      table_read_stage <= 3'd0;
      table_read_table <= 3'd0;
      table_read_index <= '0;
    end else begin
      slice_read_stage <= {slice_read_stage[3:0],
                           take && (pending.kind == COMMAND_SLICE_READ) && pending.in_range && !reply_full};
      slice_read_target <= {slice_read_target[3:0], pending.target[1:0]};
      slice_read_index <= {slice_read_index[3:0], reply_index};
      table_read_stage <= {table_read_stage[1:0], table_read_taken};
      table_read_table <= {table_read_table[1:0], access_table};
      table_read_index <= {table_read_index[1:0], table_reply_index};
    end
  end

  // Queues and registers
  tkp_reply_queue u_reply_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .allocate         (reply_allocate),
    .allocate_target  ({1'b0, pending.target}),
    .allocate_address (pending.address),
    .allocate_filled  (reply_filled),
    .allocate_data    (reply_fill_data),
    .allocate_index   (reply_index),
    .full             (reply_full),
    .slice_fill       (slice_read_stage[4]),
    .slice_fill_index (slice_read_index[4]),
    .slice_fill_data  (slice_read_data),
    .table_fill       (table_read_stage[2]),
    .table_fill_index (table_read_index[2]),
    .table_fill_data  (table_read_table[2] ? {16'd0, likelihood_read_data} : geometry_read_data),
    .head_ready       (reply_ready),
    .head_target      (reply_target),
    .head_address     (reply_address),
    .head_data        (reply_data),
    .pop              (reply_pop)
  );

  tkp_table_queue u_table_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (table_push),
    .push_write       (pending.kind == COMMAND_TABLE_WRITE),
    .push_table       (pending.target == 3'd6),
    .push_address     (pending.address[8:0]),
    .push_data        (pending.data),
    .push_reply_index (reply_index),
    .full             (table_full),
    .head_valid       (access_valid),
    .head_write       (access_write),
    .head_table       (access_table),
    .head_address     (access_address),
    .head_data        (access_data),
    .head_reply_index (table_reply_index),
    .pop              (access_taken)
  );

  tkp_top_registers u_top_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (register_write),
    .read         (register_read),
    .address      (pending.address[7:0]),
    .write_data   (pending.data[7:0]),
    .read_data    (register_read_data),
    .cmd_error    (cmd_error),
    .table_drop   (table_drop),
    .evt_full     (evt_full),
    .event_count  (event_count),
    .window       (window),
    .min_layers   (min_layers),
    .layer_mask   (layer_mask),
    .ll_threshold (ll_threshold)
  );

endmodule
