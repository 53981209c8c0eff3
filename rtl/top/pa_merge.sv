module pa_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        slice_prim_valid,
  output logic [3:0]        slice_prim_ready,
  input  logic [3:0][159:0] slice_prim_data,

  output logic              binner_prim_valid,
  input  logic              binner_prim_ready,
  output logic              output_prim_valid,
  input  logic              output_prim_ready,
  output logic [19:0]       prim_number,
  output logic [1:0]        prim_type,
  output logic              prim_clip,
  output logic              prim_negative_area,
  output logic [5:0]        prim_slot0,
  output logic [5:0]        prim_slot1,
  output logic [5:0]        prim_slot2,
  output logic [4:0]        prim_tile_x0,
  output logic [4:0]        prim_tile_y0,
  output logic [4:0]        prim_tile_x1,
  output logic [4:0]        prim_tile_y1,
  output logic [15:0]       prim_x0,
  output logic [15:0]       prim_y0,
  output logic [15:0]       prim_x1,
  output logic [15:0]       prim_y1,
  output logic [15:0]       prim_x2,
  output logic [15:0]       prim_y2,

  output logic              batch_valid,
  input  logic              batch_ready,
  output logic [12:0]       batch_number,
  output logic [20:0]       batch_first_prim,

  input  logic [12:0]       batch_limit,
  input  logic [20:0]       prim_limit,
  input  logic              bin_full,
  input  logic              frame_restart,
  output logic              batch_full_set,
  output logic              prim_full_set,
  output logic              merge_stopped,
  output logic              merge_idle,
  output logic [20:0]       prim_count,
  output logic [12:0]       batch_count
);

  localparam int RecordWidth = 139;

  logic [3:0][RecordWidth-1:0] head;
  logic [3:0][2:0]             head_flags;
  logic [3:0]                  head_valid;
  logic [3:0]                  head_null;
  logic [3:0]                  head_end;
  logic [3:0]                  pop;

  // one fifo below each slice; the zero fields of the bus are not stored
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [RecordWidth-1:0] record;

    assign record = {slice_prim_data[slice][143:48],
                     slice_prim_data[slice][45:26],
                     slice_prim_data[slice][25:8],
                     slice_prim_data[slice][4:0]};

    pa_merge_fifo #(
      .WIDTH      (RecordWidth),
      .FLAG_WIDTH (3)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_prim_valid[slice]),
      .in_ready  (slice_prim_ready[slice]),
      .in_data   (record),
      .out_valid (head_valid[slice]),
      .out_data  (head[slice]),
      .out_flags (head_flags[slice]),
      .out_pop   (pop[slice])
    );

    assign head_null[slice] = head_flags[slice][1:0] == 2'd3;
    assign head_end[slice]  = head_flags[slice][2];
  end

  // rotation state, one-hot
  logic [3:0] current;
  logic [3:0] following;
  logic [3:0] after_following;
  logic       batch_open;
  logic       stopped;
  logic       batch_room;
  logic       prim_room;

  assign following       = {current[2:0], current[3]};
  assign after_following = {current[1:0], current[3:2]};

  // fork and batch word occupancy
  logic prim_held;
  logic binner_taken;
  logic output_taken;
  logic prim_free;
  logic batch_free;

  assign prim_free  = !prim_held || ((binner_taken || binner_prim_ready) && (output_taken || output_prim_ready));
  assign batch_free = !batch_valid || batch_ready;

  // heads of the current and the following slice
  logic current_valid;
  logic current_null;
  logic current_end;
  logic following_valid;
  logic following_null;
  logic following_end;

  assign current_valid   = (current & head_valid) != 4'b0000;
  assign current_null    = (current & head_null) != 4'b0000;
  assign current_end     = (current & head_end) != 4'b0000;
  assign following_valid = (following & head_valid) != 4'b0000;
  assign following_null  = (following & head_null) != 4'b0000;
  assign following_end   = (following & head_end) != 4'b0000;

  // a null that closes an open batch is dropped, and the following slice's head,
  // which starts a batch, is taken in the same cycle, so the null costs no output cycle
  logic skip_null;
  logic current_start;
  logic current_take;
  logic following_take;
  logic take;
  logic candidate_null;
  logic load_prim;
  logic load_batch;

  assign skip_null     = batch_open && current_valid && current_null && !stopped;
  assign current_start = !batch_open;

  assign current_take   = current_valid && !stopped && (!current_start || (batch_room && batch_free))
                       && (current_null || (prim_room && prim_free));
  assign following_take = following_valid && !stopped && batch_room && batch_free
                       && (following_null || (prim_room && prim_free));

  assign take           = skip_null ? following_take : current_take;
  assign candidate_null = skip_null ? following_null : current_null;
  assign load_prim      = take && !candidate_null;
  assign load_batch     = take && (skip_null || current_start);

  assign pop = (current & {4{skip_null || current_take}}) | (following & {4{skip_null && following_take}});

  // frame limits; a batch that cannot start is checked before its first primitive
  logic candidate_valid;
  logic candidate_start;

  assign candidate_valid = skip_null ? following_valid : current_valid;
  assign candidate_start = skip_null || current_start;
  assign batch_full_set  = candidate_valid && !stopped && candidate_start && !batch_room;
  assign prim_full_set   = candidate_valid && !stopped && !(candidate_start && !batch_room)
                        && !candidate_null && !prim_room;

  // numbering; the counters add the take of the previous cycle, so that the late
  // take stays out of their carry chains, and the numbers given out add it back
  logic [20:0] prim_count_held;
  logic [12:0] batch_count_held;
  logic        prim_pending;
  logic        batch_pending;
  logic [20:0] prim_total;
  logic [12:0] batch_total;

  assign prim_total  = prim_count_held + {20'd0, prim_pending};
  assign batch_total = batch_count_held + {12'd0, batch_pending};
  assign prim_count  = prim_count_held;
  assign batch_count = batch_count_held;

  // room for the next number, for both outcomes of this cycle; within a frame the
  // limits are fixed and the counts step by one, so equality with the limit less
  // one or two serves, and a count of zero takes the limit as it stands
  logic [20:0] prim_limit_effective;
  logic [20:0] prim_limit_less1;
  logic [20:0] prim_limit_less2;
  logic [12:0] batch_limit_less1;
  logic [12:0] batch_limit_less2;
  logic        prim_limit_zero;
  logic        batch_limit_zero;
  logic        prim_room_now;
  logic        prim_room_after;
  logic        batch_room_now;
  logic        batch_room_after;

  // limits change only between frames, so these copies may lag a few cycles
  always_ff @(posedge clk) begin
    prim_limit_effective <= prim_limit[20] ? 21'h10_0000 : prim_limit;
    prim_limit_less1     <= prim_limit_effective > 21'd1 ? prim_limit_effective - 21'd1 : 21'd0;
    prim_limit_less2     <= prim_limit_effective > 21'd2 ? prim_limit_effective - 21'd2 : 21'd0;
    prim_limit_zero      <= prim_limit == 21'd0;
    batch_limit_less1    <= batch_limit > 13'd1 ? batch_limit - 13'd1 : 13'd0;
    batch_limit_less2    <= batch_limit > 13'd2 ? batch_limit - 13'd2 : 13'd0;
    batch_limit_zero     <= batch_limit == 13'd0;
  end

  assign prim_room_now    = prim_count_held == 21'd0 && !prim_pending ? !prim_limit_zero : prim_room;
  assign prim_room_after  = prim_room && prim_count_held != (prim_pending ? prim_limit_less2 : prim_limit_less1);
  assign batch_room_now   = batch_count_held == 13'd0 && !batch_pending ? !batch_limit_zero : batch_room;
  assign batch_room_after = batch_room && batch_count_held != (batch_pending ? batch_limit_less2 : batch_limit_less1);

  // rotation and limit state; a frame stopped at a limit leaves primitives of later
  // batches queued in the slices and the fifos, so the merge stays stopped until a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current          <= 4'b0001;
      batch_open       <= 1'b0;
      stopped          <= 1'b0;
      prim_count_held  <= 21'd0;
      batch_count_held <= 13'd0;
      prim_pending     <= 1'b0;
      batch_pending    <= 1'b0;
      prim_room        <= 1'b0;
      batch_room       <= 1'b0;
    end else if (frame_restart) begin
      current          <= 4'b0001;
      batch_open       <= 1'b0;
      prim_count_held  <= 21'd0;
      batch_count_held <= 13'd0;
      prim_pending     <= 1'b0;
      batch_pending    <= 1'b0;
      prim_room        <= !prim_limit_zero;
      batch_room       <= !batch_limit_zero;
    end else begin
      if (skip_null) begin
        current    <= following_take && following_end ? after_following : following;
        batch_open <= following_take && !following_end;
      end else if (current_take) begin
        current    <= current_end ? following : current;
        batch_open <= !current_end;
      end
      stopped          <= stopped || batch_full_set || prim_full_set || bin_full;
      prim_count_held  <= prim_total;
      batch_count_held <= batch_total;
      prim_pending     <= load_prim;
      batch_pending    <= load_batch;
      prim_room        <= load_prim ? prim_room_after : prim_room_now;
      batch_room       <= load_batch ? batch_room_after : batch_room_now;
    end
  end

  // merged primitive register, forked to the binner and the output path
  logic [RecordWidth-2:0] candidate_record;
  logic [RecordWidth-2:0] prim_record;
  logic                   prim_clk;

  // the record is selected by copies of the rotation state and of the null
  // decision, which keep the load of the wide selects off the decision itself;
  // the batch-end bit is not carried on
  logic [3:0]             record_select;
  logic [3:0]             record_select_following;
  logic                   record_batch_open;
  logic                   record_skip;
  logic [RecordWidth-2:0] current_record;
  logic [RecordWidth-2:0] following_record;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      record_select     <= 4'b0001;
      record_batch_open <= 1'b0;
    end else if (skip_null) begin
      record_select     <= following_take && following_end ? after_following : following;
      record_batch_open <= following_take && !following_end;
    end else if (current_take) begin
      record_select     <= current_end ? following : current;
      record_batch_open <= !current_end;
    end
  end

  assign record_skip = record_batch_open && (record_select & head_valid & head_null) != 4'b0000 && !stopped;

  assign record_select_following = {record_select[2:0], record_select[3]};

  always_comb begin
    current_record   = '0;
    following_record = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (record_select[slice]) begin
        current_record = current_record | {head[slice][RecordWidth-1:3], head[slice][1:0]};
      end
      if (record_select_following[slice]) begin
        following_record = following_record | {head[slice][RecordWidth-1:3], head[slice][1:0]};
      end
    end
  end

  assign candidate_record = record_skip ? following_record : current_record;

  pa_clock_gate u_prim_clock_gate (
    .clk         (clk),
    .enable      (load_prim),
    .test_enable (scan_en),
    .gated_clk   (prim_clk)
  );

  always_ff @(posedge prim_clk) begin
    prim_record <= candidate_record;
    // a primitive is taken only below PRIM_LIMIT, at most 0x100000, so its number fits 20 bits
    prim_number <= prim_total[19:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_held    <= 1'b0;
      binner_taken <= 1'b0;
      output_taken <= 1'b0;
    end else if (load_prim) begin
      prim_held    <= 1'b1;
      binner_taken <= 1'b0;
      output_taken <= 1'b0;
    end else if (prim_free) begin
      prim_held    <= 1'b0;
      binner_taken <= 1'b0;
      output_taken <= 1'b0;
    end else begin
      binner_taken <= binner_taken || binner_prim_ready;
      output_taken <= output_taken || output_prim_ready;
    end
  end

  assign binner_prim_valid  = prim_held && !binner_taken;
  assign output_prim_valid  = prim_held && !output_taken;
  assign prim_type          = prim_record[1:0];
  assign prim_clip          = prim_record[2];
  assign prim_negative_area = prim_record[3];
  assign prim_slot0         = prim_record[9:4];
  assign prim_slot1         = prim_record[15:10];
  assign prim_slot2         = prim_record[21:16];
  assign prim_tile_x0       = prim_record[26:22];
  assign prim_tile_y0       = prim_record[31:27];
  assign prim_tile_x1       = prim_record[36:32];
  assign prim_tile_y1       = prim_record[41:37];
  assign prim_x0            = prim_record[57:42];
  assign prim_y0            = prim_record[73:58];
  assign prim_x1            = prim_record[89:74];
  assign prim_y1            = prim_record[105:90];
  assign prim_x2            = prim_record[121:106];
  assign prim_y2            = prim_record[137:122];

  // batch start word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
    end else if (load_batch) begin
      batch_valid <= 1'b1;
    end else if (batch_ready) begin
      batch_valid <= 1'b0;
    end
  end

  logic batch_clk;

  pa_clock_gate u_batch_clock_gate (
    .clk         (clk),
    .enable      (load_batch),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch_number     <= batch_total;
    batch_first_prim <= prim_total;
  end

  assign merge_stopped = stopped;
  assign merge_idle    = (stopped || head_valid == 4'b0000) && !prim_held && !batch_valid;

endmodule
