`timescale 1ns/1ps

module alioth_pa_tb;

  localparam int MAX_VERTICES = 16384;
  localparam int MAX_INDICES = 32768;
  localparam int MAX_MEMORY = 1 << 20;
  localparam int MAX_SETUP = 256;
  localparam int MAX_DONTCARE = 4096;
  localparam int STALL_CYCLES = 50000;
  localparam int READY_GRACE = 8;
  localparam int RESET_SHORTEST = 4;
  localparam int ACK_GRACE = 40;
  localparam int STRIDE_CYCLES = 1000;
  localparam int BACKLOG_STOOD = 32;
  localparam int INTAKE_SPREAD = 8;
  localparam int BACKLOG_WAIT = 2000;

  // longer than a whole flush (the tile table alone is 512 beats), so that a flush that did not wait
  // for the slice would have set FLUSH_DONE by then
  localparam int EARLY_FLUSH_WAIT = 2000;

  // the fill is longer than the longest chain (about 5,480 flops, the top's own 2,802 and four slices'),
  // so the window starts with every chain full of random bits and flops toggle about half the time
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SHIFT_STOPPED_NS = 4 * SHIFT_PERIOD_NS;
  localparam int  SHIFT_FILL = 6000;
  localparam int  SHIFT_WINDOW = 18000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_CULL = 8'h0C;
  localparam logic [7:0] ADDRESS_TILE = 8'h10;
  localparam logic [7:0] ADDRESS_POS_BASE = 8'h14;
  localparam logic [7:0] ADDRESS_PRIM_BASE = 8'h18;
  localparam logic [7:0] ADDRESS_BIN_BASE = 8'h1C;
  localparam logic [7:0] ADDRESS_BATCH_BASE = 8'h20;
  localparam logic [7:0] ADDRESS_TILE_BASE = 8'h24;
  localparam logic [7:0] ADDRESS_BATCH_LIMIT = 8'h28;
  localparam logic [7:0] ADDRESS_PRIM_LIMIT = 8'h2C;
  localparam logic [7:0] ADDRESS_BIN_LIMIT = 8'h30;
  localparam logic [7:0] ADDRESS_PRIM_COUNT = 8'h34;
  localparam logic [7:0] ADDRESS_BATCH_COUNT = 8'h38;
  localparam logic [7:0] ADDRESS_BIN_COUNT = 8'h3C;
  localparam logic [7:0] ADDRESS_FRAME_CYCLES = 8'h40;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h44;

  localparam logic [23:0] BLOCK_CODE = 24'h41_5041;
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] IDENTITY = {BLOCK_CODE, REVISION};
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_FLUSH_DONE = 32'h02;
  localparam logic [31:0] STATUS_FULL = 32'h1C;
  localparam logic [31:0] STATUS_BIN_FULL = 32'h10;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h20;
  localparam logic [31:0] STATUS_WRITE_IGNORED = 32'h40;
  localparam logic [31:0] STATUS_CLEAR = 32'h7E;
  localparam longint FRAME_CYCLES_MAX = 64'hFFFF_FFFF;

  // clocks
  localparam real REG_PERIOD_NS = 5.0;

  function automatic real core_period();
    real value;
    value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // every input changes a tenth of its clock's period after the active edge, and every output is
  // sampled at the edge, so the registers behind clock multiplexers and gates see the same cycle
  // in RTL and netlists
  real period_ns = core_period();
  real drive_delay = core_period() / 10.0;
  real reg_drive_delay = REG_PERIOD_NS / 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [63:0] cycle = '0;

  // a clock that is switched off stops low, and starts again in its own phase
  bit core_clock_on = 1'b1;
  bit reg_clock_on = 1'b1;
  bit test_clock_on = 1'b1;

  initial begin
    forever begin
      #(period_ns / 2.0);
      if (core_clock_on || clk) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #1.37;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (reg_clock_on || reg_clk) begin
        reg_clk = ~reg_clk;
      end
    end
  end

  initial begin
    #0.61;
    forever begin
      #1.25;
      if (test_clock_on || test_clk) begin
        test_clk = ~test_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic         por_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = 4'h0;
  logic         vtx_valid [4];
  logic         vtx_ready [4];
  logic [259:0] vtx_word [4];
  logic         idx_valid [4];
  logic         idx_ready [4];
  logic [31:0]  idx_data [4];
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [3:0]   scan_out;

  alioth_pa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .por_n       (por_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_clk    (test_clk),
    .vtx0_valid  (vtx_valid[0]),
    .vtx0_ready  (vtx_ready[0]),
    .vtx0_data   (vtx_word[0][255:0]),
    .vtx0_last   (vtx_word[0][256]),
    .vtx1_valid  (vtx_valid[1]),
    .vtx1_ready  (vtx_ready[1]),
    .vtx1_data   (vtx_word[1][255:0]),
    .vtx1_last   (vtx_word[1][256]),
    .vtx2_valid  (vtx_valid[2]),
    .vtx2_ready  (vtx_ready[2]),
    .vtx2_data   (vtx_word[2][255:0]),
    .vtx2_last   (vtx_word[2][256]),
    .vtx3_valid  (vtx_valid[3]),
    .vtx3_ready  (vtx_ready[3]),
    .vtx3_data   (vtx_word[3][255:0]),
    .vtx3_last   (vtx_word[3][256]),
    .idx0_valid  (idx_valid[0]),
    .idx0_ready  (idx_ready[0]),
    .idx0_data   (idx_data[0]),
    .idx1_valid  (idx_valid[1]),
    .idx1_ready  (idx_ready[1]),
    .idx1_data   (idx_data[1]),
    .idx2_valid  (idx_valid[2]),
    .idx2_ready  (idx_ready[2]),
    .idx2_data   (idx_data[2]),
    .idx3_valid  (idx_valid[3]),
    .idx3_ready  (idx_ready[3]),
    .idx3_data   (idx_data[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  // vertex and index drivers
  logic source_enable = 1'b0;
  int   vertex_gap = 0;
  int   index_gap = 0;
  int   vertices_accepted [4];
  int   vertices_total [4];
  int   indices_accepted [4];
  int   indices_total [4];
  logic [63:0] vertex_last_accept [4];
  logic [63:0] index_last_accept [4];

  for (genvar s = 0; s < 4; s++) begin : slice_port
    stream_source #(.WIDTH(260), .DEPTH(MAX_VERTICES)) vertex_source (
      .clk               (clk),
      .drive_delay       (drive_delay),
      .cycle             (cycle),
      .enable            (source_enable),
      .gap_percent       (vertex_gap),
      .valid             (vtx_valid[s]),
      .ready             (vtx_ready[s]),
      .data              (vtx_word[s]),
      .accepted          (vertices_accepted[s]),
      .total             (vertices_total[s]),
      .last_accept_cycle (vertex_last_accept[s])
    );

    stream_source #(.WIDTH(32), .DEPTH(MAX_INDICES)) index_source (
      .clk               (clk),
      .drive_delay       (drive_delay),
      .cycle             (cycle),
      .enable            (source_enable),
      .gap_percent       (index_gap),
      .valid             (idx_valid[s]),
      .ready             (idx_ready[s]),
      .data              (idx_data[s]),
      .accepted          (indices_accepted[s]),
      .total             (indices_total[s]),
      .last_accept_cycle (index_last_accept[s])
    );
  end

  // memory side
  logic axi_hold = 1'b0;
  logic zero_strobe_window = 1'b0;
  logic memory_reset_n;
  int   memory_reset_hold = 0;

  // the memory fabric's reset starts with por_n and ends a few cycles after it, so that it covers
  // the master's own reset, which por_n reaches through the synchronizer
  always @(posedge clk) begin
    if (!por_n) begin
      memory_reset_hold <= READY_GRACE;
    end else if (memory_reset_hold > 0) begin
      memory_reset_hold <= memory_reset_hold - 1;
    end
  end

  assign memory_reset_n = por_n && memory_reset_hold == 0;

  axi_write_slave axi_slave (
    .clk         (clk),
    .drive_delay (drive_delay),
    .reset_n     (memory_reset_n),
    .cycle       (cycle),
    .hold_ready  (axi_hold),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .awlen       (axi_awlen),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .wlast       (axi_wlast),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp)
  );

  axi_protocol_checker axi_checker (
    .clk                (clk),
    .reset_n            (memory_reset_n),
    .cycle              (cycle),
    .zero_strobe_window (zero_strobe_window),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .awaddr             (axi_awaddr),
    .awlen              (axi_awlen),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .wdata              (axi_wdata),
    .wstrb              (axi_wstrb),
    .wlast              (axi_wlast),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .bresp              (axi_bresp)
  );

  register_host host (
    .reg_clk     (reg_clk),
    .drive_delay (reg_drive_delay),
    .reg_rst_n   (reg_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  // bench state
  string test_name = "workload";
  int errors = 0;
  logic [31:0] frame_sizes [16];
  logic [39:0] setup_lines [MAX_SETUP];
  logic [39:0] memory_lines [MAX_MEMORY];
  logic [63:0] dontcare_lines [MAX_DONTCARE];
  logic [31:0] count_lines [4];
  logic [7:0]  expected_memory [int unsigned];
  int          dontcare_count = 0;
  logic [31:0] shadow [16];
  int          rate_minimum = -1;
  int          intake_checks = 0;
  int          long_entries = 0;
  int          frames_with_full = 0;
  int          frame_cycles_checks = 0;
  int          frame_cycles_late = 0;
  int          error_responses = 0;
  int unsigned unnumbered_first [2] = '{0, 0};
  int unsigned unnumbered_end [2] = '{0, 0};

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int total_errors();
    int sum;
    sum = errors + axi_slave.errors + axi_checker.errors + host.errors;
    sum += slice_port[0].vertex_source.errors + slice_port[0].index_source.errors;
    sum += slice_port[1].vertex_source.errors + slice_port[1].index_source.errors;
    sum += slice_port[2].vertex_source.errors + slice_port[2].index_source.errors;
    sum += slice_port[3].vertex_source.errors + slice_port[3].index_source.errors;
    return sum;
  endfunction

  task automatic finish_run();
    $display("FRAME_CYCLES read in mid-frame %0d times, %0d of them with the later access cycle", frame_cycles_checks,
             frame_cycles_late);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", total_errors());
    end
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // reset monitors
  int core_reset_age = 0;
  int por_age = 0;
  int reg_up_cycles = 0;
  logic ack_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !por_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end
    if (!por_n) begin
      por_age <= por_age + 1;
    end else begin
      por_age <= 0;
    end
    if (core_reset_age >= READY_GRACE) begin
      for (int s = 0; s < 4; s++) begin
        if (vtx_ready[s] || idx_ready[s]) begin
          fail($sformatf("slice %0d port ready during the core reset", s));
        end
      end
    end
    if (por_age >= READY_GRACE && (axi_awvalid || axi_wvalid)) begin
      fail("AXI valid with por_n low");
    end
    if (axi_bvalid && axi_bready && axi_bresp != 2'b00) begin
      error_responses <= error_responses + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_up_cycles <= reg_up_cycles + 1;
    end else begin
      reg_up_cycles <= 0;
    end
    if (csr_ack && !ack_before && reg_up_cycles >= 4 && core_reset_age >= ACK_GRACE) begin
      fail("register acknowledge while the core is in reset");
    end
    ack_before <= csr_ack;
  end

  // port events behind FRAME_CYCLES: the frame's first vertex handshake and its last B handshake, and
  // the count that the register holds between frames. A vertex port may still take a word in the first
  // cycles of a core reset, as the reset monitors allow, so handshakes up to READY_GRACE cycles after a
  // reset input was last low start no frame.
  longint first_vertex_cycle = -1;
  longint last_response_cycle = -1;
  longint frame_cycles_held = 0;
  int     cycles_since_reset = 0;

  always @(posedge clk) begin
    if (!rst_n || !por_n) begin
      cycles_since_reset = 0;
    end else if (cycles_since_reset < READY_GRACE) begin
      cycles_since_reset++;
    end
    if (cycles_since_reset < READY_GRACE) begin
      first_vertex_cycle = -1;
      frame_cycles_held = 0;
    end else if (first_vertex_cycle < 0) begin
      for (int s = 0; s < 4; s++) begin
        if (vtx_valid[s] && vtx_ready[s]) begin
          first_vertex_cycle = cycle;
        end
      end
    end
    if (axi_bvalid && axi_bready) begin
      last_response_cycle = cycle;
    end
  end

  // clk cycle at the reg_clk edge that takes a request and at the edge that sees its acknowledge, and
  // whether the port was idle for the four reg_clk cycles before the request
  longint request_cycle = -1;
  longint ack_cycle = -1;
  bit     request_after_idle = 1'b0;
  int     port_idle_edges = 0;
  logic   request_edge_before = 1'b0;
  logic   ack_edge_before = 1'b0;

  always @(posedge reg_clk) begin
    if (csr_req && !request_edge_before) begin
      request_cycle = cycle;
      request_after_idle = port_idle_edges >= 4;
    end
    if (csr_ack && !ack_edge_before) begin
      ack_cycle = cycle;
    end
    port_idle_edges = csr_req || csr_ack || !reg_rst_n ? 0 : port_idle_edges + 1;
    request_edge_before = csr_req;
    ack_edge_before = csr_ack;
  end

  // nothing is written between FLUSH_DONE and the next frame
  bit frame_closed = 1'b0;

  always @(posedge clk) begin
    if (frame_closed && axi_awvalid) begin
      fail($sformatf("AXI burst at 0x%08x after FLUSH_DONE", axi_awaddr));
    end
    if (frame_closed && axi_wvalid) begin
      fail("AXI beat after FLUSH_DONE");
    end
  end

  // watchdog
  bit keep_going = $test$plusargs("keep_going");
  bit long_wait = 1'b0;
  int quiet_cycles = 0;
  longint previous_activity = 0;

  always @(posedge clk) begin
    longint activity;
    activity = axi_slave.beats_accepted + axi_checker.bursts_accepted;
    for (int s = 0; s < 4; s++) begin
      activity += vertices_accepted[s] + indices_accepted[s];
    end
    if (activity != previous_activity || long_wait) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    previous_activity <= activity;
    if (quiet_cycles > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
      for (int s = 0; s < 4; s++) begin
        $display("  slice %0d: vertices %0d of %0d, indices %0d of %0d", s,
                 vertices_accepted[s], vertices_total[s], indices_accepted[s], indices_total[s]);
      end
      finish_run();
    end
    if (total_errors() >= 20 && !keep_going) begin
      finish_run();
    end
  end

  // registers
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      ADDRESS_CULL: return 32'h0000_0003;
      ADDRESS_TILE: return 32'h0000_0003;
      ADDRESS_POS_BASE: return 32'hFFFF_FE00;
      ADDRESS_PRIM_BASE: return 32'hFFFF_FFF0;
      ADDRESS_BIN_BASE: return 32'hFFFF_FFF0;
      ADDRESS_BATCH_BASE: return 32'hFFFF_FFF0;
      ADDRESS_TILE_BASE: return 32'hFFFF_FFF0;
      ADDRESS_BATCH_LIMIT: return 32'h0000_1FFF;
      ADDRESS_PRIM_LIMIT: return 32'h001F_FFFF;
      ADDRESS_BIN_LIMIT: return 32'h07FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] address);
    case (address)
      ADDRESS_ID: return IDENTITY;
      ADDRESS_BATCH_LIMIT: return 32'h0000_1000;
      ADDRESS_PRIM_LIMIT: return 32'h0010_0000;
      ADDRESS_BIN_LIMIT: return 32'h0400_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int word = 0; word < 16; word++) begin
      shadow[word] = register_reset(8'(word * 4));
    end
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    host.read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", address, value, expected));
    end
  endtask

  task automatic check_reset_values();
    for (int word = 0; word <= 16; word++) begin
      expect_register(8'(word * 4), register_reset(8'(word * 4)));
    end
    host.write(ADDRESS_FRAME_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
    host.write(ADDRESS_UNUSED, 32'hFFFF_FFFF);
    expect_register(ADDRESS_UNUSED, 32'h0);
    expect_register(8'hFC, 32'h0);
    host.write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, IDENTITY);
    host.write(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_CONTROL, 32'h0);
  endtask

  task automatic write_setup_register(input logic [7:0] address, input logic [31:0] value);
    host.write(address, value);
    if (register_mask(address) != 0) begin
      shadow[address[5:2]] = value & register_mask(address);
      expect_register(address, shadow[address[5:2]]);
    end
  endtask

  task automatic restore_registers();
    for (int word = 3; word <= 12; word++) begin
      host.write(8'(word * 4), shadow[word]);
    end
  endtask

  // a read left waiting across a reset
  logic [31:0] waiting_value = '0;
  bit          waiting_done = 1'b0;

  task automatic start_waiting_read(input logic [7:0] address);
    waiting_done = 1'b0;
    fork
      begin
        host.read(address, waiting_value);
        waiting_done = 1'b1;
      end
    join_none
  endtask

  // resets
  real por_release_time = 0.0;

  task automatic power_on(input bit access_during_reset);
    por_n = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_shadow();
    repeat (8) @(posedge reg_clk);
    reg_rst_n <= #(reg_drive_delay) 1'b1;
    if (access_during_reset) begin
      start_waiting_read(ADDRESS_ID);
    end
    repeat (20) @(posedge reg_clk);
    if (access_during_reset && waiting_done) begin
      fail("register read completed while por_n was low");
    end
    @(posedge clk);
    por_n <= #(drive_delay) 1'b1;
    rst_n <= #(drive_delay) 1'b1;
    por_release_time = $realtime + drive_delay;
    if (access_during_reset) begin
      while (!waiting_done) begin
        @(posedge clk);
      end
      if (waiting_value !== IDENTITY) begin
        fail($sformatf("ID read across the power-on reset gave 0x%08x", waiting_value));
      end
      if (host.last_ack_time < por_release_time) begin
        fail("register read acknowledged before the power-on reset ended");
      end
      $display("register read issued during power-on reset acknowledged %0.1f ns after por_n rose",
               host.last_ack_time - por_release_time);
    end
    check_reset_values();
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // case files
  function automatic bit dont_care(input int unsigned address);
    for (int range = 0; range < dontcare_count; range++) begin
      if (address >= dontcare_lines[range][63:32] && address <= dontcare_lines[range][31:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_frame(input string directory);
    source_enable <= #(drive_delay) 1'b0;
    @(posedge clk);
    if (!file_exists({directory, "/sizes.hex"})) begin
      fail($sformatf("cannot read %s/sizes.hex", directory));
      finish_run();
    end
    $readmemh({directory, "/sizes.hex"}, frame_sizes);
    if (frame_sizes[12] > MAX_MEMORY || frame_sizes[13] > MAX_SETUP || frame_sizes[14] > MAX_DONTCARE) begin
      fail($sformatf("%s is larger than the bench holds", directory));
      finish_run();
    end
    if (frame_sizes[13] > 0) begin
      $readmemh({directory, "/setup.hex"}, setup_lines, 0, frame_sizes[13] - 1);
    end
    if (frame_sizes[12] > 0) begin
      $readmemh({directory, "/memory.hex"}, memory_lines, 0, frame_sizes[12] - 1);
    end
    dontcare_count = frame_sizes[14];
    if (dontcare_count > 0) begin
      $readmemh({directory, "/dontcare.hex"}, dontcare_lines, 0, dontcare_count - 1);
    end
    if (!file_exists({directory, "/counts.hex"})) begin
      fail($sformatf("cannot read %s/counts.hex", directory));
      finish_run();
    end
    $readmemh({directory, "/counts.hex"}, count_lines);

    expected_memory.delete();
    for (int line = 0; line < int'(frame_sizes[12]); line++) begin
      if (expected_memory.exists(memory_lines[line][39:8])) begin
        fail($sformatf("memory.hex lists 0x%08x twice", memory_lines[line][39:8]));
      end
      expected_memory[memory_lines[line][39:8]] = memory_lines[line][7:0];
    end

    slice_port[0].vertex_source.load({directory, "/vtx0.hex"}, frame_sizes[0]);
    slice_port[1].vertex_source.load({directory, "/vtx1.hex"}, frame_sizes[1]);
    slice_port[2].vertex_source.load({directory, "/vtx2.hex"}, frame_sizes[2]);
    slice_port[3].vertex_source.load({directory, "/vtx3.hex"}, frame_sizes[3]);
    slice_port[0].index_source.load({directory, "/idx0.hex"}, frame_sizes[4]);
    slice_port[1].index_source.load({directory, "/idx1.hex"}, frame_sizes[5]);
    slice_port[2].index_source.load({directory, "/idx2.hex"}, frame_sizes[6]);
    slice_port[3].index_source.load({directory, "/idx3.hex"}, frame_sizes[7]);
    $display("frame %s: %0d vertices, %0d index words, %0d primitives, %0d bytes expected",
             directory, frame_sizes[0] + frame_sizes[1] + frame_sizes[2] + frame_sizes[3],
             frame_sizes[4] + frame_sizes[5] + frame_sizes[6] + frame_sizes[7], frame_sizes[15], frame_sizes[12]);
  endtask

  // FRAME_CYCLES as the interface specification gives it: BUSY is 1 from two cycles after the first
  // vertex handshake to three cycles after the last B handshake, and a read returns the BUSY cycles up
  // to the end of its access cycle, all ones at most. last_response is -1 while the frame runs.
  function automatic longint frame_cycles_at(input longint access, input longint first_vertex,
                                             input longint last_response);
    longint busy_end;
    if (first_vertex < 0 || access <= first_vertex) begin
      return frame_cycles_held;
    end
    busy_end = last_response < 0 || access < last_response + 3 ? access : last_response + 3;
    return busy_end - first_vertex - 1 > FRAME_CYCLES_MAX ? FRAME_CYCLES_MAX : busy_end - first_vertex - 1;
  endfunction

  function automatic longint frame_cycles_final(input longint first_vertex, input longint last_response);
    if (first_vertex < 0) begin
      return 0;
    end
    return last_response - first_vertex + 2 > FRAME_CYCLES_MAX ? FRAME_CYCLES_MAX : last_response - first_vertex + 2;
  endfunction

  // a read in mid-frame with the register port idle for four reg_clk cycles, so that the request is
  // taken at its first reg_clk edge and the access comes two or three clk cycles after that edge
  // (counted from the cycle in which the edge falls)
  task automatic expect_frame_cycles_running(input string moment);
    logic [31:0] value;
    longint early;
    longint late;
    repeat (4) @(posedge reg_clk);
    host.read(ADDRESS_FRAME_CYCLES, value);
    if (!request_after_idle) begin
      fail($sformatf("FRAME_CYCLES read %s with the register port not idle before it", moment));
      return;
    end
    early = frame_cycles_at(request_cycle + 2, first_vertex_cycle, -1);
    late = frame_cycles_at(request_cycle + 3, first_vertex_cycle, -1);
    if (longint'(value) != early && longint'(value) != late) begin
      fail($sformatf("FRAME_CYCLES reads %0d %s, expected %0d or %0d (first vertex in cycle %0d, request taken in %0d)",
                     value, moment, early, late, first_vertex_cycle, request_cycle));
    end
    if (longint'(value) != early) begin
      frame_cycles_late++;
    end
    frame_cycles_checks++;
  endtask

  // a read whose request waited for the bridge, bounded by the cycles of its request and acknowledge
  task automatic expect_frame_cycles_between(input string moment);
    logic [31:0] value;
    longint least;
    longint most;
    host.read(ADDRESS_FRAME_CYCLES, value);
    least = frame_cycles_at(request_cycle + 2, first_vertex_cycle, -1);
    most = frame_cycles_at(ack_cycle, first_vertex_cycle, -1);
    if (first_vertex_cycle < 0 || least > most || longint'(value) < least || longint'(value) > most) begin
      fail($sformatf("FRAME_CYCLES reads %0d %s, expected %0d to %0d (first vertex in cycle %0d)", value, moment,
                     least, most, first_vertex_cycle));
    end
    $display("FRAME_CYCLES %s reads %0d, within %0d to %0d", moment, value, least, most);
    frame_cycles_checks++;
  endtask

  // frame steps
  task automatic prepare_frame();
    host.write(ADDRESS_STATUS, STATUS_CLEAR);
    for (int line = 0; line < int'(frame_sizes[13]); line++) begin
      write_setup_register(setup_lines[line][39:32], setup_lines[line][31:0]);
    end
    expect_register(ADDRESS_STATUS, 32'h0);
    axi_slave.begin_frame();
    frame_closed = 1'b0;
  endtask

  function automatic bit sources_done();
    for (int s = 0; s < 4; s++) begin
      if (vertices_accepted[s] < vertices_total[s] || indices_accepted[s] < indices_total[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every word up to the held vertices, the last index word of that slice aside
  function automatic bit sources_done_but(input int held_slice, input int held_vertices);
    for (int s = 0; s < 4; s++) begin
      if (indices_accepted[s] < indices_total[s] - (s == held_slice ? 1 : 0)) begin
        return 1'b0;
      end
      if (vertices_accepted[s] < (s == held_slice ? held_vertices : vertices_total[s])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int words_accepted();
    int sum;
    sum = 0;
    for (int s = 0; s < 4; s++) begin
      sum += vertices_accepted[s] + indices_accepted[s];
    end
    return sum;
  endfunction

  // waits for every word, or for a stop at a frame limit
  task automatic send_frame(output bit stopped_full);
    int idle;
    int previous;
    logic [31:0] status;
    stopped_full = 1'b0;
    source_enable <= #(drive_delay) 1'b1;
    idle = 0;
    previous = words_accepted();
    while (!sources_done()) begin
      @(posedge clk);
      if (words_accepted() != previous) begin
        previous = words_accepted();
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= STRIDE_CYCLES) begin
        host.read(ADDRESS_STATUS, status);
        if ((status & STATUS_FULL) != 0) begin
          stopped_full = 1'b1;
          $display("inputs stopped at a frame limit, STATUS 0x%02x", status);
          return;
        end
        idle = 0;
      end
    end
    source_enable <= #(drive_delay) 1'b0;
  endtask

  // after BIN_FULL the counts may run ahead of the case up to the records it leaves free
  function automatic int last_free_record(input logic [7:0] base_address, input int size, input int least);
    int unsigned base;
    int unsigned address;
    base = shadow[base_address[5:2]];
    address = base + size * least;
    for (int range = 0; range < dontcare_count; range++) begin
      if (address >= dontcare_lines[range][63:32] && address <= dontcare_lines[range][31:0]) begin
        return int'((dontcare_lines[range][31:0] - base + 1) / size);
      end
    end
    return least;
  endfunction

  task automatic expect_count_range(input logic [7:0] address, input int least, input int most);
    logic [31:0] value;
    int unsigned base;
    int size;
    int stream;
    host.read(address, value);
    if (int'(value) < least || int'(value) > most) begin
      fail($sformatf("register 0x%02x reads %0d, expected %0d to %0d", address, value, least, most));
    end
    stream = address == ADDRESS_PRIM_COUNT ? 0 : 1;
    base = stream == 0 ? shadow[ADDRESS_PRIM_BASE[5:2]] : shadow[ADDRESS_BATCH_BASE[5:2]];
    size = stream == 0 ? 3 : 4;
    unnumbered_first[stream] = base + size * value;
    unnumbered_end[stream] = base + size * most;
    $display("register 0x%02x reads %0d after BIN_FULL, the case allows %0d to %0d", address, value, least, most);
  endtask

  task automatic close_frame_cycles();
    longint expected;
    expected = frame_cycles_final(first_vertex_cycle, last_response_cycle);
    expect_register(ADDRESS_FRAME_CYCLES, 32'(expected));
    $display("FRAME_CYCLES %0d after FLUSH_DONE, first vertex in cycle %0d, last response in cycle %0d", expected,
             first_vertex_cycle, last_response_cycle);
    frame_cycles_held = expected;
    first_vertex_cycle = -1;
  endtask

  task automatic flush_frame(input logic [31:0] status_extra);
    host.write(ADDRESS_CONTROL, 32'h1);
    finish_flush(status_extra);
  endtask

  task automatic finish_flush(input logic [31:0] status_extra);
    logic [31:0] status;
    int polls;
    unnumbered_first = '{0, 0};
    unnumbered_end = '{0, 0};
    polls = 0;
    do begin
      host.read(ADDRESS_STATUS, status);
      polls++;
    end while ((status & STATUS_FLUSH_DONE) == 0 && polls < 100000);
    frame_closed = 1'b1;

    if (!axi_checker.quiet() || !axi_slave.idle() || axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI not quiet at FLUSH_DONE: %0d bursts outstanding", axi_checker.outstanding));
    end
    if ((count_lines[3] & STATUS_BIN_FULL) != 0) begin
      expect_count_range(ADDRESS_PRIM_COUNT, count_lines[0], last_free_record(ADDRESS_PRIM_BASE, 3, count_lines[0]));
      expect_count_range(ADDRESS_BATCH_COUNT, count_lines[1], last_free_record(ADDRESS_BATCH_BASE, 4, count_lines[1]));
    end else begin
      expect_register(ADDRESS_PRIM_COUNT, count_lines[0]);
      expect_register(ADDRESS_BATCH_COUNT, count_lines[1]);
    end
    expect_register(ADDRESS_BIN_COUNT, count_lines[2]);
    close_frame_cycles();
    expect_register(ADDRESS_STATUS, count_lines[3] | status_extra);
    if ((count_lines[3] & STATUS_FULL) != 0) begin
      frames_with_full++;
    end
  endtask

  task automatic check_image(input bit complete);
    int checked;
    int missing;
    int wrong;
    int unexpected;
    int unsigned address;
    checked = 0;
    missing = 0;
    wrong = 0;
    unexpected = 0;
    foreach (expected_memory[key]) begin
      address = key;
      if (axi_slave.memory_data.exists(address)) begin
        checked++;
        if (axi_slave.memory_data[address] !== expected_memory[address]) begin
          wrong++;
          if (wrong <= 5) begin
            fail($sformatf("byte 0x%08x written 0x%02x, expected 0x%02x", address,
                           axi_slave.memory_data[address], expected_memory[address]));
          end
        end
      end else if (complete && !dont_care(address)) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("byte 0x%08x (0x%02x) never written", address, expected_memory[address]));
        end
      end
    end
    foreach (axi_slave.memory_data[key]) begin
      address = key;
      if ((address >= unnumbered_first[0] && address < unnumbered_end[0])
          || (address >= unnumbered_first[1] && address < unnumbered_end[1])) begin
        unexpected++;
        fail($sformatf("byte 0x%08x of a record beyond the count register written", address));
      end
      if (!expected_memory.exists(address) && !dont_care(address)) begin
        unexpected++;
        if (unexpected <= 5) begin
          fail($sformatf("byte 0x%08x written 0x%02x outside the expected image", address, axi_slave.memory_data[address]));
        end
      end
    end
    $display("image: %0d bytes written, %0d of %0d expected bytes compared, %0d wrong, %0d missing, %0d unexpected",
             axi_slave.memory_data.num(), checked, expected_memory.num(), wrong, missing, unexpected);
  endtask

  // figures from the written image
  function automatic logic [31:0] expected_word(input int unsigned address);
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      if (!expected_memory.exists(address + lane)) begin
        return 32'hFFFF_FFFF;
      end
      word[8 * lane +: 8] = expected_memory[address + lane];
    end
    return word;
  endfunction

  function automatic longint record_cycle(input int unsigned address);
    longint latest;
    latest = -1;
    for (int lane = 0; lane < 3; lane++) begin
      if (!axi_slave.memory_cycle.exists(address + lane)) begin
        return -1;
      end
      if (longint'(axi_slave.memory_cycle[address + lane]) > latest) begin
        latest = longint'(axi_slave.memory_cycle[address + lane]);
      end
    end
    return latest;
  endfunction

  function automatic void measure_rate();
    int batches;
    logic [31:0] first_word;
    logic [31:0] last_word;
    int first_prim;
    int last_prim;
    longint first_cycle;
    longint last_cycle;
    int rate;
    batches = count_lines[1];
    if (batches < 3) begin
      fail($sformatf("%0d batches are too few for a rate", batches));
      return;
    end
    first_word = expected_word(shadow[ADDRESS_BATCH_BASE[5:2]] + 4);
    last_word = expected_word(shadow[ADDRESS_BATCH_BASE[5:2]] + 4 * (batches - 1));
    if (first_word[31:20] != 0 || last_word[31:20] != 0) begin
      fail("batch table missing from the expected image");
      return;
    end
    first_prim = first_word;
    last_prim = int'(last_word) - 1;
    if (last_prim <= first_prim) begin
      fail($sformatf("rate window from primitive %0d to %0d is empty", first_prim, last_prim));
      return;
    end
    first_cycle = record_cycle(shadow[ADDRESS_PRIM_BASE[5:2]] + 3 * first_prim);
    last_cycle = record_cycle(shadow[ADDRESS_PRIM_BASE[5:2]] + 3 * last_prim);
    if (first_cycle < 0 || last_cycle <= first_cycle) begin
      fail($sformatf("primitive records %0d and %0d written at cycles %0d and %0d", first_prim, last_prim,
                     first_cycle, last_cycle));
      return;
    end
    rate = int'((64'd1000 * longint'(last_prim - first_prim)) / (last_cycle - first_cycle));
    $display("rate: primitives %0d to %0d written in cycles %0d to %0d, %0d per 1000 cycles",
             first_prim, last_prim, first_cycle, last_cycle, rate);
    if (rate_minimum < 0 || rate < rate_minimum) begin
      rate_minimum = rate;
    end
  endfunction

  // cycle, from the frame's first vertex, at which each slice took the last vertex of its first batch
  function automatic void first_batch_cycles(output longint taken [4], output int size, output bit same);
    longint start;
    int last_word [4];
    last_word[0] = slice_port[0].vertex_source.first_flagged(256);
    last_word[1] = slice_port[1].vertex_source.first_flagged(256);
    last_word[2] = slice_port[2].vertex_source.first_flagged(256);
    last_word[3] = slice_port[3].vertex_source.first_flagged(256);
    start = -1;
    for (int s = 0; s < 4; s++) begin
      taken[s] = -1;
    end
    if (last_word[0] >= 0) taken[0] = longint'(slice_port[0].vertex_source.accept_cycle[last_word[0]]);
    if (last_word[1] >= 0) taken[1] = longint'(slice_port[1].vertex_source.accept_cycle[last_word[1]]);
    if (last_word[2] >= 0) taken[2] = longint'(slice_port[2].vertex_source.accept_cycle[last_word[2]]);
    if (last_word[3] >= 0) taken[3] = longint'(slice_port[3].vertex_source.accept_cycle[last_word[3]]);
    for (int s = 0; s < 4; s++) begin
      longint first;
      first = s == 0 ? longint'(slice_port[0].vertex_source.accept_cycle[0])
            : s == 1 ? longint'(slice_port[1].vertex_source.accept_cycle[0])
            : s == 2 ? longint'(slice_port[2].vertex_source.accept_cycle[0])
            : longint'(slice_port[3].vertex_source.accept_cycle[0]);
      if (start < 0 || first < start) begin
        start = first;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (taken[s] >= 0) begin
        taken[s] -= start;
      end
    end
    $display("first batch: last vertex taken at cycles %0d, %0d, %0d, %0d after the first vertex, batches of %0d, %0d, %0d, %0d vertices",
             taken[0], taken[1], taken[2], taken[3], last_word[0] + 1, last_word[1] + 1, last_word[2] + 1,
             last_word[3] + 1);
    size = last_word[0] + 1;
    same = last_word[1] == last_word[0] && last_word[2] == last_word[0] && last_word[3] == last_word[0];
  endfunction

  // position records are taken round-robin from the slices that have one. With every stream free of gaps,
  // the AXI port always ready and first batches of one size, the intake is the only place where the
  // slices' vertices wait, so their first batches must be taken within a few turns of each other
  function automatic void check_intake_turns();
    longint taken [4];
    longint earliest;
    longint latest;
    int size;
    bit same;
    first_batch_cycles(taken, size, same);
    if (!same) begin
      $display("first batches differ in size, turn check not made");
      return;
    end
    earliest = taken[0];
    latest = taken[0];
    for (int s = 1; s < 4; s++) begin
      earliest = taken[s] < earliest ? taken[s] : earliest;
      latest = taken[s] > latest ? taken[s] : latest;
    end
    if (earliest < 0 || latest - earliest > INTAKE_SPREAD) begin
      fail($sformatf("first batches of %0d vertices taken at cycles %0d, %0d, %0d, %0d, more than %0d apart",
                     size, taken[0], taken[1], taken[2], taken[3], INTAKE_SPREAD));
    end
    intake_checks++;
  endfunction

  function automatic void count_long_entries();
    int unsigned base;
    int units;
    int unit;
    int found;
    logic [7:0] low;
    base = shadow[ADDRESS_BIN_BASE[5:2]];
    units = count_lines[2];
    unit = 0;
    found = 0;
    while (unit < units) begin
      if (!axi_slave.memory_data.exists(base + 2 * unit)) begin
        fail($sformatf("bin unit %0d not written", unit));
        return;
      end
      low = axi_slave.memory_data[base + 2 * unit];
      if (low[0]) begin
        found++;
        unit += 3;
      end else begin
        unit += 1;
      end
    end
    if (unit != units) begin
      fail($sformatf("bin stream of %0d units ends inside a long entry", units));
    end
    long_entries += found;
  endfunction

  // register traffic while the frame runs
  bit background_reads = 1'b0;
  bit background_done = 1'b1;

  task automatic read_during_traffic();
    logic [31:0] value;
    logic [31:0] previous [3];
    logic [7:0] counters [3];
    bit ignored_checked;
    int started;
    counters[0] = ADDRESS_PRIM_COUNT;
    counters[1] = ADDRESS_BATCH_COUNT;
    counters[2] = ADDRESS_BIN_COUNT;
    previous[0] = 0;
    previous[1] = 0;
    previous[2] = 0;
    ignored_checked = 1'b0;
    background_done = 1'b0;
    while (background_reads) begin
      started = vertices_accepted[0] + vertices_accepted[1] + vertices_accepted[2] + vertices_accepted[3];
      for (int counter = 0; counter < 3; counter++) begin
        host.read(counters[counter], value);
        if (started == 0) begin
          continue;
        end
        if (value < previous[counter] || value > count_lines[counter]) begin
          fail($sformatf("counter 0x%02x reads %0d after %0d, final %0d", counters[counter], value,
                         previous[counter], count_lines[counter]));
        end
        previous[counter] = value;
      end
      expect_frame_cycles_running("while the frame runs");
      started = vertices_accepted[0] + vertices_accepted[1] + vertices_accepted[2] + vertices_accepted[3];
      host.read(ADDRESS_STATUS, value);
      if (started > 0 && (value & STATUS_BUSY) == 0) begin
        fail($sformatf("STATUS 0x%02x not busy during the frame", value));
      end
      if ((value & STATUS_FLUSH_DONE) != 0) begin
        fail("FLUSH_DONE set before the flush");
      end
      if (!ignored_checked && (value & STATUS_BUSY) != 0) begin
        host.write(ADDRESS_CULL, ~shadow[ADDRESS_CULL[5:2]]);
        expect_register(ADDRESS_CULL, shadow[ADDRESS_CULL[5:2]]);
        host.read(ADDRESS_STATUS, value);
        if ((value & STATUS_WRITE_IGNORED) == 0) begin
          fail("WRITE_IGNORED not set by a CULL write while busy");
        end
        host.write(ADDRESS_STATUS, STATUS_WRITE_IGNORED);
        host.read(ADDRESS_STATUS, value);
        if ((value & STATUS_WRITE_IGNORED) != 0) begin
          fail("WRITE_IGNORED not cleared by writing 1");
        end
        ignored_checked = 1'b1;
      end
    end
    if (!ignored_checked) begin
      fail("the frame ended before a write while busy could be tried");
    end
    background_done = 1'b1;
  endtask

  // error responses while the frame runs
  bit injection_done = 1'b1;

  task automatic inject_errors();
    logic [31:0] value;
    int polls;
    injection_done = 1'b0;
    while (axi_slave.bursts_done < 2) begin
      @(posedge clk);
    end
    for (int kind = 0; kind < 2; kind++) begin
      axi_slave.pending_error = kind == 0 ? 2'b10 : 2'b11;
      while (error_responses < kind + 1) begin
        @(posedge clk);
      end
      polls = 0;
      do begin
        host.read(ADDRESS_STATUS, value);
        polls++;
      end while ((value & STATUS_AXI_ERROR) == 0 && polls < 20);
      if ((value & STATUS_AXI_ERROR) == 0) begin
        fail($sformatf("AXI_ERROR not set after a %s response", kind == 0 ? "SLVERR" : "DECERR"));
      end
      host.read(ADDRESS_STATUS, value);
      if ((value & STATUS_AXI_ERROR) == 0) begin
        fail("AXI_ERROR did not stay set");
      end
      if (kind == 0) begin
        host.write(ADDRESS_STATUS, STATUS_AXI_ERROR);
        host.read(ADDRESS_STATUS, value);
        if ((value & STATUS_AXI_ERROR) != 0) begin
          fail("AXI_ERROR not cleared by writing 1");
        end
      end
    end
    $display("SLVERR and DECERR responses each set AXI_ERROR");
    injection_done = 1'b1;
  endtask

  // the backlog case: slice 0's first batch is held before its last index word until slices 1 to 3 have
  // taken every word of their first batch and then stopped taking index words for BACKLOG_STOOD cycles,
  // so their primitive queues stand full behind the merge. Their index words wait until their vertices
  // are all taken
  bit hold_first_batch = 1'b0;
  int backlog_frames = 0;

  task automatic hold_first_batch_end();
    int held_word;
    int stood;
    int waited;
    held_word = slice_port[0].index_source.first_flagged(23);
    if (held_word < 0) begin
      fail("slice 0 has no batch end to hold");
      return;
    end
    slice_port[0].index_source.limit = held_word;
    slice_port[1].index_source.limit = 0;
    slice_port[2].index_source.limit = 0;
    slice_port[3].index_source.limit = 0;
    while (!source_enable) begin
      @(posedge clk);
    end
    // the index words of slices 1 to 3 start once both of their batches are loaded, so that they
    // flow one a cycle until the queue's bound stops them
    waited = 0;
    while ((vertices_accepted[1] < vertices_total[1] || vertices_accepted[2] < vertices_total[2]
            || vertices_accepted[3] < vertices_total[3]) && waited < BACKLOG_WAIT) begin
      @(posedge clk);
      waited++;
    end
    #(drive_delay);
    slice_port[1].index_source.limit = MAX_INDICES;
    slice_port[2].index_source.limit = MAX_INDICES;
    slice_port[3].index_source.limit = MAX_INDICES;
    stood = 0;
    waited = 0;
    while (stood < BACKLOG_STOOD && waited < BACKLOG_WAIT) begin
      @(posedge clk);
      waited++;
      if (indices_accepted[1] > slice_port[1].index_source.first_flagged(23) && idx_valid[1] && !idx_ready[1]
          && indices_accepted[2] > slice_port[2].index_source.first_flagged(23) && idx_valid[2] && !idx_ready[2]
          && indices_accepted[3] > slice_port[3].index_source.first_flagged(23) && idx_valid[3] && !idx_ready[3]) begin
        stood++;
      end else begin
        stood = 0;
      end
    end
    if (stood < BACKLOG_STOOD) begin
      fail($sformatf("slices 1 to 3 did not stop taking index words within %0d cycles", BACKLOG_WAIT));
    end else begin
      backlog_frames++;
    end
    $display("backlog: slice 0 held before index word %0d for %0d cycles, slices 1 to 3 took %0d, %0d, %0d index words and %0d, %0d, %0d vertices",
             held_word, waited, indices_accepted[1], indices_accepted[2], indices_accepted[3],
             vertices_accepted[1], vertices_accepted[2], vertices_accepted[3]);
    #(drive_delay);
    slice_port[0].index_source.limit = MAX_INDICES;
  endtask

  task automatic run_backlog();
    int frames;
    frames = count_frames("backlog");
    if (frames == 0) begin
      fail("case backlog has no frames");
      return;
    end
    hold_first_batch = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      run_frame($sformatf("tests/cases/backlog/f%0d", frame), 1'b0, 1'b0);
    end
    hold_first_batch = 1'b0;
    if (backlog_frames != frames) begin
      fail($sformatf("slices 1 to 3 stood full in %0d of %0d frames", backlog_frames, frames));
    end
  endtask

  // a flush with no vertex writes a tile table of zeros. FRAME_CYCLES keeps the last frame's count until
  // FLUSH_DONE and then reads zero, since the frame had no BUSY cycle.
  localparam int TILE_TABLE_BYTES = 8192;

  task automatic flush_empty_frame();
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    host.write(ADDRESS_STATUS, STATUS_CLEAR);
    expected_memory.delete();
    for (int unsigned offset = 0; offset < TILE_TABLE_BYTES; offset++) begin
      expected_memory[shadow[ADDRESS_TILE_BASE[5:2]] + offset] = 8'h00;
    end
    dontcare_count = 0;
    axi_slave.begin_frame();
    frame_closed = 1'b0;

    host.write(ADDRESS_CONTROL, 32'h1);
    host.read(ADDRESS_FRAME_CYCLES, value);
    host.read(ADDRESS_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS 0x%02x right after the flush of a frame with no vertex, expected 0", status));
    end
    if (longint'(value) != frame_cycles_held) begin
      fail($sformatf("FRAME_CYCLES reads %0d during the flush of a frame with no vertex, expected the last frame's %0d",
                     value, frame_cycles_held));
    end
    polls = 0;
    do begin
      host.read(ADDRESS_STATUS, status);
      polls++;
    end while ((status & STATUS_FLUSH_DONE) == 0 && polls < 100000);
    frame_closed = 1'b1;
    if (first_vertex_cycle >= 0) begin
      fail("vertex accepted during the flush of a frame with no vertex");
    end
    close_frame_cycles();
    expect_register(ADDRESS_STATUS, STATUS_FLUSH_DONE);
    check_image(1'b1);
    $display("flush with no vertex: FRAME_CYCLES %0d before FLUSH_DONE, 0 after", value);
  endtask

  // one whole frame
  task automatic run_frame(input string directory, input bit reads, input bit errors_injected);
    bit stopped_full;
    logic [31:0] status_extra;
    load_frame(directory);
    prepare_frame();
    if (reads) begin
      background_reads = 1'b1;
      fork
        read_during_traffic();
      join_none
    end
    if (errors_injected) begin
      fork
        inject_errors();
      join_none
    end
    if (hold_first_batch) begin
      fork
        hold_first_batch_end();
      join_none
    end
    send_frame(stopped_full);
    if (reads) begin
      background_reads = 1'b0;
      while (!background_done) begin
        @(posedge clk);
      end
    end
    status_extra = 32'h0;
    if (errors_injected) begin
      while (!injection_done) begin
        @(posedge clk);
      end
      status_extra = STATUS_AXI_ERROR;
    end
    flush_frame(status_extra);
    if (stopped_full) begin
      core_reset(100);
      restore_registers();
    end
    check_image(1'b1);
    count_long_entries();
    if (errors_injected) begin
      host.write(ADDRESS_STATUS, STATUS_AXI_ERROR);
      expect_register(ADDRESS_STATUS, count_lines[3]);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= #(drive_delay) 1'b0;
    wait_core_cycles(READY_GRACE);
    source_enable <= #(drive_delay) 1'b0;
    wait_core_cycles(cycles);
    rst_n <= #(drive_delay) 1'b1;
  endtask

  function automatic int count_frames(input string case_name);
    int frames;
    frames = 0;
    while (file_exists($sformatf("tests/cases/%s/f%0d/sizes.hex", case_name, frames))) begin
      frames++;
    end
    return frames;
  endfunction

  task automatic run_case(input string case_name, input bit rate, input bit reads, input bit errors_injected);
    int frames;
    string prefix;
    frames = count_frames(case_name);
    if (frames == 0) begin
      fail($sformatf("case %s has no frames", case_name));
      return;
    end
    for (int frame = 0; frame < frames; frame++) begin
      run_frame($sformatf("tests/cases/%s/f%0d", case_name, frame), reads, errors_injected);
      if (rate) begin
        measure_rate();
        check_intake_turns();
      end
    end
    prefix = test_name == "workload" ? "" : {test_name, "_"};
    if (rate) begin
      $display("FIGURE %sprims_per_kcycle %0d", prefix, rate_minimum);
    end
    $display("FIGURE %slong_entries %0d", prefix, long_entries);
    $display("axi: %0d bursts, %0d beats, at most %0d bursts outstanding", axi_checker.bursts_accepted,
             axi_slave.beats_accepted, axi_checker.most_outstanding);
  endtask

  // waits until a share of the frame is written and a beat is waiting
  task automatic wait_for_traffic(input int percent, input bit beat_waiting);
    longint goal;
    goal = expected_memory.num() * percent / 100;
    while (axi_slave.bytes_written < goal || (beat_waiting && !axi_wvalid)) begin
      @(posedge clk);
    end
  endtask

  // core reset in mid-traffic with AXI stalled around it
  task automatic core_reset_in_traffic(input bit access_during, input bit access_after);
    real rise_time;
    wait_for_traffic(30, 1'b1);
    axi_hold <= #(drive_delay) 1'b1;
    wait_core_cycles(4);
    $display("core reset with %0d bursts outstanding, AWVALID %0d, WVALID %0d, WSTRB 0x%04x",
             axi_checker.outstanding, axi_awvalid, axi_wvalid, axi_wstrb);
    if (axi_checker.outstanding == 0 && !axi_awvalid && !axi_wvalid) begin
      fail("no burst in flight at the core reset");
    end
    @(posedge clk);
    rst_n <= #(drive_delay) 1'b0;
    wait_core_cycles(READY_GRACE);
    zero_strobe_window <= #(drive_delay) 1'b1;
    source_enable <= #(drive_delay) 1'b0;
    if (access_during) begin
      start_waiting_read(ADDRESS_ID);
    end
    wait_core_cycles(30);
    axi_hold <= #(drive_delay) 1'b0;
    wait_core_cycles(400);
    if (access_during && waiting_done) begin
      fail("register read completed during the core reset");
    end
    @(posedge clk);
    rst_n <= #(drive_delay) 1'b1;
    rise_time = $realtime + drive_delay;

    if (access_during) begin
      while (!waiting_done) begin
        @(posedge clk);
      end
      if (waiting_value !== IDENTITY) begin
        fail($sformatf("ID read across the core reset gave 0x%08x", waiting_value));
      end
      if (host.last_ack_time < rise_time) begin
        fail("read acknowledged before the core reset ended");
      end
      $display("register read issued during the core reset acknowledged %0.1f ns after rst_n rose",
               host.last_ack_time - rise_time);
    end
    if (access_after) begin
      host.write(ADDRESS_TILE, 32'h2);
      expect_register(ADDRESS_TILE, 32'h2);
      $display("register write in the first register cycle after the core reset took effect");
    end
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_PRIM_COUNT, 32'h0);
    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
    expect_register(ADDRESS_POS_BASE, 32'h0);
    expect_register(ADDRESS_BIN_LIMIT, register_reset(ADDRESS_BIN_LIMIT));

    if (!axi_checker.quiet() || !axi_slave.idle() || axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI not drained after the core reset: %0d bursts outstanding", axi_checker.outstanding));
    end
    $display("drain: %0d beats presented with WSTRB zero, %0d new bursts", axi_checker.zero_strobe_beats,
             axi_checker.window_addresses);
    zero_strobe_window <= #(drive_delay) 1'b0;
  endtask

  // power-on reset in mid-traffic, without a drain and with the memory fabric reset
  task automatic power_on_reset_in_traffic(input bit with_core_reset);
    string kind;
    wait_for_traffic(30, 1'b1);
    kind = with_core_reset ? "power-on reset and core reset" : "power-on reset alone";
    $display("%s with %0d bursts outstanding, AWVALID %0d, WVALID %0d", kind, axi_checker.outstanding,
             axi_awvalid, axi_wvalid);
    @(posedge clk);
    por_n <= #(drive_delay) 1'b0;
    if (with_core_reset) begin
      rst_n <= #(drive_delay) 1'b0;
    end
    wait_core_cycles(READY_GRACE);
    source_enable <= #(drive_delay) 1'b0;
    wait_core_cycles(60);
    por_n <= #(drive_delay) 1'b1;
    rst_n <= #(drive_delay) 1'b1;
    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_BATCH_COUNT, 32'h0);
    if (axi_awvalid || axi_wvalid) begin
      fail("AXI valid after the power-on reset");
    end
  endtask

  // resets of the shortest allowed length in mid-traffic, with the output stalled so that the
  // binner is full
  task automatic short_reset_in_traffic(input bit power_on_reset);
    string kind;
    wait_for_traffic(30, 1'b1);
    axi_hold <= #(drive_delay) 1'b1;
    wait_core_cycles(40);
    kind = power_on_reset ? "power-on reset" : "core reset";
    $display("%0d-cycle %s with %0d bursts outstanding, AWVALID %0d, WVALID %0d", RESET_SHORTEST, kind,
             axi_checker.outstanding, axi_awvalid, axi_wvalid);
    @(posedge clk);
    if (power_on_reset) begin
      por_n <= #(drive_delay) 1'b0;
    end
    rst_n <= #(drive_delay) 1'b0;
    wait_core_cycles(RESET_SHORTEST);
    por_n <= #(drive_delay) 1'b1;
    rst_n <= #(drive_delay) 1'b1;
    source_enable <= #(drive_delay) 1'b0;
    wait_core_cycles(READY_GRACE - RESET_SHORTEST);
    if (power_on_reset && (axi_awvalid || axi_wvalid)) begin
      fail("AXI valid after a short power-on reset");
    end
    zero_strobe_window <= #(drive_delay) !power_on_reset;
    wait_core_cycles(30);
    axi_hold <= #(drive_delay) 1'b0;
    expect_register(ADDRESS_FRAME_CYCLES, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_BATCH_COUNT, 32'h0);
    expect_register(ADDRESS_BIN_COUNT, 32'h0);
    if (!axi_checker.quiet() || !axi_slave.idle() || axi_awvalid || axi_wvalid) begin
      fail($sformatf("AXI not drained after a short reset: %0d bursts outstanding", axi_checker.outstanding));
    end
    zero_strobe_window <= #(drive_delay) 1'b0;
  endtask

  // stops the three clocks low, at their own edges
  task automatic stop_clocks();
    @(posedge clk);
    core_clock_on = 1'b0;
    @(posedge reg_clk);
    reg_clock_on = 1'b0;
    @(posedge test_clk);
    test_clock_on = 1'b0;
    wait (!clk && !reg_clk && !test_clk);
    #(REG_PERIOD_NS);
  endtask

  // in capture mode the resets come straight from the ports and act on the shift clocks, the top's
  // registers and the bridge on phase 0 and slice i on phase i
  task automatic capture_reset_in_traffic();
    wait_for_traffic(30, 1'b1);
    axi_hold <= #(drive_delay) 1'b1;
    wait_core_cycles(4);

    // the beats taken as the hold began can leave the master without a valid for a few cycles
    for (int waited = 0; waited < ACK_GRACE && !axi_awvalid && !axi_wvalid; waited++) begin
      @(posedge clk);
    end
    $display("capture-mode reset with AWVALID %0d, WVALID %0d", axi_awvalid, axi_wvalid);
    if (!axi_awvalid && !axi_wvalid) begin
      fail("no AXI valid before the capture-mode reset");
    end
    source_enable <= #(drive_delay) 1'b0;
    stop_clocks();

    // scan mode is switched only while test_clk is stopped
    scan_mode = 1'b1;
    por_n = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(REG_PERIOD_NS);
    test_clock_on = 1'b1;
    repeat (32) @(posedge test_clk);
    test_clock_on = 1'b0;
    wait (!test_clk);
    #(REG_PERIOD_NS);
    if (axi_awvalid || axi_wvalid) begin
      fail("AXI valid after a reset in capture mode");
    end
    for (int s = 0; s < 4; s++) begin
      if (vtx_ready[s] || idx_ready[s]) begin
        fail($sformatf("slice %0d port ready after a reset in capture mode", s));
      end
    end
    if (csr_ack) begin
      fail("register acknowledge after a reset in capture mode");
    end

    // back to func mode through a power-on reset
    scan_mode = 1'b0;
    axi_hold = 1'b0;
    #(REG_PERIOD_NS);
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    test_clock_on = 1'b1;
    power_on(1'b0);
  endtask

  // a flush written as soon as the frame's last index word is accepted, while that word waits in its
  // slice for its batch's vertices, which the bench holds back; the flush must wait for that slice
  function automatic logic vertex_last_flag(input int slice, input int word);
    case (slice)
      0: return slice_port[0].vertex_source.words[word][256];
      1: return slice_port[1].vertex_source.words[word][256];
      2: return slice_port[2].vertex_source.words[word][256];
      default: return slice_port[3].vertex_source.words[word][256];
    endcase
  endfunction

  function automatic logic index_end_flag(input int slice, input int word);
    case (slice)
      0: return slice_port[0].index_source.words[word][23];
      1: return slice_port[1].index_source.words[word][23];
      2: return slice_port[2].index_source.words[word][23];
      default: return slice_port[3].index_source.words[word][23];
    endcase
  endfunction

  function automatic void limit_vertices(input int slice, input int words);
    case (slice)
      0: slice_port[0].vertex_source.limit = words;
      1: slice_port[1].vertex_source.limit = words;
      2: slice_port[2].vertex_source.limit = words;
      default: slice_port[3].vertex_source.limit = words;
    endcase
  endfunction

  task automatic run_frame_flushed_early(input string directory);
    int batches;
    int last_slice;
    int held_from;
    bit held_word;
    logic [31:0] status;
    load_frame(directory);
    prepare_frame();

    // the frame's last batch must hold one index word, which its slice may take before the batch's vertices
    batches = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int word = 0; word < indices_total[slice]; word++) begin
        batches += index_end_flag(slice, word);
      end
    end
    last_slice = (batches - 1) % 4;
    if (batches < 5 || indices_total[last_slice] < 2 || !index_end_flag(last_slice, indices_total[last_slice] - 2)) begin
      fail($sformatf("%s does not end with a batch of one index word after another batch of its slice", directory));
      return;
    end
    held_from = 0;
    for (int word = 0; word < vertices_total[last_slice] - 1; word++) begin
      if (vertex_last_flag(last_slice, word)) begin
        held_from = word + 1;
      end
    end
    limit_vertices(last_slice, held_from);

    source_enable <= #(drive_delay) 1'b1;
    while (!sources_done_but(last_slice, held_from)) begin
      @(posedge clk);
    end
    wait_core_cycles(READY_GRACE);
    held_word = indices_accepted[last_slice] == indices_total[last_slice];

    if (held_word) begin
      host.write(ADDRESS_CONTROL, 32'h1);
      wait_core_cycles(EARLY_FLUSH_WAIT);
      host.write(ADDRESS_CONTROL, 32'h1);
      host.read(ADDRESS_STATUS, status);
      if (status !== STATUS_BUSY) begin
        fail($sformatf("STATUS 0x%02x while the flush waits for slice %0d, expected BUSY alone", status, last_slice));
      end
      $display("flush written with slice %0d holding the last index word, %0d vertices held back",
               last_slice, vertices_total[last_slice] - held_from);
    end else begin
      // a slice may also keep that word waiting until its batch is loaded
      $display("slice %0d did not take the last index word before its vertices", last_slice);
    end

    limit_vertices(last_slice, MAX_VERTICES);
    while (!sources_done()) begin
      @(posedge clk);
    end
    source_enable <= #(drive_delay) 1'b0;
    if (held_word) begin
      finish_flush(32'h0);
    end else begin
      flush_frame(32'h0);
    end
    check_image(1'b1);
    count_long_entries();
  endtask

  // scan shift with random chain data. scan_en and scan_mode change only while test_clk is stopped, and
  // test_clk gives whole shifts of four phases, the first on phase 0, as on the tester.
  real shift_start_ns = 0.0;
  real shift_end_ns = 0.0;

  task automatic shift_scan();
    stop_clocks();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_STOPPED_NS);
    test_clock_on = 1'b1;
    for (int shift = 0; shift <= SHIFT_FILL + SHIFT_WINDOW; shift++) begin
      @(posedge test_clk);
      if (shift == SHIFT_FILL) begin
        shift_start_ns = $realtime;
      end
      if (shift == SHIFT_FILL + SHIFT_WINDOW) begin
        shift_end_ns = $realtime;
      end
      scan_in <= #(SHIFT_PERIOD_NS / 10.0) 4'($urandom);
      repeat (3) @(posedge test_clk);
    end
    test_clock_on = 1'b0;
    wait (!test_clk);
    #(SHIFT_STOPPED_NS);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("FIGURE shift_start_ns %0d", longint'($ceil(shift_start_ns)));
    $display("FIGURE shift_end_ns %0d", longint'($floor(shift_end_ns)));
    $display("shift: %0d shifts at %0.1f ns, window of %0d", SHIFT_FILL + SHIFT_WINDOW + 1, SHIFT_PERIOD_NS,
             SHIFT_WINDOW);
  endtask

  // the chains leave random state in every flop, so the block returns to func through a power-on
  // reset, whose register check and a complete frame show that nothing of the shift remains
  task automatic test_shift();
    power_on(1'b0);
    shift_scan();
    por_n = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(REG_PERIOD_NS);
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    test_clock_on = 1'b1;
    power_on(1'b0);
    run_frame_flushed_early("tests/cases/mixed/f0");
    run_frame("tests/cases/mixed/f1", 1'b0, 1'b0);
    run_frame("tests/cases/mixed/f2", 1'b0, 1'b0);
  endtask

  task automatic test_core_reset();
    string directory;
    power_on(1'b1);
    resets_after_performed_writes();
    directory = "tests/cases/workload/f0";
    for (int attempt = 0; attempt < 7; attempt++) begin
      load_frame(directory);
      restore_registers();
      prepare_frame();
      source_enable <= #(drive_delay) 1'b1;
      wait_for_traffic(10, 1'b0);
      expect_frame_cycles_running("before the reset");
      case (attempt)
        0, 1: core_reset_in_traffic(attempt == 0, attempt == 1);
        2, 3: power_on_reset_in_traffic(attempt == 2);
        4, 5: short_reset_in_traffic(attempt == 5);
        default: capture_reset_in_traffic();
      endcase
      check_image(1'b0);
    end
    restore_registers();
    run_case("workload", 1'b0, 1'b0, 1'b0);
    if (frame_cycles_checks < 7) begin
      fail($sformatf("%0d FRAME_CYCLES reads in mid-frame, expected 7", frame_cycles_checks));
    end
  endtask

  // configuration writes around a frame's first vertex. The core performs an access in the clk cycle
  // that starts at the second clk edge after the reg_clk edge that takes the request, so both that
  // cycle and the vertex's acceptance cycle are found at the ports.
  localparam int FIRST_VERTEX_DELAYS = 10;
  localparam int FIRST_VERTEX_LEAST = -2;
  localparam int FIRST_VERTEX_MOST = 3;
  localparam int LONG_FRAME_CYCLES = 66000;

  bit     request_watch = 1'b0;
  bit     request_taken = 1'b0;
  int     edges_after_take = 0;
  longint perform_cycle = -1;
  int     first_vertex_taken [int];
  int     first_vertex_ignored [int];

  always @(posedge reg_clk) begin
    if (request_watch && !request_taken && csr_req) begin
      request_taken = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (request_taken && perform_cycle < 0) begin
      edges_after_take++;
      if (edges_after_take == 2) begin
        perform_cycle = cycle;
      end
    end
  end

  task automatic load_single_vertex(input int slice);
    slice_port[0].vertex_source.load("tests/cases/workload/f0/vtx0.hex", slice == 0 ? 1 : 0);
    slice_port[1].vertex_source.load("tests/cases/workload/f0/vtx1.hex", slice == 1 ? 1 : 0);
    slice_port[2].vertex_source.load("tests/cases/workload/f0/vtx2.hex", slice == 2 ? 1 : 0);
    slice_port[3].vertex_source.load("tests/cases/workload/f0/vtx3.hex", slice == 3 ? 1 : 0);
    slice_port[0].index_source.load("", 0);
    slice_port[1].index_source.load("", 0);
    slice_port[2].index_source.load("", 0);
    slice_port[3].index_source.load("", 0);
  endtask

  task automatic write_around_first_vertex(input int slice, input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] status;
    longint accepted_cycle;
    int offset;
    int waited;
    bit write_done;

    // a core reset ends the previous frame
    core_reset(RESET_SHORTEST);
    old_value = 32'((slice + delay) % 3 + 1);
    new_value = old_value ^ 32'h3;
    host.write(ADDRESS_TILE, old_value);
    expect_register(ADDRESS_TILE, old_value);
    expect_register(ADDRESS_STATUS, 32'h0);
    load_single_vertex(slice);
    waited = 0;
    while (!vtx_ready[slice] && waited < STALL_CYCLES) begin
      @(posedge clk);
      waited++;
    end

    // write with the port idle, and the vertex a chosen number of cycles after the request
    repeat (4) @(posedge reg_clk);
    request_taken = 1'b0;
    edges_after_take = 0;
    perform_cycle = -1;
    request_watch = 1'b1;
    write_done = 1'b0;
    fork
      begin
        host.write(ADDRESS_TILE, new_value);
        write_done = 1'b1;
      end
    join_none
    do begin
      @(posedge clk);
    end while (!csr_req);
    wait_core_cycles(delay);
    source_enable <= #(drive_delay) 1'b1;
    waited = 0;
    while ((!write_done || vertices_accepted[slice] == 0) && waited < STALL_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    source_enable <= #(drive_delay) 1'b0;
    request_watch = 1'b0;
    if (!write_done || vertices_accepted[slice] == 0 || perform_cycle < 0) begin
      fail($sformatf("slice %0d: write or first vertex not done around the first vertex", slice));
      return;
    end

    // outcome by read-back and by STATUS
    accepted_cycle = longint'(vertex_last_accept[slice]) - 1;
    offset = int'(perform_cycle - accepted_cycle);
    host.read(ADDRESS_TILE, value);
    host.read(ADDRESS_STATUS, status);
    if (offset < 0) begin
      if (value !== new_value || status !== STATUS_BUSY) begin
        fail($sformatf("slice %0d: TILE write in cycle %0d of the first vertex reads TILE %0d and STATUS 0x%02x, expected %0d and 0x%02x",
                       slice, offset, value, status, new_value, STATUS_BUSY));
      end
    end else if (value !== old_value || status !== (STATUS_BUSY | STATUS_WRITE_IGNORED)) begin
      fail($sformatf("slice %0d: TILE write in cycle %0d of the first vertex reads TILE %0d and STATUS 0x%02x, expected %0d and 0x%02x",
                     slice, offset, value, status, old_value, STATUS_BUSY | STATUS_WRITE_IGNORED));
    end
    if (value === new_value) begin
      first_vertex_taken[offset] = first_vertex_taken.exists(offset) ? first_vertex_taken[offset] + 1 : 1;
    end else begin
      first_vertex_ignored[offset] = first_vertex_ignored.exists(offset) ? first_vertex_ignored[offset] + 1 : 1;
    end
  endtask

  task automatic writes_around_first_vertex();
    int reached;
    for (int slice = 0; slice < 4; slice++) begin
      first_vertex_taken.delete();
      first_vertex_ignored.delete();
      for (int delay = 0; delay < FIRST_VERTEX_DELAYS; delay++) begin
        write_around_first_vertex(slice, delay);
      end
      for (int offset = FIRST_VERTEX_LEAST; offset <= FIRST_VERTEX_MOST; offset++) begin
        reached = (first_vertex_taken.exists(offset) ? first_vertex_taken[offset] : 0)
                + (first_vertex_ignored.exists(offset) ? first_vertex_ignored[offset] : 0);
        if (reached == 0) begin
          fail($sformatf("slice %0d: no TILE write performed %0d cycles from the first vertex", slice, offset));
        end
        $display("slice %0d, TILE write performed at cycle %0d of the first vertex: %0d taken, %0d ignored", slice,
                 offset, first_vertex_taken.exists(offset) ? first_vertex_taken[offset] : 0,
                 first_vertex_ignored.exists(offset) ? first_vertex_ignored[offset] : 0);
      end
    end

    // the last of these frames stays busy until the count has carried into its third byte
    long_wait = 1'b1;
    wait_core_cycles(LONG_FRAME_CYCLES);
    long_wait = 1'b0;
    expect_frame_cycles_running("after a long busy frame");
    core_reset(RESET_SHORTEST);
    reset_shadow();
  endtask

  // a reset input alone, asserted a chosen number of clk cycles after the core performed a write
  localparam int RESET_KIND_POWER_ON = 0;
  localparam int RESET_KIND_CORE = 1;
  localparam int RESET_KIND_REGISTER = 2;
  localparam int ACCESS_RESET_AFTER_MOST = 15;
  localparam int FLUSH_RESET_WAIT = 2500;

  bit  ack_counting = 1'b0;
  int  acks_counted = 0;
  bit  axi_silent = 1'b0;
  logic ack_count_before = 1'b0;

  always @(posedge reg_clk) begin
    if (ack_counting && csr_ack && !ack_count_before) begin
      acks_counted++;
    end
    ack_count_before = csr_ack;
  end

  // the first burst or beat of a step is reported
  always @(posedge clk) begin
    if (axi_silent && (axi_awvalid || axi_wvalid)) begin
      fail($sformatf("AXI %s at 0x%08x after a reset that abandoned the flush", axi_awvalid ? "burst" : "beat",
                     axi_awaddr));
      axi_silent = 1'b0;
    end
  end

  task automatic reset_after_write(input int kind, input logic [7:0] address, input logic [31:0] data, input int after,
                                   input int length, output bit completed);
    logic [31:0] unused;
    bit access_done;
    bit access_completed;
    int waited;

    repeat (4) @(posedge reg_clk);
    request_taken = 1'b0;
    edges_after_take = 0;
    perform_cycle = -1;
    request_watch = 1'b1;
    acks_counted = 0;
    ack_counting = 1'b1;
    access_done = 1'b0;
    fork
      begin
        host.access(1'b1, address, data, unused, access_completed);
        access_done = 1'b1;
      end
    join_none
    waited = 0;
    while (perform_cycle < 0 && waited < ACK_GRACE) begin
      @(posedge clk);
      waited++;
    end
    request_watch = 1'b0;
    if (perform_cycle < 0) begin
      fail($sformatf("write of 0x%02x not performed", address));
    end
    if (perform_cycle + after > longint'(cycle)) begin
      repeat (int'(perform_cycle + after - longint'(cycle))) @(posedge clk);
    end

    // the reset alone
    case (kind)
      RESET_KIND_POWER_ON: begin
        por_n <= #(drive_delay) 1'b0;
        wait_core_cycles(length);
        por_n <= #(drive_delay) 1'b1;
      end
      RESET_KIND_CORE: begin
        rst_n <= #(drive_delay) 1'b0;
        wait_core_cycles(length);
        rst_n <= #(drive_delay) 1'b1;
      end
      default: begin
        @(posedge reg_clk);
        reg_rst_n <= #(reg_drive_delay) 1'b0;
        repeat (length) @(posedge reg_clk);
        reg_rst_n <= #(reg_drive_delay) 1'b1;
      end
    endcase
    @(posedge clk);

    waited = 0;
    while (!access_done && waited < STALL_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge reg_clk);
    ack_counting = 1'b0;
    completed = access_done && access_completed;
    if (kind != RESET_KIND_REGISTER && !completed) begin
      fail($sformatf("write of 0x%02x performed %0d cycles before the reset did not complete", address, after));
    end
    if (kind != RESET_KIND_REGISTER ? acks_counted != 1 : acks_counted > 1) begin
      fail($sformatf("write of 0x%02x acknowledged %0d times across a reset %0d cycles after it", address,
                     acks_counted, after));
    end
  endtask

  // CULL write, then por_n or rst_n alone; the write completes once and the reset returns CULL to 0
  task automatic core_reset_after_cull(input int kind, input int after, input int length);
    bit completed;
    logic [31:0] value;
    write_setup_register(ADDRESS_CULL, 32'h1);
    reset_after_write(kind, ADDRESS_CULL, 32'h3, after, length, completed);
    reset_shadow();
    host.read(ADDRESS_CULL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CULL reads %0d after a %s reset %0d cycles after its write, expected 0", value,
                     kind == RESET_KIND_POWER_ON ? "power-on" : "core", after));
    end
  endtask

  // bytes written since the image was cleared lie in one tile table at base, and are zero
  function automatic int tile_table_bytes(input int unsigned base);
    int unsigned address;
    int outside;
    outside = 0;
    foreach (axi_slave.memory_data[key]) begin
      address = key;
      if (address < base || address >= base + 8192 || axi_slave.memory_data[address] !== 8'h00) begin
        outside++;
        if (outside <= 3) begin
          fail($sformatf("byte 0x%08x written 0x%02x outside the empty tile table at 0x%08x", address,
                         axi_slave.memory_data[address], base));
        end
      end
    end
    return axi_slave.memory_data.num();
  endfunction

  // FLUSH of a frame with no vertex, then por_n alone; the flush is abandoned and never starts again
  task automatic power_on_reset_after_flush(input int after, input int length);
    bit completed;
    logic [31:0] status;
    int unsigned base;
    base = 32'h0040_0000 + 32'h1000 * after;
    axi_slave.begin_frame();
    write_setup_register(ADDRESS_TILE_BASE, base);
    reset_after_write(RESET_KIND_POWER_ON, ADDRESS_CONTROL, 32'h1, after, length, completed);
    reset_shadow();
    axi_silent = 1'b1;
    wait_core_cycles(FLUSH_RESET_WAIT);
    host.read(ADDRESS_STATUS, status);
    axi_silent = 1'b0;
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%02x after a power-on reset %0d cycles after FLUSH, expected 0", status, after));
    end
    void'(tile_table_bytes(base));
  endtask

  // FLUSH, then reg_rst_n alone; the flush may or may not run, and the tile table is written at most once
  task automatic register_reset_after_flush(input int after, input int length, inout int flushes);
    bit completed;
    logic [31:0] status;
    int unsigned base;
    int polls;
    base = 32'h0080_0000 + 32'h1000 * after;
    axi_slave.begin_frame();
    write_setup_register(ADDRESS_STATUS, STATUS_CLEAR);
    write_setup_register(ADDRESS_TILE_BASE, base);
    reset_after_write(RESET_KIND_REGISTER, ADDRESS_CONTROL, 32'h1, after, length, completed);
    polls = 0;
    do begin
      host.read(ADDRESS_STATUS, status);
      polls++;
    end while ((status & STATUS_FLUSH_DONE) == 0 && polls < FLUSH_RESET_WAIT / 40);
    if (status === STATUS_FLUSH_DONE) begin
      flushes++;
      frame_closed = 1'b1;
      wait_core_cycles(FLUSH_RESET_WAIT);
      frame_closed = 1'b0;
      if (tile_table_bytes(base) != 8192) begin
        fail($sformatf("flush before a register reset wrote %0d bytes, expected the tile table of 8192",
                       axi_slave.memory_data.num()));
      end
    end else if (status !== 32'h0 || tile_table_bytes(base) != 0) begin
      fail($sformatf("flush before a register reset %0d cycles after it reads STATUS 0x%02x with %0d bytes written",
                     after, status, axi_slave.memory_data.num()));
    end
  endtask

  task automatic resets_after_performed_writes();
    int flushes;
    int errors_before;
    string failed [4];
    for (int after = 1; after <= ACCESS_RESET_AFTER_MOST; after++) begin
      errors_before = errors;
      core_reset_after_cull(RESET_KIND_POWER_ON, after, RESET_SHORTEST + after % 7);
      failed[0] = errors > errors_before ? $sformatf("%s %0d", failed[0], after) : failed[0];
      errors_before = errors;
      power_on_reset_after_flush(after, RESET_SHORTEST + (after + 3) % 7);
      failed[1] = errors > errors_before ? $sformatf("%s %0d", failed[1], after) : failed[1];
      errors_before = errors;
      core_reset_after_cull(RESET_KIND_CORE, after, RESET_SHORTEST + (after + 5) % 7);
      failed[2] = errors > errors_before ? $sformatf("%s %0d", failed[2], after) : failed[2];
    end
    flushes = 0;
    for (int after = 1; after <= ACCESS_RESET_AFTER_MOST; after++) begin
      errors_before = errors;
      register_reset_after_flush(after, RESET_SHORTEST + after % 3, flushes);
      failed[3] = errors > errors_before ? $sformatf("%s %0d", failed[3], after) : failed[3];
    end
    $display("writes before a reset alone: %0d steps, %0d flushes of %0d ran before a register reset",
             4 * ACCESS_RESET_AFTER_MOST, flushes, ACCESS_RESET_AFTER_MOST);
    $display("  failed at cycles after the write: por_n after CULL [%s ], por_n after FLUSH [%s ], rst_n after CULL [%s ], reg_rst_n after FLUSH [%s ]",
             failed[0], failed[1], failed[2], failed[3]);
    write_setup_register(ADDRESS_STATUS, STATUS_CLEAR);
    write_setup_register(ADDRESS_TILE_BASE, 32'h0);
    axi_slave.begin_frame();
  endtask

  // status polling across a core reset
  bit  polling = 1'b0;
  int  polls_before = 0;
  int  polls_after = 0;
  int  polls_across = 0;
  real fall_time = 0.0;
  real release_time = 0.0;

  bit interrupted_done = 1'b0;

  task automatic poll_status();
    real issued;
    logic [31:0] value;
    while (polling) begin
      issued = $realtime;
      host.read(ADDRESS_STATUS, value);
      if (fall_time == 0.0) begin
        polls_before++;
      end else if (issued < release_time || release_time == 0.0) begin
        polls_across++;
      end else begin
        polls_after++;
      end
      host.read(ADDRESS_ID, value);
      if (value !== IDENTITY) begin
        fail($sformatf("ID read 0x%08x while polling across the core reset", value));
      end
    end
  endtask

  task automatic test_reg_reset();
    string directory;
    bit stopped_full;

    power_on(1'b0);
    writes_around_first_vertex();
    directory = "tests/cases/workload/f0";

    // register domain alone
    load_frame(directory);
    prepare_frame();
    source_enable <= #(drive_delay) 1'b1;
    wait_for_traffic(25, 1'b0);
    expect_frame_cycles_running("before the register reset");
    interrupted_done = 1'b0;
    fork
      begin
        logic [31:0] lost;
        host.access(1'b0, ADDRESS_PRIM_COUNT, 32'h0, lost, interrupted_done);
      end
    join_none
    @(posedge reg_clk);
    @(posedge reg_clk);
    if (!csr_req || csr_ack) begin
      fail("no register access in flight at the register reset");
    end
    reg_rst_n <= #(reg_drive_delay) 1'b0;
    repeat (12) @(posedge reg_clk);
    if (interrupted_done) begin
      fail("the access cut by the register reset was acknowledged");
    end
    reg_rst_n <= #(reg_drive_delay) 1'b1;
    expect_frame_cycles_between("in the first register cycle after the register reset");
    $display("register read in the first register cycle after the register reset completed");
    expect_register(ADDRESS_ID, IDENTITY);
    expect_frame_cycles_running("after the register reset");
    expect_register(ADDRESS_TILE_BASE, shadow[ADDRESS_TILE_BASE[5:2]]);
    send_frame(stopped_full);
    flush_frame(32'h0);
    check_image(1'b1);

    // status polling across a core reset
    load_frame(directory);
    prepare_frame();
    source_enable <= #(drive_delay) 1'b1;
    polls_before = 0;
    polls_after = 0;
    polls_across = 0;
    fall_time = 0.0;
    release_time = 0.0;
    polling = 1'b1;
    fork
      poll_status();
    join_none
    wait_for_traffic(30, 1'b0);
    while (polls_before < 3) begin
      @(posedge clk);
    end
    @(posedge clk);
    rst_n <= #(drive_delay) 1'b0;
    fall_time = $realtime + drive_delay;
    wait_core_cycles(READY_GRACE);
    source_enable <= #(drive_delay) 1'b0;
    wait_core_cycles(300);
    rst_n <= #(drive_delay) 1'b1;
    release_time = $realtime + drive_delay;
    wait_core_cycles(300);
    polling = 1'b0;
    while (host.busy) begin
      @(posedge clk);
    end
    $display("STATUS polls: %0d before the core reset, %0d waiting across it, %0d after", polls_before,
             polls_across, polls_after);
    if (polls_before == 0 || polls_across == 0 || polls_after == 0) begin
      fail("polling did not span the core reset");
    end
    if (!axi_checker.quiet() || !axi_slave.idle()) begin
      fail("AXI not drained after the core reset");
    end
    check_image(1'b0);
    if (frame_cycles_checks < 4) begin
      fail($sformatf("%0d FRAME_CYCLES reads in mid-frame, expected 4", frame_cycles_checks));
    end
  endtask

  // a frame of 2^20 primitives from repeated batches, checked against the case's batch table, byte count
  // and checksum, since its image is too large for a case file
  logic [63:0] repeat_lines [8];
  logic [63:0] image_lines [2];

  function automatic logic [63:0] image_term(input int unsigned address, input logic [7:0] data);
    logic [63:0] term;
    term = {24'h0, address, data} * 64'h9E37_79B9_7F4A_7C15;
    term ^= term >> 29;
    return term;
  endfunction

  task automatic load_repeated_frame(input string directory);
    load_frame(directory);
    if (!file_exists({directory, "/repeat.hex"}) || !file_exists({directory, "/image.hex"})) begin
      fail($sformatf("cannot read %s/repeat.hex or %s/image.hex", directory, directory));
      finish_run();
    end
    $readmemh({directory, "/repeat.hex"}, repeat_lines);
    $readmemh({directory, "/image.hex"}, image_lines);
    slice_port[0].vertex_source.repeat_block(int'(repeat_lines[0][63:32]), int'(repeat_lines[0][31:0]));
    slice_port[1].vertex_source.repeat_block(int'(repeat_lines[1][63:32]), int'(repeat_lines[1][31:0]));
    slice_port[2].vertex_source.repeat_block(int'(repeat_lines[2][63:32]), int'(repeat_lines[2][31:0]));
    slice_port[3].vertex_source.repeat_block(int'(repeat_lines[3][63:32]), int'(repeat_lines[3][31:0]));
    slice_port[0].index_source.repeat_block(int'(repeat_lines[4][63:32]), int'(repeat_lines[4][31:0]));
    slice_port[1].index_source.repeat_block(int'(repeat_lines[5][63:32]), int'(repeat_lines[5][31:0]));
    slice_port[2].index_source.repeat_block(int'(repeat_lines[6][63:32]), int'(repeat_lines[6][31:0]));
    slice_port[3].index_source.repeat_block(int'(repeat_lines[7][63:32]), int'(repeat_lines[7][31:0]));
    $display("frame %s repeated: %0d vertices, %0d index words", directory,
             vertices_total[0] + vertices_total[1] + vertices_total[2] + vertices_total[3],
             indices_total[0] + indices_total[1] + indices_total[2] + indices_total[3]);
  endtask

  task automatic check_image_summary();
    int unsigned address;
    int unsigned base;
    logic [31:0] word;
    logic [31:0] expected;
    longint count;
    logic [63:0] checksum;
    int wrong;

    // batch table, word by word
    base = shadow[ADDRESS_BATCH_BASE[5:2]];
    wrong = 0;
    for (int batch = 0; batch < int'(frame_sizes[12]) / 4; batch++) begin
      expected = expected_word(base + 4 * batch);
      for (int lane = 0; lane < 4; lane++) begin
        address = base + 4 * batch + lane;
        word[8 * lane +: 8] = axi_slave.memory_data.exists(address) ? axi_slave.memory_data[address] : 8'hxx;
      end
      if (word !== expected) begin
        wrong++;
        fail($sformatf("batch table word %0d reads 0x%08x, expected 0x%08x", batch, word, expected));
      end
    end

    // the batch after the last one counted is never started
    for (int lane = 0; lane < 4; lane++) begin
      address = base + frame_sizes[12] + lane;
      if (axi_slave.memory_data.exists(address) && !dont_care(address)) begin
        fail($sformatf("batch table word %0d written beyond the batches counted", frame_sizes[12] / 4));
        break;
      end
    end

    // every byte outside the don't-care ranges
    count = 0;
    checksum = '0;
    foreach (axi_slave.memory_data[key]) begin
      address = key;
      if (!dont_care(address)) begin
        count++;
        checksum += image_term(address, axi_slave.memory_data[address]);
      end
    end
    if (count != longint'(image_lines[0]) || checksum !== image_lines[1]) begin
      fail($sformatf("image of %0d bytes with checksum 0x%016x, expected %0d bytes with 0x%016x", count, checksum,
                     image_lines[0], image_lines[1]));
    end
    $display("image: %0d bytes written, %0d outside the don't-care ranges, checksum 0x%016x, %0d of %0d batch words wrong",
             axi_slave.memory_data.num(), count, checksum, wrong, frame_sizes[12] / 4);
  endtask

  task automatic test_numbering();
    bit stopped_full;
    axi_slave.keep_cycles = 1'b0;
    power_on(1'b0);
    load_repeated_frame("tests/cases/numbering/f0");
    prepare_frame();
    send_frame(stopped_full);
    flush_frame(32'h0);
    check_image_summary();
    $display("axi: %0d bursts, %0d beats", axi_checker.bursts_accepted, axi_slave.beats_accepted);
  endtask

  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    axi_slave.response_latency_min = 1;
    axi_slave.response_latency_max = 10;

    case (test_name)
      "workload", "strip", "multitile", "fresh", "culled": begin
        power_on(1'b0);
        run_case(test_name, 1'b1, 1'b0, 1'b0);
        if (test_name == "workload" && intake_checks == 0) begin
          fail("the workload made no turn check of the position intake");
        end
      end
      "planes": begin
        power_on(1'b0);
        run_case("planes", 1'b0, 1'b0, 1'b0);
        run_backlog();
      end
      "mixed": begin
        vertex_gap = 25;
        index_gap = 25;
        axi_slave.aw_ready_percent = 60;
        axi_slave.w_ready_percent = 70;
        axi_slave.response_latency_min = 0;
        axi_slave.response_latency_max = 100;
        power_on(1'b0);
        run_case("mixed", 1'b0, 1'b1, 1'b0);
        flush_empty_frame();
        if (frame_cycles_checks == 0) begin
          fail("no FRAME_CYCLES read while the frames ran");
        end
      end
      "core_reset": begin
        axi_slave.response_latency_min = 20;
        axi_slave.response_latency_max = 60;
        test_core_reset();
      end
      "reg_reset": begin
        test_reg_reset();
      end
      "shift": begin
        test_shift();
      end
      "limits": begin
        power_on(1'b0);
        run_case("limits", 1'b0, 1'b0, 1'b0);
        if (frames_with_full == 0) begin
          fail("no frame of case limits reached a limit");
        end
      end
      "axi_error": begin
        power_on(1'b0);
        run_case("errors", 1'b0, 1'b0, 1'b1);
      end
      "numbering": begin
        test_numbering();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    wait_core_cycles(500);
    finish_run();
  end

  initial begin : absolute_limit
    #(period_ns * 3.0e6);
    fail("simulation time limit");
    finish_run();
  end

endmodule
