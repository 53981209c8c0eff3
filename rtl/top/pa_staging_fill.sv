module pa_staging_fill #(
  parameter int PRIM_REGION  = 128,
  parameter int PRIM_SIZE    = 48,
  parameter int BIN_REGION   = 176,
  parameter int BIN_SIZE     = 64,
  parameter int BATCH_REGION = 240,
  parameter int BATCH_SIZE   = 4,
  parameter int TILE_REGION  = 244,
  parameter int TILE_SIZE    = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                prim_line_valid,
  input  logic [127:0]        prim_line_data,
  input  logic [3:0]          prim_line_end,
  output logic                prim_line_grant,

  input  logic                bin_line_valid,
  input  logic [127:0]        bin_line_data,
  input  logic [3:0]          bin_line_end,
  output logic                bin_line_grant,

  input  logic                position_line_valid,
  input  logic [1:0]          position_line_slice,
  input  logic [12:0]         position_line_batch,
  input  logic [4:0]          position_line_index,
  input  logic                position_line_whole,
  input  logic [127:0]        position_line_data,
  output logic                position_line_grant,

  input  logic                batch_line_valid,
  input  logic [127:0]        batch_line_data,
  input  logic [3:0]          batch_line_end,
  output logic                batch_line_grant,

  input  logic                tile_line_valid,
  input  logic [127:0]        tile_line_data,
  input  logic [3:0]          tile_line_end,
  output logic                tile_line_grant,

  input  logic                swap,
  input  logic                write_target,
  output logic                fill_any,

  output logic                write_valid,
  output logic                write_macro,
  output logic [7:0]          write_line,
  output logic [127:0]        write_data,

  output logic [5:0]          prim_length,
  output logic [3:0]          prim_end,
  output logic [6:0]          bin_length,
  output logic [3:0]          bin_end,
  output logic [2:0]          batch_length,
  output logic [3:0]          batch_end,
  output logic [3:0]          tile_length,
  output logic [3:0]          tile_end,
  output logic [7:0][12:0]    run_batch,
  output logic [7:0][4:0]     run_index,
  output logic [7:0][5:0]     run_length,
  output logic [7:0]          run_whole
);

  logic [5:0]       prim_count;
  logic [6:0]       bin_count;
  logic [2:0]       batch_count;
  logic [3:0]       tile_count;
  logic [7:0][5:0]  run_count;

  logic [2:0]       first_run;
  logic [2:0]       second_run;
  logic [5:0]       part_length;
  logic             first_follows;
  logic             second_follows;
  logic             first_open;
  logic             second_open;
  logic             position_room;
  logic [2:0]       position_run;
  logic             position_append;

  logic             prim_room;
  logic             bin_room;
  logic             batch_room;
  logic             tile_room;
  logic             granted;
  logic [7:0]       line_select;
  logic [127:0]     data_select;

  // at a swap the table passes to the drain side as it stands, and a line
  // granted in that cycle is the first of the other macro
  assign prim_count  = swap ? 6'd0 : prim_length;
  assign bin_count   = swap ? 7'd0 : bin_length;
  assign batch_count = swap ? 3'd0 : batch_length;
  assign tile_count  = swap ? 4'd0 : tile_length;
  assign run_count   = swap ? '0 : run_length;

  // runs of the slice's part: lines of one batch block arrive in order, so a
  // line of the run's batch extends it
  assign first_run  = {position_line_slice, 1'b0};
  assign second_run = {position_line_slice, 1'b1};

  assign part_length    = run_count[first_run] + run_count[second_run];
  assign first_follows  = run_batch[first_run] == position_line_batch;
  assign second_follows = run_batch[second_run] == position_line_batch;
  assign first_open     = run_count[first_run] == 6'd0;
  assign second_open    = run_count[second_run] == 6'd0;
  always_comb begin
    position_run    = first_run;
    position_append = 1'b0;
    position_room   = 1'b0;
    if (first_open) begin
      position_room = 1'b1;
    end else if (second_open) begin
      position_room   = 1'b1;
      position_append = first_follows;
      position_run    = first_follows ? first_run : second_run;
    end else begin
      position_room   = second_follows;
      position_append = 1'b1;
      position_run    = second_run;
    end
    if (part_length == 6'd32) begin
      position_room = 1'b0;
    end
  end

  assign prim_room  = prim_count != 6'(PRIM_SIZE);
  assign bin_room   = bin_count != 7'(BIN_SIZE);
  assign batch_room = batch_count != 3'(BATCH_SIZE);
  assign tile_room  = tile_count != 4'(TILE_SIZE);

  // one line write a cycle, primitives first
  always_comb begin
    prim_line_grant     = prim_line_valid && prim_room;
    bin_line_grant      = bin_line_valid && bin_room && !prim_line_grant;
    position_line_grant = position_line_valid && position_room && !prim_line_grant && !bin_line_grant;
    batch_line_grant    = batch_line_valid && batch_room && !prim_line_grant && !bin_line_grant &&
                          !position_line_grant;
    tile_line_grant     = tile_line_valid && tile_room && !prim_line_grant && !bin_line_grant &&
                          !position_line_grant && !batch_line_grant;
  end

  assign granted = prim_line_grant || bin_line_grant || position_line_grant || batch_line_grant ||
                   tile_line_grant;

  always_comb begin
    line_select = 8'(TILE_REGION) + 8'(tile_count);
    if (prim_line_grant) begin
      line_select = 8'(PRIM_REGION) + 8'(prim_count);
    end else if (bin_line_grant) begin
      line_select = 8'(BIN_REGION) + 8'(bin_count);
    end else if (position_line_grant) begin
      line_select = {1'b0, position_line_slice, part_length[4:0]};
    end else if (batch_line_grant) begin
      line_select = 8'(BATCH_REGION) + 8'(batch_count);
    end
  end

  assign data_select = ({128{prim_line_grant}} & prim_line_data) |
                       ({128{bin_line_grant}} & bin_line_data) |
                       ({128{position_line_grant}} & position_line_data) |
                       ({128{batch_line_grant}} & batch_line_data) |
                       ({128{tile_line_grant}} & tile_line_data);

  // write register in front of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      write_macro <= write_target;
      write_line  <= line_select;
      write_data  <= data_select;
    end
  end

  // region table of the filling macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_length  <= 6'd0;
      bin_length   <= 7'd0;
      batch_length <= 3'd0;
      tile_length  <= 4'd0;
      run_length   <= '0;
    end else begin
      prim_length  <= prim_count + 6'(prim_line_grant);
      bin_length   <= bin_count + 7'(bin_line_grant);
      batch_length <= batch_count + 3'(batch_line_grant);
      tile_length  <= tile_count + 4'(tile_line_grant);
      run_length   <= run_count;
      if (position_line_grant) begin
        run_length[position_run] <= position_append ? run_count[position_run] + 6'd1 : 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prim_line_grant) begin
      prim_end <= prim_line_end;
    end
    if (bin_line_grant) begin
      bin_end <= bin_line_end;
    end
    if (batch_line_grant) begin
      batch_end <= batch_line_end;
    end
    if (tile_line_grant) begin
      tile_end <= tile_line_end;
    end
    if (position_line_grant) begin
      run_whole[position_run] <= position_line_whole;
      if (!position_append) begin
        run_batch[position_run] <= position_line_batch;
        run_index[position_run] <= position_line_index;
      end
    end
  end

  assign fill_any = prim_length != 6'd0 || bin_length != 7'd0 || batch_length != 3'd0 ||
                    tile_length != 4'd0 || run_length != '0;

endmodule
