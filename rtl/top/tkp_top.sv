// Spurwing-TKP top level: four slices, the matcher, the readout merger and the configuration decoder
module tkp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        smp0_valid,
  input  logic [19:0] smp0_data,
  input  logic [4:0]  smp0_pad,
  input  logic [4:0]  smp0_bin,
  input  logic        smp1_valid,
  input  logic [19:0] smp1_data,
  input  logic [4:0]  smp1_pad,
  input  logic [4:0]  smp1_bin,
  input  logic        smp2_valid,
  input  logic [19:0] smp2_data,
  input  logic [4:0]  smp2_pad,
  input  logic [4:0]  smp2_bin,
  input  logic        smp3_valid,
  input  logic [19:0] smp3_data,
  input  logic [4:0]  smp3_pad,
  input  logic [4:0]  smp3_bin,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_data,
  output logic        trg_valid,
  output logic [15:0] trg_word,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  logic [3:0]       slice_rst_n;
  logic             core_rst_n;
  logic             link_domain_rst_n;

  logic [3:0]       smp_valid;
  logic [3:0][19:0] smp_data;
  logic [3:0][4:0]  smp_pad;
  logic [3:0][4:0]  smp_bin;

  logic [3:0]       trk_valid;
  logic [3:0][31:0] trk_data;
  logic [3:0]       trk_last;
  logic             trk_ready;
  logic [3:0]       rd_valid;
  logic [3:0][31:0] rd_data;
  logic [3:0]       rd_last;
  logic [3:0]       rd_ready;
  logic [3:0]       cfg_valid;
  logic [7:0]       cfg_data;
  logic [3:0]       cfg_rvalid;
  logic [3:0][7:0]  cfg_rdata;
  logic             evt_valid;
  logic             evt_accept;
  logic [7:0]       evt_number;
  logic [3:0]       evt_full;

  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_last;

  logic [7:0]       window;
  logic [2:0]       min_layers;
  logic [3:0]       layer_mask;
  logic [15:0]      ll_threshold;
  logic [7:0]       event_count;
  logic             access_valid;
  logic             access_write;
  logic             access_table;
  logic [8:0]       access_address;
  logic [31:0]      access_data;
  logic             access_taken;
  logic [31:0]      geometry_read_data;
  logic [15:0]      likelihood_read_data;

  logic             reply_ready;
  logic [3:0]       reply_target;
  logic [15:0]      reply_address;
  logic [31:0]      reply_data;
  logic             reply_pop;
  logic             release_valid;
  logic [7:0]       release_number;
  logic             release_taken;

  logic             link_up;
  logic             link_was_reset;
  logic             space_ok;
  logic             write_valid;
  logic [31:0]      write_data;
  logic             write_last;

  // Resets
  tkp_reset_distribution u_reset_distribution (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .test_mode         (test_mode),
    .slice_rst_n       (slice_rst_n),
    .core_rst_n        (core_rst_n),
    .link_domain_rst_n (link_domain_rst_n)
  );

  // Slices
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_data = {smp3_data, smp2_data, smp1_data, smp0_data};
  assign smp_pad = {smp3_pad, smp2_pad, smp1_pad, smp0_pad};
  assign smp_bin = {smp3_bin, smp2_bin, smp1_bin, smp0_bin};

  tkp_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .smp_pad    (smp_pad[0]),
    .smp_bin    (smp_bin[0]),
    .trk_valid  (trk_valid[0]),
    .trk_data   (trk_data[0]),
    .trk_last   (trk_last[0]),
    .trk_ready  (trk_ready),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[0]),
    .rd_last    (rd_last[0]),
    .rd_ready   (rd_ready[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_data   (cfg_data),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .evt_valid  (evt_valid),
    .evt_accept (evt_accept),
    .evt_number (evt_number),
    .evt_full   (evt_full[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  tkp_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .smp_pad    (smp_pad[1]),
    .smp_bin    (smp_bin[1]),
    .trk_valid  (trk_valid[1]),
    .trk_data   (trk_data[1]),
    .trk_last   (trk_last[1]),
    .trk_ready  (trk_ready),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[1]),
    .rd_last    (rd_last[1]),
    .rd_ready   (rd_ready[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_data   (cfg_data),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .evt_valid  (evt_valid),
    .evt_accept (evt_accept),
    .evt_number (evt_number),
    .evt_full   (evt_full[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  tkp_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .smp_pad    (smp_pad[2]),
    .smp_bin    (smp_bin[2]),
    .trk_valid  (trk_valid[2]),
    .trk_data   (trk_data[2]),
    .trk_last   (trk_last[2]),
    .trk_ready  (trk_ready),
    .rd_valid   (rd_valid[2]),
    .rd_data    (rd_data[2]),
    .rd_last    (rd_last[2]),
    .rd_ready   (rd_ready[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_data   (cfg_data),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .evt_valid  (evt_valid),
    .evt_accept (evt_accept),
    .evt_number (evt_number),
    .evt_full   (evt_full[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  tkp_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .smp_pad    (smp_pad[3]),
    .smp_bin    (smp_bin[3]),
    .trk_valid  (trk_valid[3]),
    .trk_data   (trk_data[3]),
    .trk_last   (trk_last[3]),
    .trk_ready  (trk_ready),
    .rd_valid   (rd_valid[3]),
    .rd_data    (rd_data[3]),
    .rd_last    (rd_last[3]),
    .rd_ready   (rd_ready[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_data   (cfg_data),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .evt_valid  (evt_valid),
    .evt_accept (evt_accept),
    .evt_number (evt_number),
    .evt_full   (evt_full[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow, which connects scan_in[19:16]
  assign scan_out[19:16] = 4'd0;

  // Tracklets and trigger
  tkp_tracklet_collector u_tracklet_collector (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .trk_valid  (trk_valid),
    .trk_data   (trk_data),
    .trk_last   (trk_last),
    .trk_ready  (trk_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  tkp_matcher u_matcher (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_last            (word_last),
    .window               (window),
    .min_layers           (min_layers),
    .layer_mask           (layer_mask),
    .ll_threshold         (ll_threshold),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_table         (access_table),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_taken         (access_taken),
    .geometry_read_data   (geometry_read_data),
    .likelihood_read_data (likelihood_read_data),
    .trg_valid            (trg_valid),
    .trg_word             (trg_word),
    .event_count          (event_count)
  );

  // Configuration
  tkp_config_decoder u_config_decoder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_data             (cmd_data),
    .cfg_valid            (cfg_valid),
    .cfg_data             (cfg_data),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rdata            (cfg_rdata),
    .evt_valid            (evt_valid),
    .evt_accept           (evt_accept),
    .evt_number           (evt_number),
    .evt_full             (evt_full),
    .release_valid        (release_valid),
    .release_number       (release_number),
    .release_taken        (release_taken),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_table         (access_table),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_taken         (access_taken),
    .geometry_read_data   (geometry_read_data),
    .likelihood_read_data (likelihood_read_data),
    .event_count          (event_count),
    .window               (window),
    .min_layers           (min_layers),
    .layer_mask           (layer_mask),
    .ll_threshold         (ll_threshold),
    .reply_ready          (reply_ready),
    .reply_target         (reply_target),
    .reply_address        (reply_address),
    .reply_data           (reply_data),
    .reply_pop            (reply_pop)
  );

  // Readout
  tkp_readout_merger u_readout_merger (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready),
    .reply_ready     (reply_ready),
    .reply_target    (reply_target),
    .reply_address   (reply_address),
    .reply_data      (reply_data),
    .reply_pop       (reply_pop),
    .release_valid   (release_valid),
    .release_number  (release_number),
    .release_taken   (release_taken),
    .link_up         (link_up),
    .link_was_reset  (link_was_reset),
    .space_ok        (space_ok),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_last      (write_last)
  );

  tkp_readout_fifo u_readout_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_last      (write_last),
    .space_ok        (space_ok),
    .link_up         (link_up),
    .link_was_reset  (link_was_reset),
    .link_clk        (link_clk),
    .link_rst_n      (link_domain_rst_n),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_last         (ro_last),
    .ro_ready        (ro_ready)
  );

endmodule
