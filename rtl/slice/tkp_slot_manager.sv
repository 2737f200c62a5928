// Slot manager. An opening event takes the lowest free slot of the event buffer, or a
// place in the list of events waiting without data. A decision first rejects every
// older waiting event, then queues, frees or drops the event it names; accepted events
// wait in the readout queue, and a read-out slot stays drained until released. An accepted
// event is pending from its accept until the release of its number, which the merger asks
// for once the record has left every slice, so all four slices count the same pending
// events. An accept without data is queued only while fewer than eight events are pending,
// and a stored accept always is; the entry keeps the number of accepts without data that
// were dropped since the previous entry, for the header of its part.
module tkp_slot_manager (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       evt_valid,
  input  logic       evt_accept,
  input  logic [7:0] evt_number,
  input  logic       event_open,
  input  logic       event_close,
  input  logic       release_valid,
  input  logic [7:0] release_number,
  input  logic       drained,
  input  logic [1:0] drained_slot,
  input  logic       queue_pop,
  output logic       queue_valid,
  output logic       queue_stored,
  output logic [1:0] queue_slot,
  output logic [7:0] queue_number,
  output logic [7:0] queue_dropped,
  output logic       store_enable,
  output logic [1:0] store_slot,
  output logic       filling,
  output logic       lost_event,
  output logic [3:0] missed_events,
  output logic       unknown_decision,
  output logic [7:0] slot_state,
  output logic [7:0] event_count,
  output logic       evt_full
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] QUEUED = 2'd2;
  localparam logic [1:0] DRAINED = 2'd3;

  // Decision registers
  // The port register and a second stage line a decision up with the opening pulse of
  // a sample from the same port cycle, which leaves the lane one cycle later.
  logic       evt_valid_q;
  logic       evt_accept_q;
  logic [7:0] evt_number_q;
  logic       decision_valid;
  logic       decision_accept;
  logic [7:0] decision_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
      evt_accept_q <= 1'b0;
      evt_number_q <= '0;
      decision_valid <= 1'b0;
      decision_accept <= 1'b0;
      decision_number <= '0;
    end else begin
      evt_valid_q <= evt_valid;
      evt_accept_q <= evt_accept;
      evt_number_q <= evt_number;
      decision_valid <= evt_valid_q;
      decision_accept <= evt_accept_q;
      decision_number <= evt_number_q;
    end
  end

  // Slots and the list of events waiting without data
  logic [3:0][1:0] state;
  logic [3:0][7:0] slot_number;
  logic [3:0]      list_valid;
  logic [3:0][7:0] list_number;

  // Readout queue
  localparam int QUEUE_DEPTH = 12;

  logic [QUEUE_DEPTH-1:0]      entry_stored;
  logic [QUEUE_DEPTH-1:0][1:0] entry_slot;
  logic [QUEUE_DEPTH-1:0][7:0] entry_number;
  logic [QUEUE_DEPTH-1:0][7:0] entry_dropped;
  logic [3:0]                  oldest;
  logic [3:0]                  head;
  logic [3:0]                  tail;
  logic [3:0]                  count;
  logic [3:0]                  pending;
  logic [7:0]                  dropped;

  // Opening
  logic       slot_found;
  logic [1:0] open_slot;
  logic       list_found;
  logic [1:0] open_entry;

  always_comb begin
    slot_found = 1'b0;
    open_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == FREE) begin
        slot_found = 1'b1;
        open_slot = 2'(s);
      end
    end
    list_found = 1'b0;
    open_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (!list_valid[e]) begin
        list_found = 1'b1;
        open_entry = 2'(e);
      end
    end
  end

  // Decision
  // An event m is older than n when (n - m) mod 256 lies in 1 .. 127.
  logic [3:0] slot_older;
  logic [3:0] slot_match;
  logic [3:0] list_older;
  logic [3:0] list_match;
  logic [7:0] slot_age [4];
  logic [7:0] list_age [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_age[s] = decision_number - slot_number[s];
      slot_older[s] = decision_valid && state[s] == WAITING && slot_age[s] != 8'd0 && !slot_age[s][7];
      slot_match[s] = decision_valid && state[s] == WAITING && slot_age[s] == 8'd0;
    end
    for (int e = 0; e < 4; e++) begin
      list_age[e] = decision_number - list_number[e];
      list_older[e] = decision_valid && list_valid[e] && list_age[e] != 8'd0 && !list_age[e][7];
      list_match[e] = decision_valid && list_valid[e] && list_age[e] == 8'd0;
    end
  end

  // Only the first matching entry is decided, slots before the list
  logic       slot_hit;
  logic [1:0] hit_slot;
  logic       list_hit;
  logic [1:0] hit_entry;

  always_comb begin
    slot_hit = 1'b0;
    hit_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_match[s]) begin
        slot_hit = 1'b1;
        hit_slot = 2'(s);
      end
    end
    list_hit = 1'b0;
    hit_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (list_match[e]) begin
        list_hit = !slot_hit;
        hit_entry = 2'(e);
      end
    end
  end

  // Queue entry of an accept
  // A pending stored event holds its slot until its release, so at most four are pending,
  // and an accept without data enters only below eight pending events, so at most eight of
  // those are pending: twelve entries hold every pending event. An accept without data that
  // finds eight events pending gets no part of its own and is counted in the header of the
  // next accepted event.
  logic push;
  logic push_stored;
  logic push_nodata;

  assign push_stored = decision_accept && slot_hit;
  assign push_nodata = decision_accept && list_hit && pending < 4'd8;
  assign push = push_stored || push_nodata;

  // Next slot and list state
  logic [3:0][1:0] state_next;
  logic [3:0]      list_valid_next;

  always_comb begin
    state_next = state;
    list_valid_next = list_valid;
    for (int s = 0; s < 4; s++) begin
      if (slot_older[s]) begin
        state_next[s] = FREE;
      end
      if (slot_hit && hit_slot == 2'(s)) begin
        state_next[s] = decision_accept ? QUEUED : FREE;
      end
      if (release_valid && state[s] == DRAINED && slot_number[s] == release_number) begin
        state_next[s] = FREE;
      end
      if (drained && drained_slot == 2'(s) && state[s] == QUEUED) begin
        state_next[s] = DRAINED;
      end
      if (event_open && slot_found && open_slot == 2'(s)) begin
        state_next[s] = WAITING;
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (list_older[e] || (list_hit && hit_entry == 2'(e))) begin
        list_valid_next[e] = 1'b0;
      end
      if (event_open && !slot_found && list_found && open_entry == 2'(e)) begin
        list_valid_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      slot_number <= '0;
      list_valid <= '0;
      list_number <= '0;
      event_count <= '0;
      store_enable <= 1'b0;
      store_slot <= '0;
      filling <= 1'b0;
      evt_full <= 1'b0;
    end else begin
      state <= state_next;
      list_valid <= list_valid_next;
      evt_full <= state_next[0] != FREE && state_next[1] != FREE && state_next[2] != FREE && state_next[3] != FREE;
      if (event_open) begin
        event_count <= event_count + 8'd1;
        store_enable <= slot_found;
        store_slot <= open_slot;
        filling <= slot_found;
        if (slot_found) begin
          slot_number[open_slot] <= event_count;
        end else if (list_found) begin
          list_number[open_entry] <= event_count;
        end
      end else if (event_close) begin
        filling <= 1'b0;
      end
    end
  end

  // Counter pulses
  logic [3:0] older_total;

  always_comb begin
    older_total = 4'd0;
    for (int k = 0; k < 4; k++) begin
      older_total = older_total + {3'd0, slot_older[k]} + {3'd0, list_older[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= 1'b0;
      missed_events <= '0;
      unknown_decision <= 1'b0;
    end else begin
      lost_event <= event_open && !slot_found && !list_found;
      missed_events <= older_total;
      unknown_decision <= decision_valid && !slot_hit && !list_hit;
    end
  end

  // Readout queue
  // Entries from oldest to head have started their parts and wait for their release;
  // entries from head to tail wait for their parts. A release frees the oldest entry when
  // it names that entry's event.
  logic       pop;
  logic       drop;
  logic       retire;
  logic [3:0] oldest_next;
  logic [3:0] head_next;
  logic [3:0] tail_next;

  assign pop = queue_pop && count != 4'd0;
  assign drop = decision_accept && list_hit && !push_nodata;
  assign retire = release_valid && pending != count && entry_number[oldest] == release_number;
  assign oldest_next = (oldest == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : oldest + 4'd1;
  assign head_next = (head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : head + 4'd1;
  assign tail_next = (tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : tail + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stored <= '0;
      entry_slot <= '0;
      entry_number <= '0;
      entry_dropped <= '0;
      oldest <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      pending <= '0;
      dropped <= '0;
    end else begin
      if (push) begin
        entry_stored[tail] <= push_stored;
        entry_slot[tail] <= hit_slot;
        entry_number[tail] <= decision_number;
        entry_dropped[tail] <= dropped;
        tail <= tail_next;
      end
      if (pop) begin
        head <= head_next;
      end
      if (retire) begin
        oldest <= oldest_next;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
      pending <= pending + {3'd0, push} - {3'd0, retire};
      if (push) begin
        dropped <= 8'd0;
      end else if (drop && dropped != 8'd255) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

  assign queue_valid = count != 4'd0;
  assign queue_stored = entry_stored[head];
  assign queue_slot = entry_slot[head];
  assign queue_number = entry_number[head];
  assign queue_dropped = entry_dropped[head];

  // Read-back of the slot states, slot 0 lowest
  assign slot_state = {state[3], state[2], state[1], state[0]};

endmodule
