module pa_register_bridge (
  input  logic        register_clk,
  input  logic        register_reset_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        core_clk,
  input  logic        register_reset_core_n,
  input  logic        core_running,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic        request_seen;
  logic        core_ack;
  logic        ack_seen;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] read_data;
  logic        launch;

  // register side; a new request waits until the core side has dropped the
  // acknowledge of the previous one, which also covers a register reset alone,
  // and a request withdrawn before its acknowledge ends without one
  assign launch = register_reset_n && !request && csr_req && !ack_seen;

  always_ff @(posedge register_clk) begin
    if (!register_reset_n) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else if (!request) begin
      request <= launch;
    end else if (!csr_ack) begin
      if (ack_seen) begin
        request <= csr_req;
        csr_ack <= csr_req;
      end
    end else if (!csr_req) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
    end
  end

  // request payload, held until the next request
  always_ff @(posedge register_clk) begin
    if (launch) begin
      request_write   <= csr_write;
      request_address <= csr_addr;
      request_data    <= csr_wdata;
    end
  end

  always_ff @(posedge register_clk) begin
    if (request && !csr_ack && ack_seen) begin
      csr_rdata <= read_data;
    end
  end

  pa_sync u_ack_sync (
    .clk (register_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // core side, outside the core reset and reset by the register domain's reset alone, so that an
  // access performed before a core or power-on reset keeps its acknowledge and is never performed
  // again; an access starts only while the core runs
  pa_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!register_reset_core_n) begin
      access_valid <= 1'b0;
      core_ack     <= 1'b0;
    end else if (access_valid) begin
      access_valid <= 1'b0;
      core_ack     <= core_running;
    end else if (!core_ack) begin
      access_valid <= request_seen && core_running;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data <= access_read_data;
    end
  end

  assign access_write      = request_write;
  assign access_address    = request_address;
  assign access_write_data = request_data;

endmodule
