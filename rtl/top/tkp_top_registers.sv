// Top registers: matcher settings, the error counters and slot_mismatch
module tkp_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [7:0]  write_data,
  output logic [7:0]  read_data,
  input  logic [1:0]  cmd_error,
  input  logic        table_drop,
  input  logic [3:0]  evt_full,
  input  logic [7:0]  event_count,
  output logic [7:0]  window,
  output logic [2:0]  min_layers,
  output logic [3:0]  layer_mask,
  output logic [15:0] ll_threshold
);

  logic       settings_clk;
  logic       counters_clk;
  logic       counters_enable;
  logic [3:0] evt_full_seen;
  logic       mismatch;
  logic       read_cmd_error;
  logic       read_table_drop;
  logic       read_mismatch;
  logic [7:0] cmd_error_count;
  logic [7:0] table_drop_count;
  logic       slot_mismatch;
  logic [8:0] cmd_error_sum;

  // Settings
  tkp_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 8'd32;
      min_layers <= 3'd3;
      layer_mask <= 4'd0;
      ll_threshold <= 16'hffff;
    end else if (write) begin
      case (address)
        8'd0: window <= write_data;
        8'd1: begin
          min_layers <= write_data[2:0];
          layer_mask <= write_data[7:4];
        end
        8'd2: ll_threshold[15:8] <= write_data;
        8'd3: ll_threshold[7:0] <= write_data;
        default: begin
        end
      endcase
    end
  end

  // Counters and slot_mismatch, cleared by a read; a count in the cycle of the read is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_full_seen <= 4'd0;
    end else begin
      evt_full_seen <= evt_full;
    end
  end

  assign mismatch = (evt_full_seen != 4'd0) && (evt_full_seen != 4'hf);
  assign read_cmd_error = read && (address == 8'd16);
  assign read_table_drop = read && (address == 8'd17);
  assign read_mismatch = read && (address == 8'd18);
  assign cmd_error_sum = (read_cmd_error ? 9'd0 : {1'b0, cmd_error_count}) + {7'd0, cmd_error};
  assign counters_enable = (cmd_error != 2'd0) || table_drop || mismatch || read_cmd_error || read_table_drop
                        || read_mismatch;

  tkp_clock_gate u_counters_gate (
    .clk       (clk),
    .enable    (counters_enable),
    .scan_en   (scan_en),
    .gated_clk (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_error_count <= 8'd0;
      table_drop_count <= 8'd0;
      slot_mismatch <= 1'b0;
    end else begin
      cmd_error_count <= cmd_error_sum[8] ? 8'hff : cmd_error_sum[7:0];
      if (read_table_drop) begin
        table_drop_count <= {7'd0, table_drop};
      end else if (table_drop && (table_drop_count != 8'hff)) begin
        table_drop_count <= table_drop_count + 8'd1;
      end
      slot_mismatch <= (slot_mismatch && !read_mismatch) || mismatch;
    end
  end

  // Read data
  always_comb begin
    case (address)
      8'd0: read_data = window;
      8'd1: read_data = {layer_mask, 1'b0, min_layers};
      8'd2: read_data = ll_threshold[15:8];
      8'd3: read_data = ll_threshold[7:0];
      8'd16: read_data = cmd_error_count;
      8'd17: read_data = table_drop_count;
      8'd18: read_data = {7'd0, slot_mismatch};
      8'd19: read_data = event_count;
      default: read_data = 8'd0;
    endcase
  end

endmodule
