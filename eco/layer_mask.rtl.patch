diff --git a/rtl/top/tkp_config_decoder.sv b/rtl/top/tkp_config_decoder.sv
index 0f687fd..e3f235a 100644
--- a/rtl/top/tkp_config_decoder.sv
+++ b/rtl/top/tkp_config_decoder.sv
@@ -31,6 +31,7 @@ module tkp_config_decoder (
   input  logic [7:0]      event_count,
   output logic [7:0]      window,
   output logic [2:0]      min_layers,
+  output logic [3:0]      layer_mask,
   output logic [15:0]     ll_threshold,
   output logic            reply_ready,
   output logic [3:0]      reply_target,
@@ -430,6 +431,7 @@ module tkp_config_decoder (
     .event_count  (event_count),
     .window       (window),
     .min_layers   (min_layers),
+    .layer_mask   (layer_mask),
     .ll_threshold (ll_threshold)
   );
 
diff --git a/rtl/top/tkp_matcher.sv b/rtl/top/tkp_matcher.sv
index e5e2a84..35356b4 100644
--- a/rtl/top/tkp_matcher.sv
+++ b/rtl/top/tkp_matcher.sv
@@ -13,6 +13,7 @@ module tkp_matcher (
   input  logic [3:0]       word_last,
   input  logic [7:0]       window,
   input  logic [2:0]       min_layers,
+  input  logic [3:0]       layer_mask,
   input  logic [15:0]      ll_threshold,
   input  logic             access_valid,
   input  logic             access_write,
@@ -41,6 +42,7 @@ module tkp_matcher (
   logic              group_checking;
   logic [3:0][2:0]   layer_count_kept;
   logic [3:0]        layer_done_kept;
+  logic [3:0]        word_nonnull;
   logic [3:0]        layer_accept;
   logic [3:0]        layer_store;
   logic [15:0]       arrival;
@@ -123,11 +125,13 @@ module tkp_matcher (
   assign layer_count_kept = group_start ? '0 : layer_count;
   assign layer_done_kept = group_start ? 4'd0 : layer_done;
 
+  // A masked layer's words act as null words, but its trk_last still completes the layer
   always_comb begin
     for (int layer = 0; layer < 4; layer++) begin
+      word_nonnull[layer] = (word_data[layer] != 32'd0) && !layer_mask[layer];
       layer_accept[layer] = word_valid[layer] && !layer_done_kept[layer];
       layer_store[layer] = layer_accept[layer]
-                        && (word_data[layer] != 32'd0)
+                        && word_nonnull[layer]
                         && (layer_count_kept[layer] < 3'd4);
     end
   end
@@ -139,7 +143,7 @@ module tkp_matcher (
     logic slot_free;
 
     for (int layer = 0; layer < 4; layer++) begin
-      word_stored = word_valid[layer] && (word_data[layer] != 32'd0);
+      word_stored = word_valid[layer] && word_nonnull[layer];
       for (int slot = 0; slot < 4; slot++) begin
         slot_free = !layer_done[layer] && (layer_count[layer] == 3'(slot));
         arrival[4 * layer + slot] = word_stored && (group_start ? (slot == 0) : slot_free);
diff --git a/rtl/top/tkp_top.sv b/rtl/top/tkp_top.sv
index a0643b5..b36b71d 100644
--- a/rtl/top/tkp_top.sv
+++ b/rtl/top/tkp_top.sv
@@ -68,6 +68,7 @@ module tkp_top (
 
   logic [7:0]       window;
   logic [2:0]       min_layers;
+  logic [3:0]       layer_mask;
   logic [15:0]      ll_threshold;
   logic [7:0]       event_count;
   logic             access_valid;
@@ -255,6 +256,7 @@ module tkp_top (
     .word_last            (word_last),
     .window               (window),
     .min_layers           (min_layers),
+    .layer_mask           (layer_mask),
     .ll_threshold         (ll_threshold),
     .access_valid         (access_valid),
     .access_write         (access_write),
@@ -298,6 +300,7 @@ module tkp_top (
     .event_count          (event_count),
     .window               (window),
     .min_layers           (min_layers),
+    .layer_mask           (layer_mask),
     .ll_threshold         (ll_threshold),
     .reply_ready          (reply_ready),
     .reply_target         (reply_target),
diff --git a/rtl/top/tkp_top_registers.sv b/rtl/top/tkp_top_registers.sv
index 0634f63..3249b85 100644
--- a/rtl/top/tkp_top_registers.sv
+++ b/rtl/top/tkp_top_registers.sv
@@ -14,6 +14,7 @@ module tkp_top_registers (
   input  logic [7:0]  event_count,
   output logic [7:0]  window,
   output logic [2:0]  min_layers,
+  output logic [3:0]  layer_mask,
   output logic [15:0] ll_threshold
 );
 
@@ -42,11 +43,15 @@ module tkp_top_registers (
     if (!rst_n) begin
       window <= 8'd32;
       min_layers <= 3'd3;
+      layer_mask <= 4'd0;
       ll_threshold <= 16'hffff;
     end else if (write) begin
       case (address)
         8'd0: window <= write_data;
-        8'd1: min_layers <= write_data[2:0];
+        8'd1: begin
+          min_layers <= write_data[2:0];
+          layer_mask <= write_data[7:4];
+        end
         8'd2: ll_threshold[15:8] <= write_data;
         8'd3: ll_threshold[7:0] <= write_data;
         default: begin
@@ -99,7 +104,7 @@ module tkp_top_registers (
   always_comb begin
     case (address)
       8'd0: read_data = window;
-      8'd1: read_data = {5'd0, min_layers};
+      8'd1: read_data = {layer_mask, 1'b0, min_layers};
       8'd2: read_data = ll_threshold[15:8];
       8'd3: read_data = ll_threshold[7:0];
       8'd16: read_data = cmd_error_count;
