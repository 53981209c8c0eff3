`timescale 1ns/1ps

module axi_write_slave (
  input  logic         clk,
  input  real          drive_delay,
  input  logic         reset_n,
  input  logic [63:0]  cycle,
  input  logic         hold_ready,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  typedef struct {
    logic [31:0] address;
    logic [7:0]  length;
    logic [63:0] accept_cycle;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic [63:0]  accept_cycle;
  } beat_t;

  typedef struct {
    logic [63:0] due_cycle;
    logic [1:0]  response;
  } response_t;

  // pattern settings
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int response_latency_min = 1;
  int response_latency_max = 1;
  logic [1:0] pending_error = 2'b00;

  // memory image of the frame
  logic [7:0]  memory_data [int unsigned];
  logic [63:0] memory_cycle [int unsigned];

  burst_t    bursts [$];
  beat_t     beats [$];
  response_t responses [$];
  int beat_in_burst = 0;
  int bursts_done = 0;
  int slave_errors_sent = 0;
  int decode_errors_sent = 0;
  longint beats_accepted = 0;
  longint bytes_written = 0;
  int errors = 0;

  bit trace = 1'b0;

  // a frame of several megabytes keeps no write cycles, to save memory
  bit keep_cycles = 1'b1;

  initial begin
    trace = $test$plusargs("axi_trace");
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL axi slave at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void begin_frame();
    memory_data.delete();
    memory_cycle.delete();
    bytes_written = 0;
  endfunction

  function automatic bit idle();
    return bursts.size() == 0 && beats.size() == 0 && responses.size() == 0 && !bvalid;
  endfunction

  // an error armed by the bench goes to the next burst that completes
  function automatic logic [1:0] next_response();
    logic [1:0] response;
    response = pending_error;
    pending_error = 2'b00;
    if (response == 2'b10) begin
      slave_errors_sent++;
    end
    if (response == 2'b11) begin
      decode_errors_sent++;
    end
    return response;
  endfunction

  function automatic void write_beat(input burst_t burst, input beat_t beat);
    int unsigned address;
    for (int lane = 0; lane < 16; lane++) begin
      if (beat.strobe[lane]) begin
        address = burst.address + 16 * beat_in_burst + lane;
        if (memory_data.exists(address)) begin
          fail($sformatf("byte 0x%08x written twice in the frame", address));
        end
        memory_data[address] = beat.data[8 * lane +: 8];
        if (keep_cycles) begin
          memory_cycle[address] = beat.accept_cycle;
        end
        bytes_written++;
      end
    end
  endfunction

  // the master's outputs are sampled at the edge, the slave's change drive_delay after it
  always @(posedge clk) begin
    response_t response;
    int latency;
    if (!reset_n) begin
      bursts.delete();
      beats.delete();
      responses.delete();
      beat_in_burst = 0;
      awready <= #(drive_delay) 1'b0;
      wready <= #(drive_delay) 1'b0;
      bvalid <= #(drive_delay) 1'b0;
    end else begin
      if (awvalid && awready) begin
        bursts.push_back('{awaddr, awlen, cycle});
        if (trace) begin
          $display("axi cycle %0d: burst 0x%08x, %0d beats", cycle, awaddr, int'(awlen) + 1);
        end
      end
      if (wvalid && wready) begin
        beats.push_back('{wdata, wstrb, cycle});
        beats_accepted++;
      end

      // pair beats with bursts in order
      while (bursts.size() > 0 && beats.size() > 0) begin
        beat_t beat;
        beat = beats.pop_front();
        write_beat(bursts[0], beat);
        if (beat_in_burst == int'(bursts[0].length)) begin
          latency = $urandom_range(response_latency_max, response_latency_min);
          if (beat.accept_cycle > bursts[0].accept_cycle) begin
            response.due_cycle = beat.accept_cycle + latency;
          end else begin
            response.due_cycle = bursts[0].accept_cycle + latency;
          end
          response.response = next_response();
          responses.push_back(response);
          void'(bursts.pop_front());
          bursts_done++;
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end

      // responses in order
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due_cycle <= cycle) begin
          bvalid <= #(drive_delay) 1'b1;
          bresp <= #(drive_delay) responses[0].response;
          void'(responses.pop_front());
        end else begin
          bvalid <= #(drive_delay) 1'b0;
          bresp <= #(drive_delay) 2'b00;
        end
      end

      awready <= #(drive_delay) !hold_ready && ($urandom_range(99) < aw_ready_percent);
      wready <= #(drive_delay) !hold_ready && ($urandom_range(99) < w_ready_percent);
    end
  end

endmodule
