`timescale 1ns/1ps

module pa_slice_tb;

  localparam int MAX_VERTICES = 16384;
  localparam int MAX_INDICES = 32768;
  localparam int MAX_SETUP = 256;
  localparam int LATENCY_BOUND = 10;
  localparam int LATENCY_EMPTY = 8;
  localparam int STALL_CYCLES = 20000;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAITS = 2;
  localparam int RESET_CYCLES = 10;
  localparam int RESET_GRACE = 3;

  // the fill is longer than the longest chain (about 670 flops), so the window starts with every
  // chain full of random bits and flops toggle about half the time
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SHIFT_STOPPED_NS = 4 * SHIFT_PERIOD_NS;
  localparam int  SHIFT_FILL = 800;
  localparam int  SHIFT_WINDOW = 2400;

  // clock
  function automatic real clock_period();
    real value;
    value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // every input changes a tenth of a period after the edge and every output is sampled at the
  // edge, so the registers behind the clock gates see the same cycle in RTL and netlists
  real period_ns = clock_period();
  real drive_delay = clock_period() / 10.0;
  logic clk = 1'b0;
  logic [63:0] cycle = '0;

  // a clock that is switched off stops low after its current cycle
  real clock_half = clock_period() / 2.0;
  bit  clock_on = 1'b1;

  initial begin
    forever begin
      wait (clock_on);
      #(clock_half) clk = 1'b1;
      #(clock_half) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic         rst_n = 1'b0;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [259:0] vtx_word;
  logic         idx_valid;
  logic         idx_ready;
  logic [31:0]  idx_data;
  logic         prim_valid;
  logic         prim_ready;
  logic [159:0] prim_data;
  logic         pos_valid;
  logic         pos_ready;
  logic [63:0]  pos_data;
  logic         pos_last;
  logic         cfg_cull_back = 1'b0;
  logic         cfg_front_ccw = 1'b0;
  logic [1:0]   cfg_tile_shift = 2'd0;
  logic         status_idle;
  logic [3:0]   scan_in = 4'h0;
  logic [3:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  pa_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_word[255:0]),
    .vtx_last       (vtx_word[256]),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready),
    .pos_data       (pos_data),
    .pos_last       (pos_last),
    .cfg_cull_back  (cfg_cull_back),
    .cfg_front_ccw  (cfg_front_ccw),
    .cfg_tile_shift (cfg_tile_shift),
    .status_idle    (status_idle),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // drivers
  logic source_enable = 1'b0;
  int   vertex_gap = 0;
  int   index_gap = 0;
  int   vertices_accepted;
  int   vertices_total;
  int   indices_accepted;
  int   indices_total;
  logic [63:0] vertex_last_accept;
  logic [63:0] index_last_accept;

  stream_source #(.WIDTH(260), .DEPTH(MAX_VERTICES)) vertex_source (
    .clk               (clk),
    .drive_delay       (drive_delay),
    .cycle             (cycle),
    .enable            (source_enable),
    .gap_percent       (vertex_gap),
    .valid             (vtx_valid),
    .ready             (vtx_ready),
    .data              (vtx_word),
    .accepted          (vertices_accepted),
    .total             (vertices_total),
    .last_accept_cycle (vertex_last_accept)
  );

  stream_source #(.WIDTH(32), .DEPTH(MAX_INDICES)) index_source (
    .clk               (clk),
    .drive_delay       (drive_delay),
    .cycle             (cycle),
    .enable            (source_enable),
    .gap_percent       (index_gap),
    .valid             (idx_valid),
    .ready             (idx_ready),
    .data              (idx_data),
    .accepted          (indices_accepted),
    .total             (indices_total),
    .last_accept_cycle (index_last_accept)
  );

  // receivers
  logic checking = 1'b0;
  int   prim_mode = READY_ALWAYS;
  int   prim_percent = 100;
  int   pos_mode = READY_ALWAYS;
  int   pos_percent = 100;
  int   prims_received;
  int   prims_total;
  int   positions_received;
  int   positions_total;
  logic [67:0] pos_word;

  assign pos_word = {3'b000, pos_last, pos_data};

  grant_sink #(.WIDTH(160), .DEPTH(MAX_INDICES), .NAME("prim")) prim_sink (
    .clk           (clk),
    .drive_delay   (drive_delay),
    .cycle         (cycle),
    .checking      (checking),
    .ready_mode    (prim_mode),
    .ready_percent (prim_percent),
    .valid         (prim_valid),
    .ready         (prim_ready),
    .data          (prim_data),
    .received      (prims_received),
    .total         (prims_total)
  );

  grant_sink #(.WIDTH(68), .DEPTH(MAX_VERTICES), .NAME("pos")) pos_sink (
    .clk           (clk),
    .drive_delay   (drive_delay),
    .cycle         (cycle),
    .checking      (checking),
    .ready_mode    (pos_mode),
    .ready_percent (pos_percent),
    .valid         (pos_valid),
    .ready         (pos_ready),
    .data          (pos_word),
    .received      (positions_received),
    .total         (positions_total)
  );

  // bench state
  string test_name = "topologies";
  string case_name = "mixed";
  int slice = 0;
  int errors = 0;
  logic [31:0] frame_sizes [16];
  logic [39:0] setup_lines [MAX_SETUP];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + vertex_source.errors + index_source.errors + prim_sink.errors + pos_sink.errors;
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", total_errors());
    end
    $finish;
  endtask

  // latency from index acceptance, or from the batch's last vertex write for a word that came early, to
  // the primitive on the port. A case's source files name the index word behind each prim word.
  bit          measuring = 1'b0;
  bit          have_sources = 1'b0;
  logic [31:0] prim_sources [MAX_INDICES];
  int          word_batch [MAX_INDICES];
  int          batch_last_vertex [MAX_VERTICES];
  int          prims_seen = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  int          latency_count = 0;
  int          latency_total = 0;
  logic [63:0] ready_low_cycle = '0;

  always @(posedge clk) begin
    logic [63:0] accepted_at;
    logic [63:0] loaded_at;
    int word;
    int latency;
    if (!prim_ready) begin
      ready_low_cycle = cycle;
    end
    if (measuring && prim_valid) begin
      word = have_sources ? int'(prim_sources[prims_seen]) : prims_seen;
      if (prims_seen < prims_total && word < indices_accepted) begin
        accepted_at = index_source.accept_cycle[word];
        loaded_at = vertex_source.accept_cycle[batch_last_vertex[word_batch[word]]];
        if (loaded_at > accepted_at) begin
          accepted_at = loaded_at;
        end
        if (ready_low_cycle < accepted_at) begin
          latency = int'(cycle - accepted_at);
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency < latency_min) begin
            latency_min = latency;
          end
        end
      end
      prims_seen++;
      latency_total++;
    end
  end

  // idle flag against what the slice still holds. An index word is held at least until its cache read
  // two cycles after acceptance, and the flag follows a cycle later.
  always @(posedge clk) begin
    if (checking && vertices_accepted > positions_received + (pos_valid ? 1 : 0)
        && cycle >= vertex_last_accept + 4 && status_idle) begin
      fail("status_idle high while a position record is still held");
    end
    if (checking && indices_accepted > 0 && cycle >= index_last_accept + 2 && cycle <= index_last_accept + 4
        && status_idle) begin
      fail($sformatf("status_idle high %0d cycles after an index word was accepted", cycle - index_last_accept));
    end
  end

  // watchdog
  int quiet_cycles = 0;
  int previous_activity = 0;

  always @(posedge clk) begin
    int activity;
    activity = vertices_accepted + indices_accepted + prims_received + positions_received;
    if (!checking || activity != previous_activity) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    previous_activity <= activity;
    if (quiet_cycles > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: vertices %0d of %0d, indices %0d of %0d, prims %0d of %0d, positions %0d of %0d",
                     STALL_CYCLES, vertices_accepted, vertices_total, indices_accepted, indices_total,
                     prims_received, prims_total, positions_received, positions_total));
      finish_run();
    end
    if (total_errors() >= 20) begin
      finish_run();
    end
  end

  // scan shift
  real shift_start_ns = 0.0;
  real shift_end_ns = 0.0;

  task automatic stop_clock();
    clock_on = 1'b0;
    wait (!clk);
    #(SHIFT_STOPPED_NS);
  endtask

  // scan_en and scan_mode change only while the clock is stopped, as on the tester. The slice leaves
  // shift with its core reset low, since the chains leave random state in every flop.
  task automatic shift_and_recover();
    @(posedge clk);
    stop_clock();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_STOPPED_NS);
    clock_half = SHIFT_PERIOD_NS / 2.0;
    clock_on = 1'b1;
    for (int shift = 0; shift <= SHIFT_FILL + SHIFT_WINDOW; shift++) begin
      @(posedge clk);
      if (shift == SHIFT_FILL) begin
        shift_start_ns = $realtime;
      end
      if (shift == SHIFT_FILL + SHIFT_WINDOW) begin
        shift_end_ns = $realtime;
      end
      scan_in <= #(SHIFT_PERIOD_NS / 10.0) 4'($urandom);
    end
    stop_clock();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    #(SHIFT_STOPPED_NS);
    $display("FIGURE shift_start_ns %0d", longint'($ceil(shift_start_ns)));
    $display("FIGURE shift_end_ns %0d", longint'($floor(shift_end_ns)));
    $display("shift: %0d shifts at %0.1f ns, window of %0d", SHIFT_FILL + SHIFT_WINDOW + 1, SHIFT_PERIOD_NS,
             SHIFT_WINDOW);

    // reset in func
    clock_half = period_ns / 2.0;
    clock_on = 1'b1;
    for (int reset_cycle = 0; reset_cycle < RESET_CYCLES; reset_cycle++) begin
      @(posedge clk);
      if (reset_cycle >= RESET_GRACE && (vtx_ready || idx_ready)) begin
        fail("vertex or index port ready during the reset after the shift");
      end
    end
    rst_n <= #(drive_delay) 1'b1;
    repeat (4) @(posedge clk);
    if (!status_idle) begin
      fail("status_idle low after the reset that follows the shift");
    end
  endtask

  task automatic run_frame(input string directory);
    int batch;
    // case files
    if (!file_exists({directory, "/sizes.hex"})) begin
      fail($sformatf("cannot read %s/sizes.hex", directory));
      return;
    end
    $readmemh({directory, "/sizes.hex"}, frame_sizes);
    if (frame_sizes[13] > MAX_SETUP) begin
      fail($sformatf("%0d setup lines, the bench holds %0d", frame_sizes[13], MAX_SETUP));
      return;
    end
    if (frame_sizes[13] > 0) begin
      $readmemh({directory, "/setup.hex"}, setup_lines, 0, frame_sizes[13] - 1);
    end
    for (int line = 0; line < int'(frame_sizes[13]); line++) begin
      if (setup_lines[line][39:32] == 8'h0C) begin
        cfg_cull_back <= #(drive_delay) setup_lines[line][0];
        cfg_front_ccw <= #(drive_delay) setup_lines[line][1];
      end
      if (setup_lines[line][39:32] == 8'h10) begin
        cfg_tile_shift <= #(drive_delay) setup_lines[line][1:0];
      end
    end
    vertex_source.load($sformatf("%s/vtx%0d.hex", directory, slice), frame_sizes[slice]);
    index_source.load($sformatf("%s/idx%0d.hex", directory, slice), frame_sizes[4 + slice]);
    prim_sink.load($sformatf("%s/prim%0d.hex", directory, slice), frame_sizes[8 + slice]);
    pos_sink.load($sformatf("%s/pos%0d.hex", directory, slice), frame_sizes[slice]);
    prims_seen = 0;
    have_sources = file_exists($sformatf("%s/source%0d.hex", directory, slice));
    if (have_sources && frame_sizes[8 + slice] > 0) begin
      $readmemh($sformatf("%s/source%0d.hex", directory, slice), prim_sources, 0, frame_sizes[8 + slice] - 1);
    end
    batch = 0;
    for (int vertex = 0; vertex < vertices_total; vertex++) begin
      if (vertex_source.words[vertex][256]) begin
        batch_last_vertex[batch] = vertex;
        batch++;
      end
    end
    batch = 0;
    for (int word = 0; word < indices_total; word++) begin
      word_batch[word] = batch;
      if (index_source.words[word][23]) begin
        batch++;
      end
    end
    $display("frame %s: slice %0d, %0d vertices, %0d index words, %0d primitives, cull %0d%0d, tile shift %0d",
             directory, slice, frame_sizes[slice], frame_sizes[4 + slice], frame_sizes[8 + slice],
             cfg_front_ccw, cfg_cull_back, cfg_tile_shift);
    if (measuring && !have_sources && frame_sizes[8 + slice] != frame_sizes[4 + slice]) begin
      fail("a latency measurement without source files needs one primitive per index word");
    end

    // traffic
    repeat (4) @(posedge clk);
    source_enable <= #(drive_delay) 1'b1;
    while (vertices_accepted < vertices_total || indices_accepted < indices_total
           || prims_received < prims_total || positions_received < positions_total) begin
      @(posedge clk);
    end
    source_enable <= #(drive_delay) 1'b0;

    // nothing more comes out and the slice reports idle
    repeat (40) @(posedge clk);
    if (!status_idle) begin
      fail("status_idle low after the frame's last word");
    end
    if (prim_sink.extra > 0 || pos_sink.extra > 0) begin
      fail("words beyond the case");
    end
  endtask

  initial begin : main
    int seed;
    int frames;
    int first_slice;
    int last_slice;
    string slice_choice;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    slice_choice = "0";
    void'($value$plusargs("slice=%s", slice_choice));
    if (slice_choice == "all") begin
      first_slice = 0;
      last_slice = 3;
    end else begin
      first_slice = slice_choice.atoi();
      last_slice = first_slice;
    end
    case (test_name)
      "latency": begin
        case_name = "workload";
        prim_mode = READY_WAITS;
        measuring = 1'b1;
      end
      "topologies": begin
        case_name = "mixed";
      end
      "clipping": begin
        case_name = "clipping";
        index_gap = 10;
        prim_mode = READY_WAITS;
        pos_mode = READY_RANDOM;
        pos_percent = 85;
        measuring = 1'b1;
      end
      "shift": begin
        case_name = "mixed";
      end
      "backpressure": begin
        case_name = "mixed";
        vertex_gap = 30;
        index_gap = 30;
        prim_mode = READY_RANDOM;
        prim_percent = 55;
        pos_mode = READY_RANDOM;
        pos_percent = 45;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (first_slice < 0 || last_slice > 3 || (slice_choice != "all" && slice_choice != $sformatf("%0d", first_slice))) begin
      fail($sformatf("slice %s out of range", slice_choice));
      finish_run();
    end

    // reset
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= #(drive_delay) 1'b1;
    repeat (4) @(posedge clk);
    if (test_name == "shift") begin
      shift_and_recover();
    end
    checking <= #(drive_delay) 1'b1;

    for (slice = first_slice; slice <= last_slice; slice++) begin
      frames = 0;
      while (file_exists($sformatf("tests/cases/%s/f%0d/sizes.hex", case_name, frames))) begin
        run_frame($sformatf("tests/cases/%s/f%0d", case_name, frames));
        frames++;
      end
      if (frames == 0) begin
        fail($sformatf("case %s has no frames", case_name));
      end
    end

    if (measuring) begin
      $display("FIGURE %slatency_max_cycles %0d", test_name == "latency" ? "" : {test_name, "_"}, latency_max);
      $display("latency measured over %0d of %0d primitives, shortest %0d cycles", latency_count, latency_total,
               latency_min);
      if (latency_count == 0) begin
        fail("no index was accepted with the port ready until its primitive left");
      end
      if (latency_max > LATENCY_BOUND) begin
        fail($sformatf("latency %0d cycles beyond %0d", latency_max, LATENCY_BOUND));
      end
      if (latency_count > 0 && latency_min < LATENCY_EMPTY) begin
        fail($sformatf("latency %0d cycles below the %0d of an empty pipeline", latency_min, LATENCY_EMPTY));
      end
    end
    finish_run();
  end

  initial begin : absolute_limit
    #(period_ns * 5.0e6);
    fail("simulation time limit");
    finish_run();
  end

endmodule
