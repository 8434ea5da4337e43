module iecc_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        req,
  output logic        we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        busy,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        irq
);

  logic request_q;
  logic busy_sync;
  logic ack_sync;
  logic accept;
  logic complete;

  // busy and ack leave reset as 1, so that an access the core still carries
  // out after a port reset blocks new requests until its real levels arrive
  iecc_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (busy),
    .q     (busy_sync)
  );

  iecc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  iecc_sync #(.RESET_VALUE(1'b0)) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq),
    .q     (reg_irq)
  );

  // handshake
  assign accept = request_q && !req && !reg_ack && !busy_sync && !ack_sync;
  assign complete = req && ack_sync && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_q <= reg_req;
      if (accept) begin
        req <= 1'b1;
      end else if (reg_ack && !request_q) begin
        req <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!request_q && !req && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held access, never reset, so that a port reset cannot alter what the core samples
  always_ff @(posedge clk) begin
    if (accept) begin
      we <= reg_we;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata <= rdata;
    end
  end

endmodule
