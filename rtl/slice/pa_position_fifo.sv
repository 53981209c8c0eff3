module pa_position_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        grant,
  input  logic        push,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic        pos_valid,
  output logic [63:0] pos_data,
  output logic        pos_last,
  output logic        room,
  output logic [1:0]  count_next,
  output logic        idle
);

  logic [1:0]  count;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0][64:0] entry;
  logic [1:0]  entry_clock;
  logic        stored;
  logic        store;
  logic        take;
  logic        output_clock;

  // a record goes straight to the port register when the queue is empty and granted
  assign stored = count != 2'd0;
  assign store = push & (stored | !grant);
  assign take = grant & (stored | push);
  assign room = (count != 2'd2) | grant;
  assign count_next = count + {1'b0, store} - {1'b0, grant & stored};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pos_valid <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ store;
      read_pointer <= read_pointer ^ (grant & stored);
      pos_valid <= take;
    end
  end

  // entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    pa_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == index[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [64:0] entry_record;

    always_ff @(posedge entry_clock[index]) begin
      entry_record <= {push_last, push_data};
    end

    assign entry[index] = entry_record;
  end

  // port register
  pa_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {pos_last, pos_data} <= stored ? entry[read_pointer] : {push_last, push_data};
  end

  assign idle = !stored & !pos_valid;

endmodule
