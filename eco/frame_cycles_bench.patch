diff --git a/model/check_model.py b/model/check_model.py
index ddce0a8..dc564e7 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -2,7 +2,7 @@ import struct
 import sys
 
 from slice_model import run_slice
-from top_model import encode_entry, run_frame
+from top_model import FRAME_CYCLES_MAX, encode_entry, frame_cycles, frame_cycles_read, run_frame
 
 results = {"passed": 0, "failed": 0}
 
@@ -355,9 +355,24 @@ def check_limits():
     expect("bin limit dontcare", frame.dontcare, [(0x10400, 0x10407), (0x20006, 0x2000B), (0x40008, 0x4000B)])
 
 
+# frame cycles, vertex handshake in cycle 100 and last B handshake in cycle 5100
+
+def check_frame_cycles():
+    expect("frame cycles", frame_cycles(100, 5100), 5002)
+    expect("frame without vertices", frame_cycles(None, 5100), 0)
+    expect("frame cycles saturate", frame_cycles(0, 1 << 32), FRAME_CYCLES_MAX)
+    expect("read before the restart", frame_cycles_read(100, 100, held=7), 7)
+    expect("read in the restart cycle", frame_cycles_read(101, 100, held=7), 0)
+    expect("read in the first busy cycle", frame_cycles_read(102, 100, held=7), 1)
+    expect("read while running", frame_cycles_read(3000, 100), 2899)
+    expect("read in the last busy cycle", frame_cycles_read(5103, 100, 5100), 5002)
+    expect("read after the flush", frame_cycles_read(9000, 100, 5100), 5002)
+    expect("read while running saturates", frame_cycles_read(1 << 33, 0), FRAME_CYCLES_MAX)
+
+
 def main():
     for check in (check_facing, check_zero_area, check_outcodes, check_keys, check_clip_case, check_strips,
-                  check_batch_end, check_merge, check_long_entry, check_edges, check_limits):
+                  check_batch_end, check_merge, check_long_entry, check_edges, check_limits, check_frame_cycles):
         try:
             check()
         except Exception as error:
diff --git a/model/top_model.py b/model/top_model.py
index de3c69a..c770c9e 100644
--- a/model/top_model.py
+++ b/model/top_model.py
@@ -11,6 +11,7 @@ ADDRESS_TILE_BASE = 0x24
 ADDRESS_BATCH_LIMIT = 0x28
 ADDRESS_PRIM_LIMIT = 0x2C
 ADDRESS_BIN_LIMIT = 0x30
+ADDRESS_FRAME_CYCLES = 0x40
 
 REGISTER_MASKS = {
     ADDRESS_CULL: 0x3,
@@ -38,6 +39,12 @@ STATUS_BIN_FULL = 1 << 4
 
 TILE_COUNT = 1024
 COUNT_MAX = 65535
+FRAME_CYCLES_MAX = 0xFFFFFFFF
+
+# BUSY runs from two cycles after the frame's first vertex handshake to three cycles after its last B
+# handshake
+BUSY_FROM_VERTEX = 2
+BUSY_AFTER_RESPONSE = 3
 
 
 class Registers:
@@ -51,6 +58,26 @@ class Registers:
         return self.values[address]
 
 
+# frame cycles
+
+def frame_cycles(first_vertex, last_response):
+    if first_vertex is None:
+        return 0
+    first_busy = first_vertex + BUSY_FROM_VERTEX
+    last_busy = last_response + BUSY_AFTER_RESPONSE
+    return min(last_busy - first_busy + 1, FRAME_CYCLES_MAX)
+
+
+def frame_cycles_read(access, first_vertex, last_response=None, held=0):
+    # a read returns the BUSY cycles up to the end of its access cycle; held is the count before the frame,
+    # and last_response stays None while the frame runs
+    if first_vertex is None or access < first_vertex + BUSY_FROM_VERTEX - 1:
+        return held
+    first_busy = first_vertex + BUSY_FROM_VERTEX
+    last = access if last_response is None else min(access, last_response + BUSY_AFTER_RESPONSE)
+    return min(last - first_busy + 1, FRAME_CYCLES_MAX)
+
+
 # bin entries
 
 def encode_entry(delta, link):
diff --git a/tb/README.rst b/tb/README.rst
index 9ad7c93..02e9dac 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,8 @@ The core clock period comes from ``+period_ns`` (1.0 ns by default). The top ben
 ``reg_clk`` at 5.0 ns with an offset that keeps its edges away from ``clk``, and ``test_clk`` at 2.5 ns
 with ``scan_mode`` and ``scan_en`` low outside the test-mode steps described below. Every run starts with ``por_n``, ``rst_n`` and ``reg_rst_n``
 low, checks that the AXI valids stay low and the vertex and index ports stay not ready, releases the
-resets and reads every register against its reset value. ``+seed=N`` seeds the random patterns.
+resets and reads every register against its reset value, FRAME_CYCLES included, with a write to it and
+to the unused address 0x44 ignored. ``+seed=N`` seeds the random patterns.
 
 Every driver, the resets included, changes its outputs a tenth of its clock's period after the rising
 edge (0.1 ns after ``clk`` at 1.0 ns, 0.5 ns after ``reg_clk``), and every monitor samples the design's
@@ -39,8 +40,8 @@ module                   use
 The memory image check is the same in every top run. Every expected byte must be written with its
 value, every written byte must be expected or lie in a range of ``dontcare.hex``, and no byte may be
 written twice in a frame. After FLUSH_DONE the bench reads PRIM_COUNT, BATCH_COUNT, BIN_COUNT and
-STATUS and compares them with ``counts.hex``, and it then requires the AXI port to stay idle until the
-next frame starts. The bench clears STATUS before each frame and writes the frame's ``setup.hex``,
+STATUS and compares them with ``counts.hex``, reads FRAME_CYCLES (below), and it then requires the AXI
+port to stay idle until the next frame starts. The bench clears STATUS before each frame and writes the frame's ``setup.hex``,
 reading back every register written. Frames are flushed once every vertex and index word is accepted,
 or once the inputs have stopped for 1,000 cycles with a FULL flag set.
 
@@ -61,24 +62,33 @@ run               checks                                                prints
 ``mixed``         case mixed, three frames, valid gaps on every input,  ``FIGURE mixed_long_entries``
                   random AW and W ready, B latency 0 to 100 cycles,
                   counters monotonic and within the final counts,
-                  BUSY during the frame, a CULL write while busy
-                  ignored with WRITE_IGNORED
+                  FRAME_CYCLES read in its window while the frames
+                  run, BUSY during the frame, a CULL write while
+                  busy ignored with WRITE_IGNORED; then a flush
+                  with no vertex (below)
 ``core_reset``    read during power-on reset waits; two core resets     drain statistics
                   with AXI held off around them (valids and payload
                   held, later beats with WSTRB zero, every response
                   taken, ports not ready, a read during the reset
                   waits, a write in the first register cycle after
                   it takes effect, registers back at reset); a
-                  power-on reset in traffic drops the AXI valids;
-                  a core reset and a power-on reset of four cycles,
-                  the shortest allowed, with the binner full; a
-                  power-on reset in capture mode (below); then a
-                  complete frame
-``reg_reset``     TILE writes around the first vertex (below);          poll counts
-                  register reset during an access in mid-traffic, a
-                  read in the first register cycle after it, the
-                  frame still matches; STATUS and ID polling across a
-                  core reset with no acknowledge during it
+                  power-on reset with ``rst_n`` and one alone in
+                  traffic drop the AXI valids; a core reset and a
+                  power-on reset of four cycles, the shortest
+                  allowed, with the binner full; a power-on reset
+                  in capture mode (below); then a complete frame.
+                  FRAME_CYCLES is read in its window before each
+                  reset and as 0 after it, as the first access
+                  after both power-on resets and the short core
+                  reset
+``reg_reset``     TILE writes around the first vertex (below), the      poll counts
+                  last frame of them kept busy for 66,000 cycles and
+                  FRAME_CYCLES read in its window; register reset
+                  during an access in mid-traffic, a FRAME_CYCLES
+                  read in the first register cycle after it that
+                  returns the running count, the frame still
+                  matches; STATUS and ID polling across a core
+                  reset with no acknowledge during it
 ``limits``        case limits, three frames, FULL flags, nothing        counts read after BIN_FULL
                   written beyond a limit, count ranges after
                   BIN_FULL, a core reset after each stopped frame
@@ -119,6 +129,24 @@ The AXI slave and the protocol checker are reset by the memory fabric's reset, w
 ``por_n`` and rises eight cycles after it, since the master's own reset reaches it through the
 synchronizer.
 
+FRAME_CYCLES is computed from the ports as the interface specification gives it. The bench keeps the
+cycle of the frame's first vertex handshake *v* and of the last B handshake *b*, and expects
+*b* - *v* + 2 after FLUSH_DONE, or 0 for a frame with no vertex. Vertex handshakes in the first 8
+cycles after a reset input was low start no frame, since the ports may still take a word while the
+core enters reset. A read in mid-frame waits four ``reg_clk`` cycles with the port idle, so that its
+request is taken at its first ``reg_clk`` edge. With *k* the ``clk`` cycle in which that edge falls,
+the access cycle is *k* + 2 or *k* + 3, and the read must return the count at the end of one of them:
+*a* - *v* - 1 once *a* > *v*, else the previous frame's count. After a register reset the request
+waits for the bridge, so the first read is only bounded by the cycles of its request and its
+acknowledge. The long busy frame of ``reg_reset`` takes the count past 65,536, so that it carries
+into its third byte, and the watchdog is held off while it waits. Every timed read counts, and
+``core_reset``, ``reg_reset`` and ``mixed`` fail if they made fewer than they should. Each run prints
+how many timed reads it made and how many matched only the later access cycle.
+
+A flush with no vertex ends the ``mixed`` run. The bench clears STATUS, writes FLUSH and at once reads
+FRAME_CYCLES and STATUS, which must return the last frame's count and 0 (no FLUSH_DONE yet). After
+FLUSH_DONE it must read 0, and the image must be the tile table alone, all zeros.
+
 In the capture-mode step of ``core_reset`` the AXI port is held off until a valid waits, and the
 bench stops ``clk``, ``reg_clk`` and ``test_clk`` low. With ``test_clk`` stopped it raises
 ``scan_mode``, leaves ``scan_en`` low and pulls ``por_n``, ``rst_n`` and ``reg_rst_n`` low, then gives
@@ -230,4 +258,7 @@ latency is measured only by the slice bench, on the workload case. The slice ben
 slice in the middle of a frame. The protocol checker counts, without failing, bursts whose address
 first appears while a core reset drains. The top bench checks the memory only through the AXI port,
 so the tile state held between frames is seen only through the tile table and the bin entries of the
-next frame, and the order in which records enter the staging buffers is not seen at all.
+next frame, and the order in which records enter the staging buffers is not seen at all. Apart
+from the long busy frame of ``reg_reset``, no frame runs for more than about 5,500 cycles, and
+FRAME_CYCLES never carries into its fourth byte nor saturates here. The proof of the count in
+``tests/proofs`` covers both.
diff --git a/tb/alioth_pa_tb.sv b/tb/alioth_pa_tb.sv
index e6cf3a8..21f469c 100644
--- a/tb/alioth_pa_tb.sv
+++ b/tb/alioth_pa_tb.sv
@@ -43,6 +43,8 @@ module alioth_pa_tb;
   localparam logic [7:0] ADDRESS_PRIM_COUNT = 8'h34;
   localparam logic [7:0] ADDRESS_BATCH_COUNT = 8'h38;
   localparam logic [7:0] ADDRESS_BIN_COUNT = 8'h3C;
+  localparam logic [7:0] ADDRESS_FRAME_CYCLES = 8'h40;
+  localparam logic [7:0] ADDRESS_UNUSED = 8'h44;
 
   localparam logic [31:0] IDENTITY = 32'h4150_4101;
   localparam logic [31:0] STATUS_BUSY = 32'h01;
@@ -52,6 +54,7 @@ module alioth_pa_tb;
   localparam logic [31:0] STATUS_AXI_ERROR = 32'h20;
   localparam logic [31:0] STATUS_WRITE_IGNORED = 32'h40;
   localparam logic [31:0] STATUS_CLEAR = 32'h7E;
+  localparam longint FRAME_CYCLES_MAX = 64'hFFFF_FFFF;
 
   // clocks
   localparam real REG_PERIOD_NS = 5.0;
@@ -329,6 +332,8 @@ module alioth_pa_tb;
   int          intake_checks = 0;
   int          long_entries = 0;
   int          frames_with_full = 0;
+  int          frame_cycles_checks = 0;
+  int          frame_cycles_late = 0;
   int          error_responses = 0;
   int unsigned unnumbered_first [2] = '{0, 0};
   int unsigned unnumbered_end [2] = '{0, 0};
@@ -351,6 +356,8 @@ module alioth_pa_tb;
   endfunction
 
   task automatic finish_run();
+    $display("FRAME_CYCLES read in mid-frame %0d times, %0d of them with the later access cycle", frame_cycles_checks,
+             frame_cycles_late);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -413,6 +420,58 @@ module alioth_pa_tb;
     ack_before <= csr_ack;
   end
 
+  // port events behind FRAME_CYCLES: the frame's first vertex handshake and its last B handshake, and
+  // the count that the register holds between frames. A vertex port may still take a word in the first
+  // cycles of a core reset, as the reset monitors allow, so handshakes up to READY_GRACE cycles after a
+  // reset input was last low start no frame.
+  longint first_vertex_cycle = -1;
+  longint last_response_cycle = -1;
+  longint frame_cycles_held = 0;
+  int     cycles_since_reset = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n || !por_n) begin
+      cycles_since_reset = 0;
+    end else if (cycles_since_reset < READY_GRACE) begin
+      cycles_since_reset++;
+    end
+    if (cycles_since_reset < READY_GRACE) begin
+      first_vertex_cycle = -1;
+      frame_cycles_held = 0;
+    end else if (first_vertex_cycle < 0) begin
+      for (int s = 0; s < 4; s++) begin
+        if (vtx_valid[s] && vtx_ready[s]) begin
+          first_vertex_cycle = cycle;
+        end
+      end
+    end
+    if (axi_bvalid && axi_bready) begin
+      last_response_cycle = cycle;
+    end
+  end
+
+  // clk cycle at the reg_clk edge that takes a request and at the edge that sees its acknowledge, and
+  // whether the port was idle for the four reg_clk cycles before the request
+  longint request_cycle = -1;
+  longint ack_cycle = -1;
+  bit     request_after_idle = 1'b0;
+  int     port_idle_edges = 0;
+  logic   request_edge_before = 1'b0;
+  logic   ack_edge_before = 1'b0;
+
+  always @(posedge reg_clk) begin
+    if (csr_req && !request_edge_before) begin
+      request_cycle = cycle;
+      request_after_idle = port_idle_edges >= 4;
+    end
+    if (csr_ack && !ack_edge_before) begin
+      ack_cycle = cycle;
+    end
+    port_idle_edges = csr_req || csr_ack || !reg_rst_n ? 0 : port_idle_edges + 1;
+    request_edge_before = csr_req;
+    ack_edge_before = csr_ack;
+  end
+
   // nothing is written between FLUSH_DONE and the next frame
   bit frame_closed = 1'b0;
 
@@ -427,6 +486,7 @@ module alioth_pa_tb;
 
   // watchdog
   bit keep_going = $test$plusargs("keep_going");
+  bit long_wait = 1'b0;
   int quiet_cycles = 0;
   longint previous_activity = 0;
 
@@ -436,7 +496,7 @@ module alioth_pa_tb;
     for (int s = 0; s < 4; s++) begin
       activity += vertices_accepted[s] + indices_accepted[s];
     end
-    if (activity != previous_activity) begin
+    if (activity != previous_activity || long_wait) begin
       quiet_cycles <= 0;
     end else begin
       quiet_cycles <= quiet_cycles + 1;
@@ -497,11 +557,13 @@ module alioth_pa_tb;
   endtask
 
   task automatic check_reset_values();
-    for (int word = 0; word < 16; word++) begin
+    for (int word = 0; word <= 16; word++) begin
       expect_register(8'(word * 4), register_reset(8'(word * 4)));
     end
-    host.write(8'h40, 32'hFFFF_FFFF);
-    expect_register(8'h40, 32'h0);
+    host.write(ADDRESS_FRAME_CYCLES, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
+    host.write(ADDRESS_UNUSED, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_UNUSED, 32'h0);
     expect_register(8'hFC, 32'h0);
     host.write(ADDRESS_ID, 32'h0);
     expect_register(ADDRESS_ID, IDENTITY);
@@ -637,6 +699,67 @@ module alioth_pa_tb;
              frame_sizes[4] + frame_sizes[5] + frame_sizes[6] + frame_sizes[7], frame_sizes[15], frame_sizes[12]);
   endtask
 
+  // FRAME_CYCLES as the interface specification gives it: BUSY is 1 from two cycles after the first
+  // vertex handshake to three cycles after the last B handshake, and a read returns the BUSY cycles up
+  // to the end of its access cycle, all ones at most. last_response is -1 while the frame runs.
+  function automatic longint frame_cycles_at(input longint access, input longint first_vertex,
+                                             input longint last_response);
+    longint busy_end;
+    if (first_vertex < 0 || access <= first_vertex) begin
+      return frame_cycles_held;
+    end
+    busy_end = last_response < 0 || access < last_response + 3 ? access : last_response + 3;
+    return busy_end - first_vertex - 1 > FRAME_CYCLES_MAX ? FRAME_CYCLES_MAX : busy_end - first_vertex - 1;
+  endfunction
+
+  function automatic longint frame_cycles_final(input longint first_vertex, input longint last_response);
+    if (first_vertex < 0) begin
+      return 0;
+    end
+    return last_response - first_vertex + 2 > FRAME_CYCLES_MAX ? FRAME_CYCLES_MAX : last_response - first_vertex + 2;
+  endfunction
+
+  // a read in mid-frame with the register port idle for four reg_clk cycles, so that the request is
+  // taken at its first reg_clk edge and the access comes two or three clk cycles after that edge
+  // (counted from the cycle in which the edge falls)
+  task automatic expect_frame_cycles_running(input string moment);
+    logic [31:0] value;
+    longint early;
+    longint late;
+    repeat (4) @(posedge reg_clk);
+    host.read(ADDRESS_FRAME_CYCLES, value);
+    if (!request_after_idle) begin
+      fail($sformatf("FRAME_CYCLES read %s with the register port not idle before it", moment));
+      return;
+    end
+    early = frame_cycles_at(request_cycle + 2, first_vertex_cycle, -1);
+    late = frame_cycles_at(request_cycle + 3, first_vertex_cycle, -1);
+    if (longint'(value) != early && longint'(value) != late) begin
+      fail($sformatf("FRAME_CYCLES reads %0d %s, expected %0d or %0d (first vertex in cycle %0d, request taken in %0d)",
+                     value, moment, early, late, first_vertex_cycle, request_cycle));
+    end
+    if (longint'(value) != early) begin
+      frame_cycles_late++;
+    end
+    frame_cycles_checks++;
+  endtask
+
+  // a read whose request waited for the bridge, bounded by the cycles of its request and acknowledge
+  task automatic expect_frame_cycles_between(input string moment);
+    logic [31:0] value;
+    longint least;
+    longint most;
+    host.read(ADDRESS_FRAME_CYCLES, value);
+    least = frame_cycles_at(request_cycle + 2, first_vertex_cycle, -1);
+    most = frame_cycles_at(ack_cycle, first_vertex_cycle, -1);
+    if (first_vertex_cycle < 0 || least > most || longint'(value) < least || longint'(value) > most) begin
+      fail($sformatf("FRAME_CYCLES reads %0d %s, expected %0d to %0d (first vertex in cycle %0d)", value, moment,
+                     least, most, first_vertex_cycle));
+    end
+    $display("FRAME_CYCLES %s reads %0d, within %0d to %0d", moment, value, least, most);
+    frame_cycles_checks++;
+  endtask
+
   // frame steps
   task automatic prepare_frame();
     host.write(ADDRESS_STATUS, STATUS_CLEAR);
@@ -740,6 +863,16 @@ module alioth_pa_tb;
     $display("register 0x%02x reads %0d after BIN_FULL, the case allows %0d to %0d", address, value, least, most);
   endtask
 
+  task automatic close_frame_cycles();
+    longint expected;
+    expected = frame_cycles_final(first_vertex_cycle, last_response_cycle);
+    expect_register(ADDRESS_FRAME_CYCLES, 32'(expected));
+    $display("FRAME_CYCLES %0d after FLUSH_DONE, first vertex in cycle %0d, last response in cycle %0d", expected,
+             first_vertex_cycle, last_response_cycle);
+    frame_cycles_held = expected;
+    first_vertex_cycle = -1;
+  endtask
+
   task automatic flush_frame(input logic [31:0] status_extra);
     host.write(ADDRESS_CONTROL, 32'h1);
     finish_flush(status_extra);
@@ -768,6 +901,7 @@ module alioth_pa_tb;
       expect_register(ADDRESS_BATCH_COUNT, count_lines[1]);
     end
     expect_register(ADDRESS_BIN_COUNT, count_lines[2]);
+    close_frame_cycles();
     expect_register(ADDRESS_STATUS, count_lines[3] | status_extra);
     if ((count_lines[3] & STATUS_FULL) != 0) begin
       frames_with_full++;
@@ -1012,6 +1146,7 @@ module alioth_pa_tb;
         end
         previous[counter] = value;
       end
+      expect_frame_cycles_running("while the frame runs");
       started = vertices_accepted[0] + vertices_accepted[1] + vertices_accepted[2] + vertices_accepted[3];
       host.read(ADDRESS_STATUS, value);
       if (started > 0 && (value & STATUS_BUSY) == 0) begin
@@ -1157,6 +1292,48 @@ module alioth_pa_tb;
     end
   endtask
 
+  // a flush with no vertex writes a tile table of zeros. FRAME_CYCLES keeps the last frame's count until
+  // FLUSH_DONE and then reads zero, since the frame had no BUSY cycle.
+  localparam int TILE_TABLE_BYTES = 8192;
+
+  task automatic flush_empty_frame();
+    logic [31:0] value;
+    logic [31:0] status;
+    int polls;
+    host.write(ADDRESS_STATUS, STATUS_CLEAR);
+    expected_memory.delete();
+    for (int unsigned offset = 0; offset < TILE_TABLE_BYTES; offset++) begin
+      expected_memory[shadow[ADDRESS_TILE_BASE[5:2]] + offset] = 8'h00;
+    end
+    dontcare_count = 0;
+    axi_slave.begin_frame();
+    frame_closed = 1'b0;
+
+    host.write(ADDRESS_CONTROL, 32'h1);
+    host.read(ADDRESS_FRAME_CYCLES, value);
+    host.read(ADDRESS_STATUS, status);
+    if (status !== 32'h0) begin
+      fail($sformatf("STATUS 0x%02x right after the flush of a frame with no vertex, expected 0", status));
+    end
+    if (longint'(value) != frame_cycles_held) begin
+      fail($sformatf("FRAME_CYCLES reads %0d during the flush of a frame with no vertex, expected the last frame's %0d",
+                     value, frame_cycles_held));
+    end
+    polls = 0;
+    do begin
+      host.read(ADDRESS_STATUS, status);
+      polls++;
+    end while ((status & STATUS_FLUSH_DONE) == 0 && polls < 100000);
+    frame_closed = 1'b1;
+    if (first_vertex_cycle >= 0) begin
+      fail("vertex accepted during the flush of a frame with no vertex");
+    end
+    close_frame_cycles();
+    expect_register(ADDRESS_STATUS, STATUS_FLUSH_DONE);
+    check_image(1'b1);
+    $display("flush with no vertex: FRAME_CYCLES %0d before FLUSH_DONE, 0 after", value);
+  endtask
+
   // one whole frame
   task automatic run_frame(input string directory, input bit reads, input bit errors_injected);
     bit stopped_full;
@@ -1306,6 +1483,7 @@ module alioth_pa_tb;
     end
     expect_register(ADDRESS_STATUS, 32'h0);
     expect_register(ADDRESS_PRIM_COUNT, 32'h0);
+    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
     expect_register(ADDRESS_POS_BASE, 32'h0);
     expect_register(ADDRESS_BIN_LIMIT, register_reset(ADDRESS_BIN_LIMIT));
 
@@ -1318,18 +1496,23 @@ module alioth_pa_tb;
   endtask
 
   // power-on reset in mid-traffic, without a drain and with the memory fabric reset
-  task automatic power_on_reset_in_traffic();
+  task automatic power_on_reset_in_traffic(input bit with_core_reset);
+    string kind;
     wait_for_traffic(30, 1'b1);
-    $display("power-on reset with %0d bursts outstanding, AWVALID %0d, WVALID %0d", axi_checker.outstanding,
+    kind = with_core_reset ? "power-on reset and core reset" : "power-on reset alone";
+    $display("%s with %0d bursts outstanding, AWVALID %0d, WVALID %0d", kind, axi_checker.outstanding,
              axi_awvalid, axi_wvalid);
     @(posedge clk);
     por_n <= #(drive_delay) 1'b0;
-    rst_n <= #(drive_delay) 1'b0;
+    if (with_core_reset) begin
+      rst_n <= #(drive_delay) 1'b0;
+    end
     wait_core_cycles(READY_GRACE);
     source_enable <= #(drive_delay) 1'b0;
     wait_core_cycles(60);
     por_n <= #(drive_delay) 1'b1;
     rst_n <= #(drive_delay) 1'b1;
+    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
     expect_register(ADDRESS_STATUS, 32'h0);
     expect_register(ADDRESS_BATCH_COUNT, 32'h0);
     if (axi_awvalid || axi_wvalid) begin
@@ -1363,6 +1546,7 @@ module alioth_pa_tb;
     zero_strobe_window <= #(drive_delay) !power_on_reset;
     wait_core_cycles(30);
     axi_hold <= #(drive_delay) 1'b0;
+    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
     expect_register(ADDRESS_STATUS, 32'h0);
     expect_register(ADDRESS_BATCH_COUNT, 32'h0);
     expect_register(ADDRESS_BIN_COUNT, 32'h0);
@@ -1579,21 +1763,26 @@ module alioth_pa_tb;
     string directory;
     power_on(1'b1);
     directory = "tests/cases/workload/f0";
-    for (int attempt = 0; attempt < 6; attempt++) begin
+    for (int attempt = 0; attempt < 7; attempt++) begin
       load_frame(directory);
       restore_registers();
       prepare_frame();
       source_enable <= #(drive_delay) 1'b1;
+      wait_for_traffic(10, 1'b0);
+      expect_frame_cycles_running("before the reset");
       case (attempt)
         0, 1: core_reset_in_traffic(attempt == 0, attempt == 1);
-        2: power_on_reset_in_traffic();
-        3, 4: short_reset_in_traffic(attempt == 4);
+        2, 3: power_on_reset_in_traffic(attempt == 2);
+        4, 5: short_reset_in_traffic(attempt == 5);
         default: capture_reset_in_traffic();
       endcase
       check_image(1'b0);
     end
     restore_registers();
     run_case("workload", 1'b0, 1'b0, 1'b0);
+    if (frame_cycles_checks < 7) begin
+      fail($sformatf("%0d FRAME_CYCLES reads in mid-frame, expected 7", frame_cycles_checks));
+    end
   endtask
 
   // configuration writes around a frame's first vertex. The core performs an access in the clk cycle
@@ -1602,6 +1791,7 @@ module alioth_pa_tb;
   localparam int FIRST_VERTEX_DELAYS = 10;
   localparam int FIRST_VERTEX_LEAST = -2;
   localparam int FIRST_VERTEX_MOST = 3;
+  localparam int LONG_FRAME_CYCLES = 66000;
 
   bit     request_watch = 1'b0;
   bit     request_taken = 1'b0;
@@ -1730,6 +1920,12 @@ module alioth_pa_tb;
                  first_vertex_ignored.exists(offset) ? first_vertex_ignored[offset] : 0);
       end
     end
+
+    // the last of these frames stays busy until the count has carried into its third byte
+    long_wait = 1'b1;
+    wait_core_cycles(LONG_FRAME_CYCLES);
+    long_wait = 1'b0;
+    expect_frame_cycles_running("after a long busy frame");
     core_reset(RESET_SHORTEST);
     reset_shadow();
   endtask
@@ -1777,6 +1973,7 @@ module alioth_pa_tb;
     prepare_frame();
     source_enable <= #(drive_delay) 1'b1;
     wait_for_traffic(25, 1'b0);
+    expect_frame_cycles_running("before the register reset");
     interrupted_done = 1'b0;
     fork
       begin
@@ -1795,8 +1992,10 @@ module alioth_pa_tb;
       fail("the access cut by the register reset was acknowledged");
     end
     reg_rst_n <= #(reg_drive_delay) 1'b1;
-    expect_register(ADDRESS_ID, IDENTITY);
+    expect_frame_cycles_between("in the first register cycle after the register reset");
     $display("register read in the first register cycle after the register reset completed");
+    expect_register(ADDRESS_ID, IDENTITY);
+    expect_frame_cycles_running("after the register reset");
     expect_register(ADDRESS_TILE_BASE, shadow[ADDRESS_TILE_BASE[5:2]]);
     send_frame(stopped_full);
     flush_frame(32'h0);
@@ -1841,6 +2040,9 @@ module alioth_pa_tb;
       fail("AXI not drained after the core reset");
     end
     check_image(1'b0);
+    if (frame_cycles_checks < 4) begin
+      fail($sformatf("%0d FRAME_CYCLES reads in mid-frame, expected 4", frame_cycles_checks));
+    end
   endtask
 
   initial begin : main
@@ -1874,6 +2076,10 @@ module alioth_pa_tb;
         axi_slave.response_latency_max = 100;
         power_on(1'b0);
         run_case("mixed", 1'b0, 1'b1, 1'b0);
+        flush_empty_frame();
+        if (frame_cycles_checks == 0) begin
+          fail("no FRAME_CYCLES read while the frames ran");
+        end
       end
       "core_reset": begin
         axi_slave.response_latency_min = 20;
