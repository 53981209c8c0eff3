diff --git a/rtl/top/alioth_pa.sv b/rtl/top/alioth_pa.sv
index 51f7e24..0ebd75a 100644
--- a/rtl/top/alioth_pa.sv
+++ b/rtl/top/alioth_pa.sv
@@ -315,6 +315,7 @@ module alioth_pa #(
   logic       flush_done;
   logic       flushing;
   logic       busy;
+  logic [31:0] frame_cycles;
 
   pa_frame_control u_frame_control (
     .clk               (core_clk),
@@ -339,7 +340,8 @@ module alioth_pa #(
     .frame_restart     (frame_restart),
     .flush_done        (flush_done),
     .flushing          (flushing),
-    .busy              (busy)
+    .busy              (busy),
+    .frame_cycles      (frame_cycles)
   );
 
   // each slice's vertex handshake is sampled on that slice's own clock, beside the slice, so that in the
@@ -439,6 +441,7 @@ module alioth_pa #(
     .prim_count        (prim_count),
     .batch_count       (batch_count),
     .bin_units         (bin_units),
+    .frame_cycles      (frame_cycles),
     .cfg_cull_back     (cfg_cull_back),
     .cfg_front_ccw     (cfg_front_ccw),
     .cfg_tile_shift    (cfg_tile_shift),
diff --git a/rtl/top/pa_frame_control.sv b/rtl/top/pa_frame_control.sv
index 95f871c..790f0b3 100644
--- a/rtl/top/pa_frame_control.sv
+++ b/rtl/top/pa_frame_control.sv
@@ -23,7 +23,8 @@ module pa_frame_control (
   output logic       frame_restart,
   output logic       flush_done,
   output logic       flushing,
-  output logic       busy
+  output logic       busy,
+  output logic [31:0] frame_cycles
 );
 
   // reset sequencing; on rst_n the core is held in reset at once, and only the
@@ -142,4 +143,58 @@ module pa_frame_control (
     end
   end
 
+  // busy cycles of the frame. The count restarts in the first busy cycle, which
+  // counts as one and reads as zero, so that it starts from busy alone and not
+  // from the slices' handshakes at the far edge. The flush of a frame without
+  // vertices clears it.
+  logic        busy_before;
+  logic        first_busy;
+  logic        counting;
+  logic [31:0] cycle_count;
+  logic [3:0]  byte_full;
+  logic [3:0]  byte_carry;
+  logic [31:0] count_next;
+  logic [3:0]  full_next;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      busy_before <= 1'b0;
+    end else begin
+      busy_before <= busy;
+    end
+  end
+
+  assign first_busy = busy && !busy_before;
+
+  // each byte's all-ones flag is kept in a register beside the count, so that
+  // the carries into the upper bytes and the saturation come from flags and
+  // not through the bytes below
+  assign counting   = busy && !first_busy && byte_full != 4'b1111;
+  assign byte_carry = {&byte_full[2:0], &byte_full[1:0], byte_full[0], 1'b1};
+
+  always_comb begin
+    for (int index = 0; index < 4; index++) begin
+      count_next[8 * index +: 8] = cycle_count[8 * index +: 8] + {7'd0, byte_carry[index]};
+      full_next[index] = byte_carry[index] ? cycle_count[8 * index +: 8] == 8'hFE : byte_full[index];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      cycle_count <= 32'd0;
+      byte_full   <= 4'd0;
+    end else if (first_busy) begin
+      cycle_count <= 32'd1;
+      byte_full   <= 4'd0;
+    end else if (counting) begin
+      cycle_count <= count_next;
+      byte_full   <= full_next;
+    end else if (!busy && frame_restart) begin
+      cycle_count <= 32'd0;
+      byte_full   <= 4'd0;
+    end
+  end
+
+  assign frame_cycles = first_busy ? 32'd0 : cycle_count;
+
 endmodule
diff --git a/rtl/top/pa_register_file.sv b/rtl/top/pa_register_file.sv
index 75cc7de..92fed29 100644
--- a/rtl/top/pa_register_file.sv
+++ b/rtl/top/pa_register_file.sv
@@ -20,6 +20,7 @@ module pa_register_file (
   input  logic [20:0] prim_count,
   input  logic [12:0] batch_count,
   input  logic [26:0] bin_units,
+  input  logic [31:0] frame_cycles,
 
   output logic        cfg_cull_back,
   output logic        cfg_front_ccw,
@@ -62,6 +63,11 @@ module pa_register_file (
 
   assign mapped = access_address[7:6] == 2'b00 && access_address[1:0] == 2'b00;
 
+  // the one register above the first sixteen words
+  logic frame_cycles_selected;
+
+  assign frame_cycles_selected = access_address == 8'h40;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_strobe <= 16'd0;
@@ -190,28 +196,33 @@ module pa_register_file (
   end
 
   // read mux
+  logic [31:0] mapped_read_data;
+
   always_comb begin
-    access_read_data = 32'd0;
+    mapped_read_data = 32'd0;
     if (mapped) begin
       case (int'(access_address[5:2]))
-        IndexId:         access_read_data = IdValue;
-        IndexStatus:     access_read_data = {25'd0, status_flags, busy};
-        IndexCull:       access_read_data = {30'd0, cfg_front_ccw, cfg_cull_back};
-        IndexTile:       access_read_data = {30'd0, cfg_tile_shift};
-        IndexPosBase:    access_read_data = pos_base;
-        IndexPrimBase:   access_read_data = prim_base;
-        IndexBinBase:    access_read_data = bin_base;
-        IndexBatchBase:  access_read_data = batch_base;
-        IndexTileBase:   access_read_data = tile_base;
-        IndexBatchLimit: access_read_data = {19'd0, batch_limit};
-        IndexPrimLimit:  access_read_data = {11'd0, prim_limit};
-        IndexBinLimit:   access_read_data = {5'd0, bin_limit};
-        IndexPrimCount:  access_read_data = {11'd0, prim_count_value};
-        IndexBatchCount: access_read_data = {19'd0, batch_count_value};
-        IndexBinCount:   access_read_data = {5'd0, bin_count_value};
-        default:         access_read_data = 32'd0;
+        IndexId:         mapped_read_data = IdValue;
+        IndexStatus:     mapped_read_data = {25'd0, status_flags, busy};
+        IndexCull:       mapped_read_data = {30'd0, cfg_front_ccw, cfg_cull_back};
+        IndexTile:       mapped_read_data = {30'd0, cfg_tile_shift};
+        IndexPosBase:    mapped_read_data = pos_base;
+        IndexPrimBase:   mapped_read_data = prim_base;
+        IndexBinBase:    mapped_read_data = bin_base;
+        IndexBatchBase:  mapped_read_data = batch_base;
+        IndexTileBase:   mapped_read_data = tile_base;
+        IndexBatchLimit: mapped_read_data = {19'd0, batch_limit};
+        IndexPrimLimit:  mapped_read_data = {11'd0, prim_limit};
+        IndexBinLimit:   mapped_read_data = {5'd0, bin_limit};
+        IndexPrimCount:  mapped_read_data = {11'd0, prim_count_value};
+        IndexBatchCount: mapped_read_data = {19'd0, batch_count_value};
+        IndexBinCount:   mapped_read_data = {5'd0, bin_count_value};
+        default:         mapped_read_data = 32'd0;
       endcase
     end
   end
 
+  // the register above the first sixteen words joins the mux at its output
+  assign access_read_data = mapped_read_data | (frame_cycles_selected ? frame_cycles : 32'd0);
+
 endmodule
