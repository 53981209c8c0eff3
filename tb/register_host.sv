`timescale 1ns/1ps

module register_host #(
  parameter int TIMEOUT_CYCLES = 4000
) (
  input  logic        reg_clk,
  input  real         drive_delay,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  bit busy = 1'b0;
  bit previous_req = 1'b0;
  bit previous_ack = 1'b0;
  int reset_age = 0;
  int accesses = 0;
  int errors = 0;
  logic [63:0] reg_cycle = '0;
  real last_ack_time = 0.0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL register host at reg cycle %0d: %s", reg_cycle, message);
    end
  endfunction

  // four-phase access, completed stays 0 when a register reset cuts it short. The
  // acknowledge is sampled at the edge and the request changes drive_delay after it.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    while (busy) begin
      @(posedge reg_clk);
    end
    busy = 1'b1;
    completed = 1'b0;
    read_data = '0;

    @(posedge reg_clk);
    waited = 0;
    while ((csr_ack || !reg_rst_n) && waited < TIMEOUT_CYCLES) begin
      @(posedge reg_clk);
      waited++;
    end
    csr_req <= #(drive_delay) 1'b1;
    csr_write <= #(drive_delay) write;
    csr_addr <= #(drive_delay) address;
    csr_wdata <= #(drive_delay) write_data;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && reg_rst_n && waited < TIMEOUT_CYCLES);
    if (!reg_rst_n) begin
      csr_req <= #(drive_delay) 1'b0;
      busy = 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("no acknowledge for %s of 0x%02x", write ? "write" : "read", address));
      csr_req <= #(drive_delay) 1'b0;
      busy = 1'b0;
      return;
    end
    read_data = csr_rdata;
    csr_req <= #(drive_delay) 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && reg_rst_n && waited < TIMEOUT_CYCLES);
    if (csr_ack && reg_rst_n) begin
      fail($sformatf("acknowledge of 0x%02x held after the request dropped", address));
    end
    accesses++;
    completed = 1'b1;
    busy = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] read_data);
    bit completed;
    access(1'b0, address, 32'h0, read_data, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%02x did not complete", address));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] write_data);
    logic [31:0] ignored;
    bit completed;
    access(1'b1, address, write_data, ignored, completed);
    if (!completed) begin
      fail($sformatf("write of 0x%02x did not complete", address));
    end
  endtask

  // handshake rules seen from the host
  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (!reg_rst_n) begin
      reset_age <= reset_age + 1;
    end else begin
      reset_age <= 0;
    end
    if (reset_age >= 6 && csr_ack) begin
      fail("acknowledge during the register reset");
    end
    if (reg_rst_n && reset_age == 0) begin
      if (csr_ack && !previous_ack && !previous_req) begin
        fail("acknowledge without a request");
      end
      if (!csr_ack && previous_ack && previous_req) begin
        fail("acknowledge dropped while the request was high");
      end
    end
    if (csr_ack && !previous_ack) begin
      last_ack_time = $realtime;
    end
    previous_req <= csr_req;
    previous_ack <= csr_ack;
  end

endmodule
