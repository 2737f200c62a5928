// Groups in a window, the best group and the trigger word.
// We keep the window relation as a matrix, in_window[a][b] = (0 <= P_b - P_a <= 8*window), and fill it in
// the cycle after a projection arrives, comparing it with every stored projection and with the other one of
// its cycle. The slot index is decoded to one-hot ahead of the check register, because each decoded bit
// selects a whole row and column of the matrix. After start the groups are formed in two halves of eight on consecutive cycles, and each half
// passes through members, sum, pairwise compares and a one-hot pick. The best group is the valid one with
// the largest sum, and ties go to the lower index of a.
module tkp_group_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       entry_valid,
  input  logic [1:0][3:0]  entry_index,
  input  logic [1:0][16:0] entry_projection,
  input  logic [1:0][15:0] entry_likelihood,
  input  logic             start,
  input  logic [15:0]      present,
  input  logic [7:0]       window,
  input  logic [2:0]       min_layers,
  input  logic [15:0]      ll_threshold,
  output logic             checking,
  output logic             trg_valid,
  output logic [15:0]      trg_word,
  output logic [7:0]       event_count
);

  typedef struct packed {
    logic        valid;
    logic [3:0]  layers;
    logic [17:0] sum;
  } candidate_t;

  // Projection split at bit 11 for the window checks
  typedef struct packed {
    logic [5:0]  high;
    logic [5:0]  high_next;
    logic [5:0]  high_previous;
    logic [10:0] low;
    logic [11:0] low_upper;
    logic [11:0] low_lower;
  } reference_t;

  function automatic reference_t reference(logic [16:0] projection_value, logic [10:0] span_value);
    reference_t result;

    result.high = projection_value[16:11];
    result.high_next = projection_value[16:11] + 6'd1;
    result.high_previous = projection_value[16:11] - 6'd1;
    result.low = projection_value[10:0];
    result.low_upper = {1'b0, projection_value[10:0]} + {1'b0, span_value};
    result.low_lower = {1'b0, projection_value[10:0]} - {1'b0, span_value};
    return result;
  endfunction

  // Window checks of a stored projection P_s against a new one P_n, given as a reference.
  // With P = 2048 * high + low and span below 2048, P_s - P_n in [0, span] needs high_s equal to high_n or
  // one above it, and P_s - P_n in [-span, 0] needs it equal or one below; the rest is on the low parts.
  function automatic logic [1:0] window_check(logic [16:0] stored, reference_t new_entry);
    logic same;
    logic above;
    logic below;
    logic low_less;
    logic low_equal;
    logic within_upper;
    logic within_lower;
    logic forward;
    logic backward;

    same = (stored[16:11] == new_entry.high);
    above = (stored[16:11] == new_entry.high_next);
    below = (stored[16:11] == new_entry.high_previous);
    low_less = (stored[10:0] < new_entry.low);
    low_equal = (stored[10:0] == new_entry.low);
    within_upper = (stored[10:0] <= new_entry.low_upper[10:0]);
    within_lower = (stored[10:0] >= new_entry.low_lower[10:0]);
    forward = (same && !low_less && (new_entry.low_upper[11] || within_upper))
           || (above && new_entry.low_upper[11] && within_upper);
    backward = (same && (low_less || low_equal) && (new_entry.low_lower[11] || within_lower))
            || (below && new_entry.low_lower[11] && within_lower);
    return {forward, backward};
  endfunction

  // Check stage, stored projections, likelihoods and the window matrix
  logic [1:0]         check_valid;
  logic [1:0][16:0]   check_projection;
  logic [1:0][15:0]   check_likelihood;
  reference_t [1:0]   check_reference;
  logic [15:0][16:0]  projection;
  logic [15:0][15:0]  likelihood;
  logic [15:0][15:0]  in_window;
  logic [10:0]        span;
  logic [1:0][15:0]   check_onehot;
  logic [1:0][15:0]   row_next;
  logic [1:0][15:0]   column_next;
  logic [1:0]         pair_check;
  logic [15:0]        row_new;

  // Group stages
  logic [3:0]         phase;
  logic [7:0]         present_kept;
  logic [7:0]         present_now;
  logic [7:0][17:0]   partial_sum_next;
  logic [7:0][17:0]   partial_carry_next;
  logic [7:0][3:0]    hit_next;
  logic [7:0]         member_valid_next;
  logic [7:0][17:0]   partial_sum;
  logic [7:0][17:0]   partial_carry;
  logic [7:0][3:0]    hit;
  logic [7:0]         member_valid;
  candidate_t [7:0]   candidate_next;
  candidate_t [7:0]   candidate;
  candidate_t [7:0]   ranked;
  logic [7:0][7:0]    greater_next;
  logic [7:0][7:0]    greater;
  logic [7:0]         electron;
  logic [7:0]         winner;
  candidate_t         half_best;
  logic               half_electron;
  logic [3:0]         half_count;
  candidate_t         first_best;
  logic               first_electron;
  logic [3:0]         total_count;
  logic [4:0]         event_total;
  logic               take_second;
  logic               best_valid;
  logic [3:0]         best_layers;
  logic               best_electron;

  // Reference of each new projection, one cycle ahead of its checks
  assign span = {window, 3'd0};
  assign checking = |check_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 2'd0;
      check_onehot <= '0;
      check_projection <= '0;
      check_likelihood <= '0;
      check_reference <= '0;
    end else begin
      check_valid <= entry_valid;
      check_projection <= entry_projection;
      check_likelihood <= entry_likelihood;
      for (int port = 0; port < 2; port++) begin
        check_onehot[port] <= entry_valid[port] ? (16'd1 << entry_index[port]) : 16'd0;
        check_reference[port] <= reference(entry_projection[port], span);
      end
    end
  end

  // Checks of each new projection against the stored ones
  // A row takes the new tracklet's results towards present tracklets and 0 towards the others; an entry
  // towards a tracklet that arrives later is written again then, so the later of two tracklets sets it.
  always_comb begin
    logic [1:0] check;

    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 16; slot++) begin
        check = window_check(projection[slot], check_reference[port]);
        row_next[port][slot] = check[1] && present[slot];
        column_next[port][slot] = check[0] && present[slot];
      end
    end

    // The pair of one cycle: in_window[index 0][index 1] and in_window[index 1][index 0]
    pair_check = window_check(check_projection[1], check_reference[0]);
    for (int slot = 0; slot < 16; slot++) begin
      if (check_onehot[1][slot]) begin
        row_next[0][slot] = pair_check[1];
      end
      if (check_onehot[0][slot]) begin
        row_next[1][slot] = pair_check[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection <= '0;
      likelihood <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (check_onehot[port][slot]) begin
            projection[slot] <= check_projection[port];
            likelihood[slot] <= check_likelihood[port];
          end
        end
      end
    end
  end

  // Matrix; at start rows 8 to 15 move into rows 0 to 7, where the group stage reads its second half
  assign row_new = check_onehot[0] | check_onehot[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= '0;
    end else begin
      for (int row = 0; row < 16; row++) begin
        for (int column = 0; column < 16; column++) begin
          if (start) begin
            if (row < 8) begin
              in_window[row][column] <= in_window[row + 8][column];
            end
          end else if (row == column) begin
            if (row_new[row]) begin
              in_window[row][column] <= 1'b1;
            end
          end else if (row_new[row]) begin
            in_window[row][column] <= check_onehot[1][row] ? row_next[1][column] : row_next[0][column];
          end else if (check_onehot[0][column]) begin
            in_window[row][column] <= column_next[0][row];
          end else if (check_onehot[1][column]) begin
            in_window[row][column] <= column_next[1][row];
          end
        end
      end
    end
  end

  // Members and layers of eight groups; lower half in the start cycle, upper half in the next
  // The four members are reduced to a sum and a carry word here, so that the next stage holds one adder.
  assign present_now = phase[0] ? present_kept : present[7:0];

  always_comb begin
    logic [3:0][17:0] member;
    logic [17:0]      first_sum;
    logic [17:0]      first_carry;
    logic [2:0]       layer_total;

    for (int unit = 0; unit < 8; unit++) begin
      for (int layer = 0; layer < 4; layer++) begin
        member[layer] = 18'd0;
        for (int slot = 3; slot >= 0; slot--) begin
          if (in_window[unit][4 * layer + slot]) begin
            member[layer] = {2'd0, likelihood[4 * layer + slot]};
          end
        end
        hit_next[unit][layer] = |in_window[unit][4 * layer +: 4];
      end

      // Two rows of full adders, four words to two
      first_sum = member[0] ^ member[1] ^ member[2];
      first_carry = ((member[0] & member[1]) | (member[0] & member[2]) | (member[1] & member[2])) << 1;
      partial_sum_next[unit] = first_sum ^ first_carry ^ member[3];
      partial_carry_next[unit] = ((first_sum & first_carry) | (first_sum & member[3])
                                 | (first_carry & member[3])) << 1;

      layer_total = {2'd0, hit_next[unit][0]} + {2'd0, hit_next[unit][1]}
                  + {2'd0, hit_next[unit][2]} + {2'd0, hit_next[unit][3]};
      if (min_layers == 3'd4) begin
        member_valid_next[unit] = present_now[unit] && (layer_total == 3'd4);
      end else begin
        member_valid_next[unit] = present_now[unit] && (layer_total >= 3'd3);
      end
    end
  end

  // Sums
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      candidate_next[unit].valid = member_valid[unit];
      candidate_next[unit].layers = hit[unit];
      candidate_next[unit].sum = partial_sum[unit] + partial_carry[unit];
    end
  end

  // Every pair of sums compared at once, and each sum with the threshold
  always_comb begin
    for (int upper = 0; upper < 8; upper++) begin
      for (int lower = 0; lower < 8; lower++) begin
        greater_next[upper][lower] = (upper > lower) && (candidate[upper].sum > candidate[lower].sum);
      end
    end
  end

  // A valid candidate wins when every valid one below it has a smaller sum and none above it a larger one
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      winner[unit] = ranked[unit].valid;
      for (int other = 0; other < 8; other++) begin
        if (other < unit) begin
          winner[unit] = winner[unit] && (!ranked[other].valid || greater[unit][other]);
        end else if (other > unit) begin
          winner[unit] = winner[unit] && (!ranked[other].valid || !greater[other][unit]);
        end
      end
    end

    half_best = '0;
    half_electron = 1'b0;
    half_count = 4'd0;
    for (int unit = 0; unit < 8; unit++) begin
      if (winner[unit]) begin
        half_best = half_best | ranked[unit];
        half_electron = half_electron | electron[unit];
      end
      half_count = half_count + {3'd0, ranked[unit].valid};
    end
  end

  // The pipeline registers load every cycle, and phase marks the cycles in which a half is in them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      present_kept <= 8'd0;
      partial_sum <= '0;
      partial_carry <= '0;
      hit <= '0;
      member_valid <= 8'd0;
      candidate <= '0;
      ranked <= '0;
      greater <= '0;
      electron <= 8'd0;
      first_best <= '0;
      first_electron <= 1'b0;
      total_count <= 4'd0;
    end else begin
      phase <= {phase[2:0], start};
      if (start) begin
        present_kept <= present[15:8];
      end
      partial_sum <= partial_sum_next;
      partial_carry <= partial_carry_next;
      hit <= hit_next;
      member_valid <= member_valid_next;
      candidate <= candidate_next;
      ranked <= candidate;
      greater <= greater_next;
      for (int unit = 0; unit < 8; unit++) begin
        electron[unit] <= candidate[unit].sum >= {2'd0, ll_threshold};
      end
      if (phase[2]) begin
        first_best <= half_best;
        first_electron <= half_electron;
        total_count <= half_count;
      end
    end
  end

  // Best of both halves and the trigger word
  assign event_total = {1'b0, total_count} + {1'b0, half_count};
  assign take_second = half_best.valid && (!first_best.valid || half_best.sum > first_best.sum);
  assign best_valid = take_second ? half_best.valid : first_best.valid;
  assign best_layers = take_second ? half_best.layers : first_best.layers;
  assign best_electron = take_second ? half_electron : first_electron;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_valid <= 1'b0;
      trg_word <= 16'd0;
      event_count <= 8'd0;
    end else begin
      trg_valid <= phase[3];
      if (phase[3]) begin
        trg_word <= {best_valid && best_electron,
                     best_valid ? best_layers : 4'd0,
                     (event_total > 5'd7) ? 3'd7 : event_total[2:0],
                     event_count};
        event_count <= event_count + 8'd1;
      end
    end
  end

endmodule
