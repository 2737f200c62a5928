// One layer of the tracklet processor: input lane, hit finder, tracklet unit, event
// buffer with its slots and readout, and the slice registers.
module tkp_slice #(
  parameter int FIT_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [19:0] smp_data,
  input  logic [4:0]  smp_pad,
  input  logic [4:0]  smp_bin,
  output logic        trk_valid,
  output logic [31:0] trk_data,
  output logic        trk_last,
  input  logic        trk_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  input  logic        evt_valid,
  input  logic        evt_accept,
  input  logic [7:0]  evt_number,
  output logic        evt_full,
  input  logic        scan_en,
  // The flow stitches the scan chains, so these two are not used in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // Registers
  logic [23:0][7:0] ped;
  logic [23:0][7:0] gain;
  logic [7:0]       threshold;
  logic [7:0]       lambdaL;
  logic [7:0]       lambdaS;
  logic [7:0]       alphaL;
  logic [7:0]       alphaS;
  logic             tail_enable;
  logic [5:0]       min_hits;
  logic [3:0]       pad_row;
  logic [4:0]       t_ref;
  logic [3:0]       charge_shift;
  logic [7:0]       rss_limit;
  logic             release_valid;
  logic [7:0]       release_number;
  logic             tag_error;
  logic             lost_event;
  logic [3:0]       missed_events;
  logic             unknown_decision;
  logic [7:0]       slot_state;
  logic [7:0]       event_count;

  tkp_slice_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .tag_error        (tag_error),
    .lost_event       (lost_event),
    .missed_events    (missed_events),
    .unknown_decision (unknown_decision),
    .slot_state       (slot_state),
    .event_count      (event_count),
    .ped              (ped),
    .gain             (gain),
    .threshold        (threshold),
    .lambdaL          (lambdaL),
    .lambdaS          (lambdaS),
    .alphaL           (alphaL),
    .alphaS           (alphaS),
    .tail_enable      (tail_enable),
    .min_hits         (min_hits),
    .pad_row          (pad_row),
    .t_ref            (t_ref),
    .charge_shift     (charge_shift),
    .rss_limit        (rss_limit),
    .release_valid    (release_valid),
    .release_number   (release_number)
  );

  // Input lane
  logic        event_open;
  logic        event_close;
  logic        sample_valid;
  logic [4:0]  sample_bin;
  logic [3:0]  sample_pair;
  logic [10:0] sample_even;
  logic [10:0] sample_odd;

  tkp_input_lane u_input_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_pad      (smp_pad),
    .smp_bin      (smp_bin),
    .ped          (ped),
    .gain         (gain),
    .lambdaL      (lambdaL),
    .lambdaS      (lambdaS),
    .alphaL       (alphaL),
    .alphaS       (alphaS),
    .tail_enable  (tail_enable),
    .event_open   (event_open),
    .event_close  (event_close),
    .tag_error    (tag_error),
    .sample_valid (sample_valid),
    .sample_bin   (sample_bin),
    .sample_pair  (sample_pair),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd)
  );

  // Hits and tracklets
  logic        hit_valid;
  logic [4:0]  hit_pad;
  logic [4:0]  hit_bin;
  logic [13:0] hit_charge;
  logic [11:0] hit_position;
  logic        event_end;

  tkp_hit_finder u_hit_finder (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_bin   (sample_bin),
    .sample_pair  (sample_pair),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd),
    .threshold    (threshold),
    .hit_valid    (hit_valid),
    .hit_pad      (hit_pad),
    .hit_bin      (hit_bin),
    .hit_charge   (hit_charge),
    .hit_position (hit_position),
    .event_end    (event_end)
  );

  tkp_tracklet_unit #(
    .FIT_ENTRIES (FIT_ENTRIES)
  ) u_tracklet_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hit_valid    (hit_valid),
    .hit_pad      (hit_pad),
    .hit_bin      (hit_bin),
    .hit_charge   (hit_charge),
    .hit_position (hit_position),
    .event_end    (event_end),
    .min_hits     (min_hits),
    .pad_row      (pad_row),
    .t_ref        (t_ref),
    .charge_shift (charge_shift),
    .rss_limit    (rss_limit),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .trk_last     (trk_last),
    .trk_ready    (trk_ready)
  );

  // Slots and decisions
  logic       drained;
  logic [1:0] drained_slot;
  logic       queue_pop;
  logic       queue_valid;
  logic       queue_stored;
  logic [1:0] queue_slot;
  logic [7:0] queue_number;
  logic [7:0] queue_dropped;
  logic       store_enable;
  logic [1:0] store_slot;
  logic       filling;

  tkp_slot_manager u_slot_manager (
    .clk                (clk),
    .rst_n              (rst_n),
    .evt_valid          (evt_valid),
    .evt_accept         (evt_accept),
    .evt_number         (evt_number),
    .event_open         (event_open),
    .event_close        (event_close),
    .release_valid      (release_valid),
    .release_number     (release_number),
    .drained            (drained),
    .drained_slot       (drained_slot),
    .queue_pop          (queue_pop),
    .queue_valid        (queue_valid),
    .queue_stored       (queue_stored),
    .queue_slot         (queue_slot),
    .queue_number       (queue_number),
    .queue_dropped      (queue_dropped),
    .store_enable       (store_enable),
    .store_slot         (store_slot),
    .filling            (filling),
    .lost_event         (lost_event),
    .missed_events      (missed_events),
    .unknown_decision   (unknown_decision),
    .slot_state         (slot_state),
    .event_count        (event_count),
    .evt_full           (evt_full)
  );

  // Event buffer and readout
  logic        read_enable;
  logic        read_buffer;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  tkp_event_buffer u_event_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_bin   (sample_bin),
    .sample_pair  (sample_pair),
    .sample_even  (sample_even),
    .sample_odd   (sample_odd),
    .store_enable (store_enable),
    .store_slot   (store_slot),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data    (read_data)
  );

  tkp_readout_reader u_readout_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .queue_valid        (queue_valid),
    .queue_stored       (queue_stored),
    .queue_slot         (queue_slot),
    .queue_number       (queue_number),
    .queue_dropped      (queue_dropped),
    .queue_pop          (queue_pop),
    .filling            (filling),
    .store_slot         (store_slot),
    .tag_error          (tag_error),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .read_data          (read_data),
    .drained            (drained),
    .drained_slot       (drained_slot),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_last            (rd_last),
    .rd_ready           (rd_ready)
  );

endmodule
