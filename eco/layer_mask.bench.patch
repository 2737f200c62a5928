diff --git a/designs/tkp_top.json b/designs/tkp_top.json
index d914be9..d81fa2e 100644
--- a/designs/tkp_top.json
+++ b/designs/tkp_top.json
@@ -74,7 +74,9 @@
       "+test=fits",
       "+test=fits +test_mode=1",
       "+test=handover",
-      "+test=tables +table_drops"
+      "+test=tables +table_drops",
+      "+test=mask",
+      "+test=mask_traffic"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/tkp_top_tb.sv b/tb/tkp_top_tb.sv
index c57d6c2..1e9ce26 100644
--- a/tb/tkp_top_tb.sv
+++ b/tb/tkp_top_tb.sv
@@ -9,6 +9,8 @@ module tkp_top_tb;
   localparam int EVENT_DEPTH = 1024;
   localparam int PRE_RESET_CYCLES = 480;
   localparam int PRE_RESET_LINK_CYCLES = 500;
+  localparam int LAYER_MASK_CYCLE = PRE_RESET_CYCLES - 8;
+  localparam logic [31:0] LAYER_MASK_PACKET = 32'h040001f7;
   localparam int RESET_CYCLES = 4;
   localparam int SAMPLE_CYCLES = 240;
   localparam int DRAIN_LIMIT = 8000;
@@ -181,6 +183,7 @@ module tkp_top_tb;
   bit event_dropped [0:EVENT_DEPTH-1];
   bit layer_open [1:3];
   int layer_position [1:3];
+  int layer_closed [1:3];
 
   function automatic bit file_present(input string path);
     int handle;
@@ -640,8 +643,12 @@ module tkp_top_tb;
         position = (position + 1) % SAMPLE_CYCLES;
       end
 
-      // Command packets, one idle cycle between them
-      if (packet_index < packet_length) begin
+      // Command packets, one idle cycle between them. The last sets every layer_mask bit, which the
+      // resets ahead of the case must clear.
+      if (n >= LAYER_MASK_CYCLE - 16) begin
+        cmd_valid = n >= LAYER_MASK_CYCLE && n < LAYER_MASK_CYCLE + 4;
+        cmd_data = cmd_valid ? LAYER_MASK_PACKET[8 * (LAYER_MASK_CYCLE + 3 - n) +: 8] : 8'h00;
+      end else if (packet_index < packet_length) begin
         cmd_valid = 1'b1;
         cmd_data = packet[packet_index];
         packet_index++;
@@ -862,6 +869,7 @@ module tkp_top_tb;
       epoch_first = event_total;
       event_open = 1'b0;
       layer_open = '{default: 1'b0};
+      layer_closed = '{default: event_total};
       last_trg_valid = 1'b0;
     end else begin
       // Trigger words, one cycle each
@@ -872,6 +880,14 @@ module tkp_top_tb;
         if (trg_head >= event_total || trg_head >= EVENT_DEPTH || !event_closed[trg_head]) begin
           fail($sformatf("trigger word %h with no closed event waiting for it", trg_word));
         end
+
+        // The matcher waits for every layer, masked or not
+        for (int k = 1; k < 4; k++) begin
+          if (trg_head < event_total && layer_closed[k] <= trg_head) begin
+            fail($sformatf("trigger word %h before layer %0d closed its event", trg_word, k));
+          end
+        end
+
         if (trg_index >= trg_count) begin
           fail($sformatf("extra trigger word %h after all %0d expected", trg_word, trg_count));
         end else if (trg_word != trg_mem[trg_index + 1][15:0]) begin
@@ -927,6 +943,7 @@ module tkp_top_tb;
           layer_position[k]++;
           if (layer_position[k] == SAMPLE_CYCLES) begin
             layer_open[k] = 1'b0;
+            layer_closed[k]++;
             if (event_total > 0 && event_total <= EVENT_DEPTH && cycle > event_last[event_total - 1]) begin
               event_last[event_total - 1] = cycle;
             end
