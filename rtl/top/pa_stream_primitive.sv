module pa_stream_primitive (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [3:0]   record_number,
  input  logic [23:0]  record_data,

  input  logic         flush,
  input  logic         restart,

  output logic         line_valid,
  output logic [127:0] line_data,
  output logic [3:0]   line_end,
  input  logic         line_grant,

  output logic         empty
);

  logic [7:0]  held [15];
  logic [3:0]  fill;
  logic [3:0]  offset;
  logic        completes;
  logic [7:0]  record_byte [3];
  logic        take;
  logic        held_load [15];
  logic [7:0]  held_next [15];

  // byte offset of record p in its line is 3p mod 16
  assign offset    = record_number + {record_number[2:0], 1'b0};
  assign completes = offset >= 4'd13;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      record_byte[k] = record_data[8*k +: 8];
    end
  end

  // line request
  assign line_valid = record_valid ? completes : (flush && fill != 4'd0);
  assign line_end   = record_valid ? 4'd0 : fill;

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      line_data[8*i +: 8] = held[i];
    end
    line_data[111:104] = (record_valid && offset == 4'd13) ? record_byte[0] : held[13];
    if (record_valid && offset == 4'd13) begin
      line_data[119:112] = record_byte[1];
    end else if (record_valid && offset == 4'd14) begin
      line_data[119:112] = record_byte[0];
    end else begin
      line_data[119:112] = held[14];
    end
    case (offset)
      4'd13:   line_data[127:120] = record_byte[2];
      4'd14:   line_data[127:120] = record_byte[1];
      default: line_data[127:120] = record_byte[0];
    endcase
  end

  assign record_ready = !completes || line_grant;
  assign take         = record_valid && record_ready;

  // byte placement; bytes that wrap past the line end start the next line
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      held_load[i] = 1'b0;
      held_next[i] = record_byte[0];
      for (int k = 0; k < 3; k++) begin
        if (offset + 4'(k) == 4'(i)) begin
          held_load[i] = take;
          held_next[i] = record_byte[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      if (held_load[i]) begin
        held[i] <= held_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fill <= 4'd0;
    end else if (take) begin
      fill <= offset + 4'd3;
    end else if (line_valid && line_grant) begin
      fill <= 4'd0;
    end
  end

  assign empty = fill == 4'd0;

endmodule
