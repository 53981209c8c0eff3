module pa_staging_drain #(
  parameter int PRIM_REGION  = 128,
  parameter int BIN_REGION   = 176,
  parameter int BATCH_REGION = 240,
  parameter int TILE_REGION  = 244
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             swap,
  input  logic             drain_macro,
  input  logic             restart,
  output logic             drain_idle,

  input  logic [5:0]       fill_prim_length,
  input  logic [3:0]       fill_prim_end,
  input  logic [6:0]       fill_bin_length,
  input  logic [3:0]       fill_bin_end,
  input  logic [2:0]       fill_batch_length,
  input  logic [3:0]       fill_batch_end,
  input  logic [3:0]       fill_tile_length,
  input  logic [3:0]       fill_tile_end,
  input  logic [7:0][12:0] fill_run_batch,
  input  logic [7:0][4:0]  fill_run_index,
  input  logic [7:0][5:0]  fill_run_length,
  input  logic [7:0]       fill_run_whole,

  input  logic [31:9]      pos_base,
  input  logic [31:4]      prim_base,
  input  logic [31:4]      bin_base,
  input  logic [31:4]      batch_base,
  input  logic [31:4]      tile_base,

  output logic             burst_valid,
  input  logic             burst_ready,
  output logic [31:4]      burst_address,
  output logic [3:0]       burst_length,

  input  logic             read_credit,
  output logic             read_valid,
  output logic             read_macro,
  output logic [7:0]       read_line,
  output logic [3:0]       read_end
);

  // run order: primitives, bin entries, eight position runs, batch table, tile table
  localparam int Runs = 12;

  logic [5:0]       prim_length;
  logic [3:0]       prim_end;
  logic [6:0]       bin_length;
  logic [3:0]       bin_end;
  logic [2:0]       batch_length;
  logic [3:0]       batch_end;
  logic [3:0]       tile_length;
  logic [3:0]       tile_end;
  logic [7:0][12:0] run_batch;
  logic [7:0][4:0]  run_index;
  logic [7:0][5:0]  run_length;
  logic [7:0]       run_whole;
  logic             table_clk;

  logic [Runs-1:0]  pending;
  logic [Runs-1:0]  pending_next;
  logic [3:0]       select;
  logic [2:0]       select_run;

  logic [17:0]      prim_pointer;
  logic [22:0]      bin_pointer;
  logic [10:0]      batch_pointer;
  logic [8:0]       tile_pointer;

  logic [27:0]      load_base;
  logic [22:0]      load_offset;
  logic [6:0]       load_length;
  logic [7:0]       load_line;
  logic [3:0]       load_end;
  logic             load;

  logic             run_valid;
  logic [27:0]      run_base;
  logic [22:0]      run_offset;
  logic [7:0]       run_page_line;
  logic [6:0]       run_remaining;
  logic [7:0]       run_line;
  logic [3:0]       run_end;
  logic [4:0]       page_room;
  logic [4:0]       step;
  logic             run_done;

  logic             burst_load;
  logic             burst_held;
  logic             burst_aw_pending;
  logic [7:0]       burst_line;
  logic [4:0]       burst_reads;
  logic [3:0]       burst_end;
  logic             burst_free;
  logic             read_issue;

  // region table of the draining macro, copied at the swap
  pa_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    prim_length  <= fill_prim_length;
    prim_end     <= fill_prim_end;
    bin_length   <= fill_bin_length;
    bin_end      <= fill_bin_end;
    batch_length <= fill_batch_length;
    batch_end    <= fill_batch_end;
    tile_length  <= fill_tile_length;
    tile_end     <= fill_tile_end;
    run_batch    <= fill_run_batch;
    run_index    <= fill_run_index;
    run_length   <= fill_run_length;
    run_whole    <= fill_run_whole;
  end

  // next run to drain
  always_comb begin
    select = 4'd0;
    for (int r = Runs - 1; r >= 0; r--) begin
      if (pending[r]) begin
        select = 4'(r);
      end
    end
  end

  assign select_run = 3'(select - 4'd2);

  always_comb begin
    load_base   = prim_base;
    load_offset = 23'(prim_pointer);
    load_length = 7'(prim_length);
    load_line   = 8'(PRIM_REGION);
    load_end    = prim_end;
    case (select)
      4'd0: begin
      end
      4'd1: begin
        load_base   = bin_base;
        load_offset = bin_pointer;
        load_length = bin_length;
        load_line   = 8'(BIN_REGION);
        load_end    = bin_end;
      end
      4'd10: begin
        load_base   = batch_base;
        load_offset = 23'(batch_pointer);
        load_length = 7'(batch_length);
        load_line   = 8'(BATCH_REGION);
        load_end    = batch_end;
      end
      4'd11: begin
        load_base   = tile_base;
        load_offset = 23'(tile_pointer);
        load_length = 7'(tile_length);
        load_line   = 8'(TILE_REGION);
        load_end    = tile_end;
      end
      default: begin
        load_base   = {pos_base, 5'd0};
        load_offset = 23'({run_batch[select_run], run_index[select_run]});
        load_length = 7'(run_length[select_run]);
        load_line   = {1'b0, select_run[2:1], select_run[0] ? run_length[select_run - 3'd1][4:0] : 5'd0};
        load_end    = run_whole[select_run] ? 4'd0 : 4'd8;
      end
    endcase
  end

  assign load = pending != '0 && (!run_valid || (burst_load && run_done));

  always_comb begin
    pending_next = pending;
    if (load) begin
      pending_next[select] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (swap) begin
      pending <= {fill_tile_length != 4'd0,
                  fill_batch_length != 3'd0,
                  fill_run_length[7] != 6'd0,
                  fill_run_length[6] != 6'd0,
                  fill_run_length[5] != 6'd0,
                  fill_run_length[4] != 6'd0,
                  fill_run_length[3] != 6'd0,
                  fill_run_length[2] != 6'd0,
                  fill_run_length[1] != 6'd0,
                  fill_run_length[0] != 6'd0,
                  fill_bin_length != 7'd0,
                  fill_prim_length != 6'd0};
    end else begin
      pending <= pending_next;
    end
  end

  // stream offsets
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      prim_pointer  <= 18'd0;
      bin_pointer   <= 23'd0;
      batch_pointer <= 11'd0;
      tile_pointer  <= 9'd0;
    end else if (load) begin
      if (select == 4'd0) begin
        prim_pointer <= prim_pointer + 18'(prim_length);
      end
      if (select == 4'd1) begin
        bin_pointer <= bin_pointer + 23'(bin_length);
      end
      if (select == 4'd10) begin
        batch_pointer <= batch_pointer + 11'(batch_length);
      end
      if (select == 4'd11) begin
        tile_pointer <= tile_pointer + 9'(tile_length);
      end
    end
  end

  // runs split into bursts of at most 16 lines within a 4 KB page; the base
  // is added only where a burst leaves, and the line within the page is kept
  // beside the offset, so that the burst length needs no adder
  assign page_room = run_page_line[7:4] == 4'hF ? 5'd16 - 5'(run_page_line[3:0]) : 5'd16;
  assign step      = run_remaining < 7'(page_room) ? 5'(run_remaining) : page_room;
  assign run_done  = run_remaining == 7'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (load) begin
      run_valid <= 1'b1;
    end else if (burst_load && run_done) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      run_base      <= load_base;
      run_offset    <= load_offset;
      run_page_line <= load_base[7:0] + load_offset[7:0];
      run_remaining <= load_length;
      run_line      <= load_line;
      run_end       <= load_end;
    end else if (burst_load) begin
      run_offset    <= run_offset + 23'(step);
      run_page_line <= run_page_line + 8'(step);
      run_remaining <= run_remaining - 7'(step);
      run_line      <= run_line + 8'(step);
    end
  end

  // burst: address phase to the master, line reads to the macro
  assign burst_load  = run_valid && (!burst_held || burst_free);
  assign read_issue  = burst_held && burst_reads != 5'd0 && read_credit;
  assign burst_free  = burst_held && (!burst_aw_pending || burst_ready) &&
                       (burst_reads == 5'd0 || (burst_reads == 5'd1 && read_issue));
  assign burst_valid = burst_held && burst_aw_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_held       <= 1'b0;
      burst_aw_pending <= 1'b0;
      burst_reads      <= 5'd0;
    end else begin
      if (burst_load) begin
        burst_held       <= 1'b1;
        burst_aw_pending <= 1'b1;
        burst_reads      <= step;
      end else begin
        if (burst_free) begin
          burst_held <= 1'b0;
        end
        if (burst_valid && burst_ready) begin
          burst_aw_pending <= 1'b0;
        end
        if (read_issue) begin
          burst_reads <= burst_reads - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_address <= run_base + 28'(run_offset);
      burst_length  <= 4'(step - 5'd1);
      burst_line    <= run_line;
      burst_end     <= run_done ? run_end : 4'd0;
    end else if (read_issue) begin
      burst_line <= burst_line + 8'd1;
    end
  end

  // read register in front of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_macro <= drain_macro;
      read_line  <= burst_line;
      read_end   <= burst_reads == 5'd1 ? burst_end : 4'd0;
    end
  end

  assign drain_idle = pending == '0 && !run_valid && !burst_held;

endmodule
