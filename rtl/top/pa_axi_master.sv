module pa_axi_master (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         axi_hard_reset,
  input  logic         axi_reset_request,
  output logic         axi_reset_done,
  output logic         axi_error,
  output logic         idle,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [31:4]  burst_address,
  input  logic [3:0]   burst_length,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_strobe,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int MaxOutstanding = 8;

  logic        reset;
  logic        draining;

  logic        spare_valid;
  logic [31:4] spare_address;
  logic [3:0]  spare_length;
  logic        burst_take;
  logic        address_free;
  logic        address_room;
  logic        address_load;
  logic [31:4] next_address;
  logic [3:0]  next_length;
  logic [31:4] address_held;
  logic [3:0]  length_held;
  logic        address_clk;
  logic        data_clk;
  logic        strobe_clk;

  logic [3:0]  outstanding;
  logic        address_done;
  logic        response_done;

  logic [3:0]  length_queue [MaxOutstanding];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  beat_count;
  logic        data_free;
  logic        data_load;
  logic        data_last;

  // the master leaves reset only by the hard reset or at the end of a drain
  assign reset    = axi_hard_reset || axi_reset_done;
  assign draining = axi_reset_request;

  // address channel with one spare entry, so that burst_ready is registered;
  // a burst is presented only while fewer than eight are accepted and
  // unanswered, counting the one already presented
  assign burst_take    = burst_valid && burst_ready;
  assign address_done  = axi_awvalid && axi_awready;
  assign response_done = axi_bvalid && axi_bready;
  assign address_free  = !axi_awvalid || axi_awready;
  assign address_room  = 4'(outstanding) + 4'(axi_awvalid) < 4'(MaxOutstanding);
  assign address_load  = address_free && address_room && !draining && (spare_valid || burst_take);
  assign next_address  = spare_valid ? spare_address : burst_address;
  assign next_length   = spare_valid ? spare_length : burst_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      spare_valid <= 1'b0;
      burst_ready <= 1'b0;
    end else begin
      if (address_load) begin
        axi_awvalid <= 1'b1;
      end else if (address_done) begin
        axi_awvalid <= 1'b0;
      end
      spare_valid <= !draining && (spare_valid || burst_take) && !address_load;
      burst_ready <= !draining && !((spare_valid || burst_take) && !address_load);
    end
  end

  pa_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_held <= next_address;
    length_held  <= next_length;
  end

  assign axi_awaddr = {address_held, 4'd0};
  assign axi_awlen  = {4'd0, length_held};

  always_ff @(posedge clk) begin
    if (burst_take) begin
      spare_address <= burst_address;
      spare_length  <= burst_length;
    end
  end

  // outstanding bursts
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      case ({address_done, response_done})
        2'b10:   outstanding <= outstanding + 4'd1;
        2'b01:   outstanding <= outstanding - 4'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  // lengths of presented bursts whose data is not yet all presented; the
  // ready inputs arrive late, so counters choose among precomputed values
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (address_load) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (data_load && data_last) begin
        queue_head <= queue_head + 3'd1;
      end
      case ({address_load, data_load && data_last})
        2'b10:   queue_count <= queue_count + 4'd1;
        2'b01:   queue_count <= queue_count - 4'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      length_queue[queue_tail] <= next_length;
    end
  end

  // data channel; once a reset is requested the beats still owed go out
  // with no byte enabled
  assign data_free  = !axi_wvalid || axi_wready;
  assign data_load  = data_free && queue_count != 4'd0 && (draining || beat_valid);
  assign data_last  = beat_count == length_queue[queue_head];
  assign beat_ready = data_free && queue_count != 4'd0 && !draining;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid <= 1'b0;
      beat_count <= 4'd0;
    end else begin
      if (data_load) begin
        axi_wvalid <= 1'b1;
        beat_count <= data_last ? 4'd0 : beat_count + 4'd1;
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  // the ready inputs arrive late in the cycle, so the wide data register is
  // loaded through a clock gate rather than through a multiplexer per bit
  pa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load && !draining),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  pa_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge data_clk) begin
    axi_wdata <= beat_data;
  end

  always_ff @(posedge strobe_clk) begin
    axi_wstrb <= draining ? 16'd0 : beat_strobe;
    axi_wlast <= data_last;
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      axi_error  <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      axi_error  <= response_done && axi_bresp != 2'b00;
    end
  end

  assign idle = !axi_awvalid && !spare_valid && queue_count == 4'd0 && !axi_wvalid && outstanding == 4'd0;

  always_ff @(posedge clk) begin
    if (axi_hard_reset) begin
      axi_reset_done <= 1'b0;
    end else begin
      axi_reset_done <= axi_reset_request && !axi_awvalid && queue_count == 4'd0 && !axi_wvalid &&
                        outstanding == 4'd0;
    end
  end

endmodule
