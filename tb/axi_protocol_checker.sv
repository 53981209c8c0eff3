`timescale 1ns/1ps

module axi_protocol_checker #(
  parameter int MAX_OUTSTANDING = 8
) (
  input logic         clk,
  input logic         reset_n,
  input logic [63:0]  cycle,
  input logic         zero_strobe_window,
  input logic         awvalid,
  input logic         awready,
  input logic [31:0]  awaddr,
  input logic [7:0]   awlen,
  input logic         wvalid,
  input logic         wready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic [1:0]   bresp
);

  logic         previous_awvalid = 1'b0;
  logic         previous_awready = 1'b0;
  logic [31:0]  previous_awaddr = '0;
  logic [7:0]   previous_awlen = '0;
  logic         previous_wvalid = 1'b0;
  logic         previous_wready = 1'b0;
  logic [127:0] previous_wdata = '0;
  logic [15:0]  previous_wstrb = '0;
  logic         previous_wlast = 1'b0;
  logic         previous_bvalid = 1'b0;
  logic         previous_bready = 1'b0;
  logic [1:0]   previous_bresp = '0;

  int lengths [$];
  bit lasts [$];
  int beat_in_burst = 0;
  int outstanding = 0;
  int completed = 0;
  int most_outstanding = 0;
  int bursts_accepted = 0;
  int zero_strobe_beats = 0;
  int window_addresses = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL axi protocol at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit quiet();
    return lengths.size() == 0 && lasts.size() == 0 && beat_in_burst == 0 && outstanding == 0 && completed == 0;
  endfunction

  always @(posedge clk) begin
    bit new_beat;
    bit new_address;
    if (!reset_n) begin
      lengths.delete();
      lasts.delete();
      beat_in_burst = 0;
      outstanding = 0;
      completed = 0;
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      previous_bvalid = 1'b0;
    end else begin
      // valid and payload held until ready
      if (previous_awvalid && !previous_awready) begin
        if (!awvalid) begin
          fail("AWVALID dropped before AWREADY");
        end else if (awaddr != previous_awaddr || awlen != previous_awlen) begin
          fail("AW payload changed before AWREADY");
        end
      end
      if (previous_wvalid && !previous_wready) begin
        if (!wvalid) begin
          fail("WVALID dropped before WREADY");
        end else if (wdata != previous_wdata || wstrb != previous_wstrb || wlast != previous_wlast) begin
          fail("W payload changed before WREADY");
        end
      end
      if (previous_bvalid && !previous_bready) begin
        if (!bvalid || bresp != previous_bresp) begin
          fail("B response changed before BREADY");
        end
      end

      // burst shape
      if (awvalid) begin
        if (awaddr[3:0] != 4'h0) begin
          fail($sformatf("AWADDR 0x%08x not aligned to a beat", awaddr));
        end
        if (awlen > 8'd15) begin
          fail($sformatf("AWLEN %0d beyond 16 beats", awlen));
        end
        if (int'(awaddr[11:0]) + 16 * (int'(awlen) + 1) > 4096) begin
          fail($sformatf("burst at 0x%08x of %0d beats crosses 4 KB", awaddr, int'(awlen) + 1));
        end
      end

      // beats first presented while a core reset drains carry no strobe
      new_beat = wvalid && !(previous_wvalid && !previous_wready);
      new_address = awvalid && !(previous_awvalid && !previous_awready);
      if (zero_strobe_window && new_beat) begin
        if (wstrb != 16'h0) begin
          fail($sformatf("beat presented during the core reset drain has WSTRB 0x%04x", wstrb));
        end
        zero_strobe_beats++;
      end
      if (zero_strobe_window && new_address) begin
        window_addresses++;
      end

      // outstanding bursts and WLAST
      if (awvalid && awready) begin
        lengths.push_back(int'(awlen));
        outstanding++;
        bursts_accepted++;
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
        if (outstanding > MAX_OUTSTANDING) begin
          fail($sformatf("%0d bursts outstanding", outstanding));
        end
      end
      if (wvalid && wready) begin
        lasts.push_back(wlast);
      end
      while (lengths.size() > 0 && lasts.size() > 0) begin
        bit last;
        last = lasts.pop_front();
        if (last != (beat_in_burst == lengths[0])) begin
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, beat_in_burst, lengths[0] + 1));
        end
        if (beat_in_burst == lengths[0]) begin
          void'(lengths.pop_front());
          beat_in_burst = 0;
          completed++;
        end else begin
          beat_in_burst++;
        end
      end
      if (bvalid && bready) begin
        if (completed == 0) begin
          fail("B response before the burst's last beat");
        end else begin
          completed--;
          outstanding--;
        end
      end

      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_awaddr = awaddr;
      previous_awlen = awlen;
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_wdata = wdata;
      previous_wstrb = wstrb;
      previous_wlast = wlast;
      previous_bvalid = bvalid;
      previous_bready = bready;
      previous_bresp = bresp;
    end
  end

endmodule
