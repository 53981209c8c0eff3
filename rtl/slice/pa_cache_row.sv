module pa_cache_row (
  input  logic         clk,
  input  logic [1:0]   write_enable,
  input  logic [5:0]   write_slot,
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_slot,
  output logic [15:0]  screen_x,
  output logic [15:0]  screen_y,
  output logic [5:0]   vertex_outcode,
  output logic         vertex_clip
);

  // depth and flags ([191:160]) are stored but never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][255:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   read_select;
  logic         row_used;
  logic [159:0] vertex;
  logic         x_sign;
  logic         y_sign;
  logic         z_sign;
  logic         w_sign;
  logic [30:0]  x_magnitude;
  logic [30:0]  y_magnitude;
  logic [30:0]  z_magnitude;
  logic [30:0]  w_magnitude;
  logic         x_below;
  logic         x_equal;
  logic         x_above;
  logic         y_below;
  logic         y_equal;
  logic         y_above;
  logic         z_below;
  logic         z_equal;
  logic         z_above;
  logic         x_zero;
  logic         y_zero;
  logic         z_zero;
  logic         w_zero;
  logic         left;
  logic         right;
  logic         bottom;
  logic         top;
  logic         near;
  logic         far;
  logic [5:0]   outcode;
  logic         clip;

  // two batch buffers of this copy
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    pa_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write_enable[buffer] | (read_enable & (read_buffer == buffer[0]))),
      .we    (write_enable[buffer]),
      .addr  (write_enable[buffer] ? write_slot : read_slot),
      .wdata ({64'b0, write_data}),
      .rdata (read_data[buffer])
    );
  end

  // one-hot select of the buffer read in the previous cycle, all zero for an unused row
  always_ff @(posedge clk) begin
    read_select <= {read_enable & read_buffer, read_enable & !read_buffer};
  end

  assign vertex = (read_data[0][159:0] & {160{read_select[0]}}) | (read_data[1][159:0] & {160{read_select[1]}});
  assign row_used = |read_select;

  // fp32 keys compared as sign and magnitude, so -0 equals +0
  assign x_sign = vertex[31];
  assign y_sign = vertex[63];
  assign z_sign = vertex[95];
  assign w_sign = vertex[127];
  assign x_magnitude = vertex[30:0];
  assign y_magnitude = vertex[62:32];
  assign z_magnitude = vertex[94:64];
  assign w_magnitude = vertex[126:96];

  assign x_below = x_magnitude < w_magnitude;
  assign x_equal = x_magnitude == w_magnitude;
  assign x_above = !x_below & !x_equal;
  assign y_below = y_magnitude < w_magnitude;
  assign y_equal = y_magnitude == w_magnitude;
  assign y_above = !y_below & !y_equal;
  assign z_below = z_magnitude < w_magnitude;
  assign z_equal = z_magnitude == w_magnitude;
  assign z_above = !z_below & !z_equal;
  assign x_zero = x_magnitude == 31'd0;
  assign y_zero = y_magnitude == 31'd0;
  assign z_zero = z_magnitude == 31'd0;
  assign w_zero = w_magnitude == 31'd0;

  // clip-space outcodes against w
  assign left = w_sign ? (x_sign ? !(x_zero & w_zero) : x_below) : (x_sign & x_above);
  assign right = w_sign ? (x_sign ? x_below : !(x_zero & w_zero)) : (!x_sign & x_above);
  assign bottom = w_sign ? (y_sign ? !(y_zero & w_zero) : y_below) : (y_sign & y_above);
  assign top = w_sign ? (y_sign ? y_below : !(y_zero & w_zero)) : (!y_sign & y_above);
  assign near = z_sign & !z_zero;
  assign far = w_sign ? (z_sign ? z_below : !(z_zero & w_zero)) : (!z_sign & z_above);
  assign clip = w_sign | w_zero;

  // an unused row reads as a zero position with all outcodes set and no clip. The
  // position goes on unregistered to the edge vectors and the stage 3 register.
  assign outcode = row_used ? {far, near, top, bottom, right, left} : 6'h3f;
  assign screen_x = vertex[143:128];
  assign screen_y = vertex[159:144];

  // read register of the row
  always_ff @(posedge clk) begin
    vertex_outcode <= outcode;
    vertex_clip <= row_used & clip;
  end

endmodule
