--- a/rtl/frame_sync.v
+++ b/rtl/frame_sync.v
@@ -1,4 +1,4 @@
-// Unique-word frame synchronizer with phase ambiguity resolution and flywheel.
+// Unique-word frame synchronizer with phase ambiguity resolution and a two-frame flywheel.
 module frame_sync (
     input  wire        clk,
     input  wire        rst_n,
@@ -127,6 +127,7 @@
     wire [6:0] best_score  = odd_better ? best_13 : best_02;
     wire [1:0] best_rotation = odd_better ? {~(score_1[6] | score_1[5]), 1'b1} : {~(score_0[6] | score_0[5]), 1'b0};
     wire       found       = best_score >= uw_threshold;
+    wire       verified    = best_score >= 7'd48;
 
     // FRAME CONTROL
     // Locked, the position counts data symbols 0 to 2047 and then the 32
@@ -135,10 +136,23 @@
     reg  [1:0]  rotation;
     reg         loss;
     reg         any_frame;                   // a frame was found since reset
-    wire        frame_open = frame_lock & ~position[11];
+    reg  [1:0]  misses;                      // unique words missed in a row
+    wire        coasting   = |misses;
+    wire        frame_open = frame_lock & (~position[11] | coasting);
     wire        expecting  = ~frame_lock | (position == FRAME_SYMBOLS);
-    wire        decide     = decision_valid & expecting;
-
+    wire        checked    = decision_valid & expecting;
+    wire        relock     = decision_valid & ~expecting & coasting & found;
+    wire        decide     = checked | relock;
+    wire        accepted   = checked & (found | verified);
+    wire        missed     = checked & frame_lock & ~(found | verified);
+
+    // In lock a unique word is also accepted at the verify score of 48, and up
+    // to two misses in a row open the next frame at the kept rotation.
+    wire        continued  = found | (frame_lock & (verified | ~misses[1]));
+
+    // A coasted frame is ended only when the next unique word is accepted. A
+    // miss or a relock aborts it first, and the next frame then starts a cycle
+    // later, so that the bank pair is freed and the loss marked ahead of it.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             frame_lock  <= 1'b0;
@@ -151,21 +165,19 @@
             sym_valid   <= 1'b0;
             frame_end   <= 1'b0;
         end else begin
-            frame_start <= 1'b0;
-            frame_abort <= 1'b0;
+            frame_start <= ~halt & ((frame_abort & frame_lock) | (decide & continued & (~coasting | accepted)));
+            frame_abort <= halt ? frame_open : coasting & (missed | relock);
+            frame_end   <= (sym_valid & (&sym_index) & ~coasting) | (~halt & coasting & accepted);
             uw_lost     <= 1'b0;
             sym_valid   <= 1'b0;
-            frame_end   <= sym_valid & (&sym_index);
             if (halt) begin
                 frame_lock  <= 1'b0;
-                frame_abort <= frame_open;
                 loss        <= loss | any_frame;
-            end else if (decide & found) begin
+            end else if (decide & continued) begin
                 frame_lock  <= 1'b1;
                 position    <= 12'd0;
                 loss        <= 1'b0;
                 any_frame   <= 1'b1;
-                frame_start <= 1'b1;
             end else if (decide & frame_lock) begin
                 frame_lock <= 1'b0;
                 uw_lost    <= 1'b1;
@@ -177,6 +189,14 @@
         end
     end
 
+    // MISS COUNT
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            misses <= 2'd0;
+        else if (halt | decide)
+            misses <= (~halt & frame_lock & ~misses[1] & ~(found | verified)) ? misses + 2'd1 : 2'd0;
+    end
+
     // DESCRIPTOR
     // Loss, sequence number and frame count are status and are reset, the
     // channel settings are sampled at each unique word.
@@ -208,16 +228,17 @@
         if (!rst_n) begin
             descriptor_status <= 8'd0;
             frame_count       <= 32'd0;
-        end else if (~halt & decide & found) begin
+        end else if (~halt & decide & continued) begin
             descriptor_status <= {loss, frame_count[6:0]};
             frame_count       <= frame_count + 32'd1;
         end
     end
 
     always @(posedge descriptor_clk) begin
-        if (~halt & decide & found) begin
+        if (~halt & decide & continued) begin
             descriptor_channels <= {enables, rates};
-            rotation            <= best_rotation;
+            if (found | verified)
+                rotation <= best_rotation;    // a coasted frame keeps its rotation
         end
     end
 
