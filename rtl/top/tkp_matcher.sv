// Matcher: collects an event's tracklets of the four layers, projects them with the geometry and likelihood
// tables, and starts the group finder once all four trk_last have arrived and the last projection is in.
// Tracklets are looked up as they arrive, two a cycle, the lowest waiting index on port A and the next one on
// port B of both tables. The choice is made in the cycle a word leaves the collector and goes to registers in
// front of the tables, which read in the next cycle. A decoder access is taken into the port A registers in
// a cycle without a lookup, and the multiply of the projection is spread over two stages.
module tkp_matcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,
  input  logic [3:0]       word_last,
  input  logic [7:0]       window,
  input  logic [2:0]       min_layers,
  input  logic [3:0]       layer_mask,
  input  logic [15:0]      ll_threshold,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic             access_table,
  input  logic [8:0]       access_address,
  input  logic [31:0]      access_data,
  output logic             access_taken,
  output logic [31:0]      geometry_read_data,
  output logic [15:0]      likelihood_read_data,
  output logic             trg_valid,
  output logic [15:0]      trg_word,
  output logic [7:0]       event_count
);

  // Tracklet store, index 4 * layer + j
  logic [3:0][2:0]   layer_count;
  logic [3:0]        layer_done;
  logic [15:0]       present;
  logic [15:0]       pending;
  logic [15:0][12:0] store_position;
  logic [15:0][6:0]  store_deflection;
  logic [15:0][5:0]  store_charge;

  logic              group_start;
  logic              pipeline_empty;
  logic              group_checking;
  logic [3:0][2:0]   layer_count_kept;
  logic [3:0]        layer_done_kept;
  logic [3:0]        word_nonnull;
  logic [3:0]        layer_accept;
  logic [3:0]        layer_store;
  logic [15:0]       arrival;
  logic [3:0]        store_clk;

  // Lookups
  logic [15:0]       waiting;
  logic [3:0]        layer_any;
  logic [3:0]        layer_two;
  logic [3:0][3:0]   layer_first;
  logic [3:0][3:0]   layer_second;
  logic [3:0]        lower_any;
  logic [3:0]        lower_two;
  logic [15:0]       first_onehot;
  logic [15:0]       second_onehot;
  logic              lookup_a;
  logic              lookup_b;
  logic [3:0]        index_a;
  logic [3:0]        index_b;
  logic [12:0]       position_a;
  logic [12:0]       position_b;
  logic [6:0]        deflection_a;
  logic [6:0]        deflection_b;
  logic [5:0]        charge_a;
  logic [5:0]        charge_b;

  // Table port registers
  logic              access_geometry;
  logic              access_likelihood;
  logic              geometry_a_enable;
  logic              geometry_a_write;
  logic [8:0]        geometry_a_address;
  logic              likelihood_a_enable;
  logic              likelihood_a_write;
  logic [7:0]        likelihood_a_address;
  logic [31:0]       table_write_data;
  logic              table_b_enable;
  logic [8:0]        geometry_b_address;
  logic [7:0]        likelihood_b_address;
  logic [31:0]       geometry_a_data;
  logic [31:0]       geometry_b_data;
  logic [15:0]       likelihood_a_data;
  logic [15:0]       likelihood_b_data;
  logic [31:0]       geometry_b_read_data;
  logic [15:0]       likelihood_b_read_data;

  // Projection pipeline, one stage per cycle after the lookup
  logic [1:0]        lookup_valid;
  logic [1:0][3:0]   lookup_index;
  logic [1:0][12:0]  lookup_position;
  logic [1:0][6:0]   lookup_deflection;
  logic [1:0]        read_valid;
  logic [1:0][3:0]   read_index;
  logic [1:0][12:0]  read_position;
  logic [1:0][6:0]   read_deflection;
  logic [1:0]        data_valid;
  logic [1:0][3:0]   data_index;
  logic [1:0][12:0]  data_position;
  logic [1:0][6:0]   data_deflection;
  logic [1:0]        sum_valid;
  logic [1:0][3:0]   sum_index;
  logic [1:0][16:0]  sum_partial;
  logic [1:0][16:0]  sum_carries;
  logic [1:0]        sum_low_carry;
  logic [1:0][15:0]  sum_likelihood;
  logic [1:0]        entry_valid;
  logic [1:0][3:0]   entry_index;
  logic [1:0][16:0]  entry_projection;
  logic [1:0][15:0]  entry_likelihood;
  logic [1:0][16:0]  partial_next;
  logic [1:0][16:0]  carries_next;
  logic [1:0]        low_carry_next;
  logic [1:0][16:0]  projection_next;
  logic [1:0][31:0]  geometry_word;
  logic [1:0][15:0]  likelihood_word;

  // Arrivals
  // The store clears in the cycle the group finder starts, so a word of the next event in that cycle
  // is kept as the first of its layer.
  assign layer_count_kept = group_start ? '0 : layer_count;
  assign layer_done_kept = group_start ? 4'd0 : layer_done;

  // A masked layer's words act as null words, but its trk_last still completes the layer
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      word_nonnull[layer] = (word_data[layer] != 32'd0) && !layer_mask[layer];
      layer_accept[layer] = word_valid[layer] && !layer_done_kept[layer];
      layer_store[layer] = layer_accept[layer]
                        && word_nonnull[layer]
                        && (layer_count_kept[layer] < 3'd4);
    end
  end

  // Arrival slots
  // group_start comes late in the cycle, so the slots are formed with and without it and it selects last.
  always_comb begin
    logic word_stored;
    logic slot_free;

    for (int layer = 0; layer < 4; layer++) begin
      word_stored = word_valid[layer] && word_nonnull[layer];
      for (int slot = 0; slot < 4; slot++) begin
        slot_free = !layer_done[layer] && (layer_count[layer] == 3'(slot));
        arrival[4 * layer + slot] = word_stored && (group_start ? (slot == 0) : slot_free);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_count <= '0;
      layer_done <= 4'd0;
      present <= 16'd0;
    end else begin
      for (int layer = 0; layer < 4; layer++) begin
        layer_count[layer] <= layer_count_kept[layer] + {2'd0, layer_store[layer]};
        layer_done[layer] <= layer_done_kept[layer] || (layer_accept[layer] && word_last[layer]);
      end
      present <= (group_start ? 16'd0 : present) | arrival;
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_store
    logic [3:0][12:0] position;
    logic [3:0][6:0]  deflection;
    logic [3:0][5:0]  charge;

    tkp_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (layer_store[layer]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[layer])
    );

    always_ff @(posedge store_clk[layer] or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        deflection <= '0;
        charge <= '0;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (arrival[4 * layer + slot]) begin
            position[slot] <= word_data[layer][12:0];
            deflection[slot] <= word_data[layer][19:13];
            charge[slot] <= word_data[layer][31:26];
          end
        end
      end
    end

    assign store_position[4 * layer +: 4] = position;
    assign store_deflection[4 * layer +: 4] = deflection;
    assign store_charge[4 * layer +: 4] = charge;
  end

  // Lookup choice: the two lowest indices among the waiting and the arriving tracklets
  // We choose within each layer first and then across the four layers, so no carry chain runs over all 16
  // indices. A waiting slot that is not pending is arriving, so its data comes from the collector's word.
  assign waiting = pending | arrival;

  function automatic logic at_least_two(logic [3:0] bits);
    return (bits[0] && (bits[1] || bits[2] || bits[3]))
        || (bits[1] && (bits[2] || bits[3]))
        || (bits[2] && bits[3]);
  endfunction

  always_comb begin
    logic [3:0] slots;
    logic [3:0] below;
    logic [3:0] below_two;

    for (int layer = 0; layer < 4; layer++) begin
      slots = waiting[4 * layer +: 4];
      below = {|slots[2:0], |slots[1:0], slots[0], 1'b0};
      below_two = {at_least_two({1'b0, slots[2:0]}), slots[1] && slots[0], 2'b00};
      layer_any[layer] = |slots;
      layer_two[layer] = at_least_two(slots);
      layer_first[layer] = slots & ~below;
      layer_second[layer] = slots & below & ~below_two;
    end

    lower_any = {|layer_any[2:0], |layer_any[1:0], layer_any[0], 1'b0};
    lower_two = {(|layer_two[2:0]) || at_least_two({1'b0, layer_any[2:0]}),
                 (|layer_two[1:0]) || (layer_any[1] && layer_any[0]),
                 layer_two[0],
                 1'b0};
  end

  assign lookup_a = |layer_any;
  assign lookup_b = (|layer_two) || at_least_two(layer_any);

  for (genvar layer = 0; layer < 4; layer++) begin : g_choice
    assign first_onehot[4 * layer +: 4] = lower_any[layer] ? 4'd0 : layer_first[layer];
    assign second_onehot[4 * layer +: 4] = !lower_any[layer] ? layer_second[layer]
                                         : lower_two[layer] ? 4'd0
                                         : layer_first[layer];
  end

  // Chosen fields, within the layer and then across layers
  always_comb begin
    logic [15:0][29:0] slot_fields;
    logic [3:0][29:0]  first_fields;
    logic [3:0][29:0]  second_fields;
    logic [3:0]        select_a;
    logic [3:0]        select_b_second;
    logic [3:0]        select_b_first;
    logic [3:0][29:0]  layer_a;
    logic [3:0][29:0]  layer_b;
    logic [29:0]       choice_a;
    logic [29:0]       choice_b;

    for (int index = 0; index < 16; index++) begin
      if (pending[index]) begin
        slot_fields[index] = {4'(index), store_charge[index], store_deflection[index], store_position[index]};
      end else begin
        slot_fields[index] = {4'(index), word_data[index / 4][31:26], word_data[index / 4][19:13],
                              word_data[index / 4][12:0]};
      end
    end

    for (int layer = 0; layer < 4; layer++) begin
      first_fields[layer] = ({30{layer_first[layer][0]}} & slot_fields[4 * layer])
                          | ({30{layer_first[layer][1]}} & slot_fields[4 * layer + 1])
                          | ({30{layer_first[layer][2]}} & slot_fields[4 * layer + 2])
                          | ({30{layer_first[layer][3]}} & slot_fields[4 * layer + 3]);
      second_fields[layer] = ({30{layer_second[layer][1]}} & slot_fields[4 * layer + 1])
                           | ({30{layer_second[layer][2]}} & slot_fields[4 * layer + 2])
                           | ({30{layer_second[layer][3]}} & slot_fields[4 * layer + 3]);
    end

    for (int layer = 0; layer < 4; layer++) begin
      select_a[layer] = layer_any[layer] && !lower_any[layer];
      select_b_second[layer] = layer_two[layer] && !lower_any[layer];
      select_b_first[layer] = layer_any[layer] && lower_any[layer] && !lower_two[layer];
      layer_a[layer] = {30{select_a[layer]}} & first_fields[layer];
      layer_b[layer] = ({30{select_b_second[layer]}} & second_fields[layer])
                     | ({30{select_b_first[layer]}} & first_fields[layer]);
    end
    choice_a = (layer_a[0] | layer_a[1]) | (layer_a[2] | layer_a[3]);
    choice_b = (layer_b[0] | layer_b[1]) | (layer_b[2] | layer_b[3]);

    {index_a, charge_a, deflection_a, position_a} = choice_a;
    {index_b, charge_b, deflection_b, position_b} = choice_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 16'd0;
    end else begin
      pending <= waiting & ~first_onehot & ~second_onehot;
    end
  end

  // Table port registers
  // Every address and enable pin of the tables comes straight from a flop, to keep the macro pins off the
  // lookup choice for setup and hold alike.
  assign access_taken = access_valid && !lookup_a;
  assign access_geometry = access_taken && !access_table;
  assign access_likelihood = access_taken && access_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_a_enable <= 1'b0;
      geometry_a_write <= 1'b0;
      geometry_a_address <= 9'd0;
      likelihood_a_enable <= 1'b0;
      likelihood_a_write <= 1'b0;
      likelihood_a_address <= 8'd0;
      table_write_data <= 32'd0;
      table_b_enable <= 1'b0;
      geometry_b_address <= 9'd0;
      likelihood_b_address <= 8'd0;
    end else begin
      geometry_a_enable <= lookup_a || access_geometry;
      geometry_a_write <= access_geometry && access_write;
      likelihood_a_enable <= lookup_a || access_likelihood;
      likelihood_a_write <= access_likelihood && access_write;
      if (lookup_a) begin
        geometry_a_address <= {index_a[3:2], position_a[12] ? 7'd0 : position_a[11:5]};
        likelihood_a_address <= {index_a[3:2], charge_a};
      end else begin
        geometry_a_address <= access_address;
        likelihood_a_address <= access_address[7:0];
      end
      table_write_data <= access_data;
      table_b_enable <= lookup_b;
      geometry_b_address <= {index_b[3:2], position_b[12] ? 7'd0 : position_b[11:5]};
      likelihood_b_address <= {index_b[3:2], charge_b};
    end
  end

  // Tables
  tkp_table_512x32 u_geometry_table (
    .clk          (clk),
    .a_enable     (geometry_a_enable),
    .a_write      (geometry_a_write),
    .a_address    (geometry_a_address),
    .a_write_data (table_write_data),
    .a_read_data  (geometry_a_data),
    .b_enable     (table_b_enable),
    .b_address    (geometry_b_address),
    .b_read_data  (geometry_b_data)
  );

  tkp_table_256x16 u_likelihood_table (
    .clk          (clk),
    .a_enable     (likelihood_a_enable),
    .a_write      (likelihood_a_write),
    .a_address    (likelihood_a_address),
    .a_write_data (table_write_data[15:0]),
    .a_read_data  (likelihood_a_data),
    .b_enable     (table_b_enable),
    .b_address    (likelihood_b_address),
    .b_read_data  (likelihood_b_data)
  );

  // Read data registers, loaded every cycle straight from the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_read_data <= 32'd0;
      geometry_b_read_data <= 32'd0;
      likelihood_read_data <= 16'd0;
      likelihood_b_read_data <= 16'd0;
    end else begin
      geometry_read_data <= geometry_a_data;
      geometry_b_read_data <= geometry_b_data;
      likelihood_read_data <= likelihood_a_data;
      likelihood_b_read_data <= likelihood_b_data;
    end
  end

  // Projection P = position + offset + ((deflection * scale) >> 8)
  // We add 256 * (position + offset) and the seven partial products in carry-save form, so the first stage
  // holds no carry chain beyond the low byte, whose carry into bit 8 is all that is kept of it. The top
  // partial product has weight -64, so it goes in inverted and its +1 sits in bit 6 of the position term,
  // which is otherwise zero. Every term is taken modulo 2^25, which leaves bits [24:8] exact.
  assign geometry_word[0] = geometry_read_data;
  assign geometry_word[1] = geometry_b_read_data;
  assign likelihood_word[0] = likelihood_read_data;
  assign likelihood_word[1] = likelihood_b_read_data;

  function automatic logic [49:0] compress(logic [24:0] first, logic [24:0] second, logic [24:0] third);
    logic [24:0] sum;
    logic [24:0] carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  always_comb begin
    logic [24:0]      scale;
    logic [6:0]       deflection;
    logic [8:0][24:0] terms;
    logic [24:0]      sum_1a;
    logic [24:0]      carry_1a;
    logic [24:0]      sum_1b;
    logic [24:0]      carry_1b;
    logic [24:0]      sum_1c;
    logic [24:0]      carry_1c;
    logic [24:0]      sum_2a;
    logic [24:0]      carry_2a;
    logic [24:0]      sum_2b;
    logic [24:0]      carry_2b;
    logic [24:0]      sum_3;
    logic [24:0]      carry_3;
    logic [24:0]      sum_4;
    logic [24:0]      carry_4;
    logic [8:0]       low_sum;

    for (int port = 0; port < 2; port++) begin
      scale = {{9{geometry_word[port][15]}}, geometry_word[port][15:0]};
      deflection = data_deflection[port];

      // Terms
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        terms[bit_index] = deflection[bit_index] ? scale << bit_index : 25'd0;
      end
      terms[6] = deflection[6] ? ~scale << 6 : 25'd0;
      terms[7] = {{4{data_position[port][12]}}, data_position[port], 1'b0, deflection[6], 6'd0};
      terms[8] = {geometry_word[port][31], geometry_word[port][31:16], 8'd0};

      // Carry-save tree, four levels
      {sum_1a, carry_1a} = compress(terms[0], terms[1], terms[2]);
      {sum_1b, carry_1b} = compress(terms[3], terms[4], terms[5]);
      {sum_1c, carry_1c} = compress(terms[6], terms[7], terms[8]);
      {sum_2a, carry_2a} = compress(sum_1a, carry_1a, sum_1b);
      {sum_2b, carry_2b} = compress(carry_1b, sum_1c, carry_1c);
      {sum_3, carry_3} = compress(sum_2a, carry_2a, sum_2b);
      {sum_4, carry_4} = compress(sum_3, carry_3, carry_2b);

      // Low byte
      low_sum = {1'b0, sum_4[7:0]} + {1'b0, carry_4[7:0]};
      partial_next[port] = sum_4[24:8];
      carries_next[port] = carry_4[24:8];
      low_carry_next[port] = low_sum[8];
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_projection
    assign projection_next[port] = sum_partial[port] + sum_carries[port] + {16'd0, sum_low_carry[port]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 2'd0;
      lookup_index <= '0;
      lookup_position <= '0;
      lookup_deflection <= '0;
      read_valid <= 2'd0;
      read_index <= '0;
      read_position <= '0;
      read_deflection <= '0;
      data_valid <= 2'd0;
      data_index <= '0;
      data_position <= '0;
      data_deflection <= '0;
      sum_valid <= 2'd0;
      sum_index <= '0;
      sum_partial <= '0;
      sum_carries <= '0;
      sum_low_carry <= 2'd0;
      sum_likelihood <= '0;
      entry_valid <= 2'd0;
      entry_index <= '0;
      entry_projection <= '0;
      entry_likelihood <= '0;
    end else begin
      lookup_valid <= {lookup_b, lookup_a};
      lookup_index <= {index_b, index_a};
      lookup_position <= {position_b, position_a};
      lookup_deflection <= {deflection_b, deflection_a};
      read_valid <= lookup_valid;
      read_index <= lookup_index;
      read_position <= lookup_position;
      read_deflection <= lookup_deflection;
      data_valid <= read_valid;
      data_index <= read_index;
      data_position <= read_position;
      data_deflection <= read_deflection;
      sum_valid <= data_valid;
      sum_index <= data_index;
      sum_partial <= partial_next;
      sum_carries <= carries_next;
      sum_low_carry <= low_carry_next;
      sum_likelihood <= likelihood_word;
      entry_valid <= sum_valid;
      entry_index <= sum_index;
      entry_likelihood <= sum_likelihood;
      entry_projection <= projection_next;
    end
  end

  // Start once every layer is complete and the last projection is in the window matrix
  // The projection pipeline's emptiness is registered a cycle ahead, to keep group_start and the arrivals
  // behind it short. A waiting tracklet is always looked up in its cycle, so pending is empty whenever
  // lookup_valid is low and needs no check of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_empty <= 1'b1;
    end else begin
      pipeline_empty <= !lookup_a && !(|lookup_valid) && !(|read_valid) && !(|data_valid) && !(|sum_valid);
    end
  end

  assign group_start = (&layer_done) && pipeline_empty && !group_checking;

  tkp_group_finder u_group_finder (
    .clk              (clk),
    .rst_n            (rst_n),
    .entry_valid      (entry_valid),
    .entry_index      (entry_index),
    .entry_projection (entry_projection),
    .entry_likelihood (entry_likelihood),
    .start            (group_start),
    .present          (present),
    .window           (window),
    .min_layers       (min_layers),
    .ll_threshold     (ll_threshold),
    .checking         (group_checking),
    .trg_valid        (trg_valid),
    .trg_word         (trg_word),
    .event_count      (event_count)
  );

endmodule
