module pa_binner_entry_fifo #(
  parameter int LANES = 2,
  parameter int DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [LANES-1:0]              push_valid,
  input  logic [LANES-1:0]              push_long,
  input  logic [LANES-1:0][47:0]        push_data,
  output logic [$clog2(DEPTH+1)-1:0]    count,

  output logic [LANES-1:0]              entry_valid,
  output logic [LANES-1:0]              entry_long,
  output logic [LANES-1:0][47:0]        entry_data,
  input  logic                          entry_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int WIDTH = LANES * 50;

  logic [DEPTH-1:0][WIDTH-1:0] record;
  logic [DEPTH-1:0]            record_clock;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic                        store;
  logic                        pop;
  logic [WIDTH-1:0]            head;

  // an empty fifo passes the entry stage straight through
  assign store = push && (count != '0 || !entry_ready);
  assign pop = count != '0 && entry_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] record_held;

    pa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (record_clock[entry])
    );

    always_ff @(posedge record_clock[entry]) begin
      record_held <= {push_valid, push_long, push_data};
    end

    assign record[entry] = record_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(store);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + ($clog2(DEPTH+1))'(store) - ($clog2(DEPTH+1))'(pop);
    end
  end

  assign head = count != '0 ? record[read_index] : {push ? push_valid : '0, push_long, push_data};
  assign entry_valid = head[WIDTH-1 -: LANES];
  assign entry_long = head[WIDTH-LANES-1 -: LANES];
  assign entry_data = head[LANES*48-1:0];

endmodule
