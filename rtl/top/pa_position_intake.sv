module pa_position_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       slice_pos_valid,
  output logic [3:0]       slice_pos_ready,
  input  logic [3:0][63:0] slice_pos_data,
  input  logic [3:0]       slice_pos_last,

  output logic             position_valid,
  input  logic             position_ready,
  output logic [1:0]       position_slice,
  output logic [12:0]      position_batch,
  output logic [5:0]       position_slot,
  output logic [63:0]      position_data,

  input  logic [12:0]      batch_limit,
  input  logic             merge_stopped,
  input  logic             frame_restart,
  output logic             intake_idle
);

  logic [3:0][64:0] head;
  logic [3:0]       head_last;
  logic [3:0]       head_valid;
  logic [3:0]       pop;
  logic [3:0][5:0]  slot;
  logic [3:0][11:0] batch_index;
  logic [3:0]       beyond_limit;

  // one buffer, slot counter and batch counter per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    pa_merge_fifo #(
      .WIDTH      (65),
      .FLAG_WIDTH (1)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_pos_valid[slice]),
      .in_ready  (slice_pos_ready[slice]),
      .in_data   ({slice_pos_data[slice], slice_pos_last[slice]}),
      .out_valid (head_valid[slice]),
      .out_data  (head[slice]),
      .out_flags (head_last[slice]),
      .out_pop   (pop[slice])
    );

    // slice s's k-th batch of the frame is batch 4k+s
    assign beyond_limit[slice] = {batch_index[slice], 2'(slice)} >= {1'b0, batch_limit};

    always_ff @(posedge clk) begin
      if (!rst_n || frame_restart) begin
        slot[slice]        <= 6'd0;
        batch_index[slice] <= 12'd0;
      end else if (pop[slice]) begin
        if (head_last[slice]) begin
          slot[slice]        <= 6'd0;
          batch_index[slice] <= batch_index[slice] + 12'd1;
        end else begin
          slot[slice] <= slot[slice] + 6'd1;
        end
      end
    end
  end

  // round robin, starting after the slice granted last
  logic [3:0] last_grant;
  logic [3:0] after_last;
  logic [3:0] request_after;
  logic [3:0] grant;
  logic       position_free;
  logic       load;

  assign after_last    = ~(last_grant | (last_grant - 4'd1));
  assign request_after = head_valid & after_last;

  always_comb begin
    grant = 4'b0000;
    if (request_after != 4'b0000) begin
      grant = request_after & -request_after;
    end else begin
      grant = head_valid & -head_valid;
    end
  end

  assign position_free = !position_valid || position_ready;
  assign pop           = position_free ? grant : 4'b0000;

  // records of batches beyond the limit are taken and dropped; after a frame that
  // stopped at a limit, every record is dropped until a core reset, since the
  // slices still send those of batches that the merge will never take
  logic discarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (frame_restart && merge_stopped) begin
      discarding <= 1'b1;
    end
  end

  assign load = position_free && !discarding && (grant & ~beyond_limit) != 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      last_grant <= 4'b1000;
    end else if (pop != 4'b0000) begin
      last_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (load) begin
      position_valid <= 1'b1;
    end else if (position_ready) begin
      position_valid <= 1'b0;
    end
  end

  // record register
  logic record_clk;

  pa_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  logic [1:0]  selected;
  logic [11:0] selected_batch;
  logic [5:0]  selected_slot;
  logic [63:0] selected_data;

  always_comb begin
    selected       = 2'd0;
    selected_batch = 12'd0;
    selected_slot  = 6'd0;
    selected_data  = 64'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        selected       = selected | 2'(slice);
        selected_batch = selected_batch | batch_index[slice];
        selected_slot  = selected_slot | slot[slice];
        selected_data  = selected_data | head[slice][64:1];
      end
    end
  end

  always_ff @(posedge record_clk) begin
    position_slice <= selected;
    position_batch <= {selected_batch[10:0], selected};
    position_slot  <= selected_slot;
    position_data  <= selected_data;
  end

  assign intake_idle = head_valid == 4'b0000 && !position_valid;

endmodule
