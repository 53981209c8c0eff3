module pa_primitive_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         grant,
  input  logic         record_valid,
  input  logic [138:0] record,
  output logic         prim_valid,
  output logic [138:0] prim_record,
  output logic [3:0]   count_next,
  output logic         idle
);

  // nine entries hold every primitive that the index bound lets in while the port waits
  localparam int DEPTH = 9;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;
  logic [DEPTH-1:0][138:0] entry;
  logic [DEPTH-1:0] entry_clock;
  logic             stored;
  logic             store;
  logic             take;
  logic [138:0]     head;
  logic             output_clock;

  // a record goes straight to the port register when the queue is empty and granted
  assign stored = count != 4'd0;
  assign store = record_valid & (stored | !grant);
  assign take = grant & (stored | record_valid);
  assign count_next = count + {3'd0, store} - {3'd0, grant & stored};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      prim_valid <= 1'b0;
    end else begin
      count <= count_next;
      if (store) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (grant & stored) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      prim_valid <= take;
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    pa_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (store & write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [138:0] entry_record;

    always_ff @(posedge entry_clock[index]) begin
      entry_record <= record;
    end

    assign entry[index] = entry_record;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {139{read_select[index]}});
    end
  end

  // port register
  pa_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    prim_record <= stored ? head : record;
  end

  assign idle = !stored & !prim_valid;

endmodule
