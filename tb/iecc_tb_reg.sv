`timescale 1ns/1ps

module iecc_tb_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int          errors = 0;
  int          last_cycles = 0;
  int          max_cycles = 0;
  int          accesses = 0;
  bit          busy = 0;
  bit          aborted = 0;
  longint      rcycle = 0;
  int          timeout = 4000;

  task automatic fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR: %0t reg: %s", $time, msg);
  endtask

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // the port must never acknowledge without a request
  logic req_q = 0, ack_q = 0;
  bit   reset_acted = 0;
  always @(posedge reg_clk) begin
    rcycle++;
    if (!reg_rst_n && reg_ack && reset_acted) fail("REG_ACK high during the register port reset");
    if (!reg_rst_n) reset_acted <= 1;
    if (reg_rst_n && reg_ack && !ack_q && !req_q) fail("REG_ACK rose without a request");
    req_q <= reg_req;
    ack_q <= reg_ack;
  end

  // Four-phase access, driven on the falling edge and sampled on the rising edge. A register port reset
  // ends it without acknowledge, and ok is then 0. With now set, the request rises at once: the caller
  // is between edges.
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok, input bit now = 0);
    int n = 0;
    ok = 0;
    rdata = 'x;
    busy = 1;
    aborted = 0;
    if (!now || reg_ack || !reg_rst_n) begin
      while (reg_ack || !reg_rst_n) @(posedge reg_clk);
      @(negedge reg_clk);
    end
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge reg_clk);
      n++;
      if (!reg_rst_n) begin
        @(negedge reg_clk);
        reg_req = 0;
        aborted = 1;
        busy = 0;
        return;
      end
    end while (!reg_ack && n < timeout);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %s of %h after %0d cycles", we ? "write" : "read", addr, n));
      @(negedge reg_clk);
      reg_req = 0;
      busy = 0;
      return;
    end
    rdata = reg_rdata;
    last_cycles = n;
    if (n > max_cycles) max_cycles = n;
    @(negedge reg_clk);
    reg_req = 0;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
      if (!reg_rst_n) break;
      if (reg_ack && reg_rdata != rdata && !we) fail($sformatf("REG_RDATA changed while REG_ACK high at %h", addr));
    end while (reg_ack && n < timeout);
    if (reg_ack) fail($sformatf("REG_ACK stuck high after access to %h", addr));
    accesses++;
    ok = 1;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, addr, data, unused, ok);
    if (!ok && reg_rst_n) fail($sformatf("write of %h did not complete", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    access(0, addr, 0, data, ok);
    if (!ok && reg_rst_n) fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1,
                             input string what = "");
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h %s: read %h, expected %h (mask %h)", addr, what, data, value, mask));
  endtask

endmodule
