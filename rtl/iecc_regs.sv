module iecc_regs
  import iecc_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // held access from the register port
  input  logic        req,
  input  logic        we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        busy,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        irq,

  // table access through the lookup
  output logic        tab_valid,
  input  logic        tab_ready,
  output logic        tab_we,
  output logic [11:0] tab_addr,
  output logic [31:0] tab_wdata,
  input  logic        tab_done,
  input  logic [31:0] tab_rdata,

  // state for the datapath
  output logic        global_enable,
  output logic [31:0] region_protected,
  output logic        draining,
  output logic        hold_reads,

  // sweep control
  output logic        sweep_start,
  output logic [4:0]  sweep_start_region,
  output logic [15:0] sweep_base,
  output logic [15:0] sweep_limit,
  output logic [31:6] sweep_carve,
  output logic        sweep_stop,
  input  logic        sweep_idle,
  input  logic        sweep_quiet,
  input  logic        sweeping,
  input  logic [4:0]  sweep_region,
  input  logic [31:6] watermark,
  input  logic        sweep_done,

  // drain and flush
  input  logic        writes_idle,
  input  logic        engine_idle,
  output logic        flush_start,
  input  logic        flush_done,

  // error events
  input  logic        decode_valid,
  input  logic [1:0]  decode_corrected,
  input  logic [1:0]  decode_uncorrected,
  input  logic [31:0] decode_addr,
  input  logic [7:0]  decode_syndrome,
  input  logic        decode_ue,
  input  logic        decode_dram,
  input  logic        decode_from_write,
  input  logic [4:0]  decode_region,
  input  logic        fill_err_valid,
  input  logic [31:0] fill_err_addr,
  input  logic        sweep_err_valid,
  input  logic [31:0] sweep_err_addr,
  input  logic        write_err_valid,
  input  logic [31:0] write_err_addr,
  input  logic [4:0]  write_err_region,
  input  logic        wb_err_valid,
  input  logic [31:0] wb_err_addr,

  output logic        wake
);

  localparam logic [31:0] BLOCK_ID = 32'h1ECC0102;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_TABLE,
    ACCESS_TABLE_WAIT,
    ACCESS_ACK,
    ACCESS_RELEASE
  } access_t;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_WORD0,
    SWEEP_WORD0_WAIT,
    SWEEP_WORD1,
    SWEEP_WORD1_WAIT,
    SWEEP_START
  } sweep_fetch_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WRITES,
    DRAIN_READS,
    DRAIN_FLUSH
  } drain_t;

  logic         req_sync;
  access_t      access;
  logic         access_we;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_table;
  logic [31:0]  control_rdata;

  sweep_fetch_t fetch;
  logic [4:0]   fetch_region;
  logic [31:0]  queued;
  logic [4:0]   queued_first;
  logic         queued_any;

  drain_t       drain;
  logic [31:0]  region_enable;
  logic [31:0]  disable_mask;
  logic         flush_request;

  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [15:0]  ce_count;
  logic [15:0]  ue_count;
  logic [31:0]  err_addr;
  logic [31:0]  err_info;
  logic [1:0]   ce_add;
  logic [1:0]   ue_add;
  logic         dram_event;
  logic         write_control;
  logic         write_flush;
  logic [31:0]  write_cleared;
  logic         drain_end;
  logic [4:0]   irq_set;
  logic         clear_uncorrected;
  logic         clear_dram;
  logic         log_held;

  // request crossing
  iecc_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // descriptors at 0x400 to 0x4ff, granules at 0x800 to 0xbff; 0x500 to 0x7ff are unlisted
  assign access_table = access_addr[11:8] == 4'h4 || access_addr[11:10] == 2'b10;
  assign write_control = access == ACCESS_ACK && !access_table && access_we && !ack;

  // one access at a time: sample, carry out, acknowledge, wait for the request to fall.
  // busy crosses to the register clock, so it is a flop of its own and not decoded from the state
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access <= ACCESS_IDLE;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (req_sync) begin
            access <= ACCESS_TABLE;
            busy <= 1'b1;
          end
        end
        ACCESS_TABLE: begin
          // the grant is the access's own only while no descriptor fetch holds the table port
          if (!access_table) begin
            access <= ACCESS_ACK;
          end else if (tab_ready && fetch == SWEEP_IDLE) begin
            access <= ACCESS_TABLE_WAIT;
          end
        end
        ACCESS_TABLE_WAIT: begin
          if (tab_done) begin
            access <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          ack <= 1'b1;
          access <= ACCESS_RELEASE;
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (access == ACCESS_IDLE && req_sync) begin
      access_we <= we;
      access_addr <= addr;
      access_wdata <= wdata;
    end
    if (access == ACCESS_TABLE_WAIT && tab_done) begin
      rdata <= tab_rdata;
    end else if (access == ACCESS_ACK && !access_table) begin
      rdata <= access_we ? 32'd0 : control_rdata;
    end
  end

  // table port: register accesses, and the descriptor words of a region about to sweep
  always_comb begin
    tab_valid = 1'b0;
    tab_we = 1'b0;
    tab_addr = access_addr;
    tab_wdata = access_wdata;
    if (fetch == SWEEP_WORD0) begin
      tab_valid = 1'b1;
      tab_addr = {4'b0100, fetch_region, 3'd0};
    end else if (fetch == SWEEP_WORD1) begin
      tab_valid = 1'b1;
      tab_addr = {4'b0100, fetch_region, 3'd1};
    end else if (access == ACCESS_TABLE && access_table && fetch == SWEEP_IDLE) begin
      tab_valid = 1'b1;
      tab_we = access_we;
    end
  end

  // regions waiting for the sweep, lowest first
  always_comb begin
    queued = region_enable & ~region_protected & ~disable_mask;
    if (!sweep_idle) begin
      queued[sweep_region] = 1'b0;
    end
    queued_any = queued != '0;
    queued_first = '0;
    for (int region = 31; region >= 0; region--) begin
      if (queued[region]) begin
        queued_first = 5'(region);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= SWEEP_IDLE;
      fetch_region <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (fetch)
        SWEEP_IDLE: begin
          if (global_enable && sweep_idle && !sweep_start && queued_any && !draining && access != ACCESS_TABLE_WAIT
              && !(access == ACCESS_TABLE && access_table)) begin
            fetch <= SWEEP_WORD0;
            fetch_region <= queued_first;
          end
        end
        SWEEP_WORD0: begin
          if (tab_ready) begin
            fetch <= SWEEP_WORD0_WAIT;
          end
        end
        SWEEP_WORD0_WAIT: begin
          if (tab_done) begin
            fetch <= SWEEP_WORD1;
          end
        end
        SWEEP_WORD1: begin
          if (tab_ready) begin
            fetch <= SWEEP_WORD1_WAIT;
          end
        end
        SWEEP_WORD1_WAIT: begin
          if (tab_done) begin
            fetch <= SWEEP_START;
          end
        end
        default: begin
          // the region may have been disabled while its words were read
          fetch <= SWEEP_IDLE;
          sweep_start <= region_enable[fetch_region] && !disable_mask[fetch_region] && !draining;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch == SWEEP_WORD0_WAIT && tab_done) begin
      sweep_base <= tab_rdata[15:0];
      sweep_limit <= tab_rdata[31:16];
    end
    if (fetch == SWEEP_WORD1_WAIT && tab_done) begin
      sweep_carve <= tab_rdata[31:6];
    end
  end

  assign sweep_start_region = fetch_region;
  assign sweep_stop = !sweep_idle && disable_mask[sweep_region];

  // control registers
  always_comb begin
    case (access_addr)
      12'h000: control_rdata = BLOCK_ID;
      12'h001: control_rdata = {31'd0, global_enable};
      12'h002: control_rdata = {19'd0, sweep_region, 6'd0, draining, sweeping};
      12'h003: control_rdata = {27'd0, irq_status};
      12'h004: control_rdata = {27'd0, irq_enable};
      12'h005: control_rdata = region_enable;
      12'h006: control_rdata = region_protected;
      12'h007: control_rdata = {watermark, 6'd0};
      12'h008: control_rdata = {16'd0, ce_count};
      12'h009: control_rdata = {16'd0, ue_count};
      12'h00A: control_rdata = err_addr;
      12'h00B: control_rdata = err_info;
      default: control_rdata = 32'd0;
    endcase
  end

  // region enables, disable and flush
  assign write_flush = write_control && access_addr == 12'h001 && access_wdata[1];
  assign write_cleared = (write_control && access_addr == 12'h005) ? region_enable & ~access_wdata : '0;
  assign drain_end = drain == DRAIN_FLUSH && flush_done;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      global_enable <= 1'b0;
      region_enable <= '0;
      region_protected <= '0;
      disable_mask <= '0;
      flush_request <= 1'b0;
      draining <= 1'b0;
      hold_reads <= 1'b0;
      drain <= DRAIN_IDLE;
      flush_start <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      if (write_control && access_addr == 12'h001) begin
        global_enable <= access_wdata[0];
      end
      if (write_control && access_addr == 12'h005) begin
        region_enable <= access_wdata;
      end

      // a clear or flush written in the cycle in which a drain ends is kept for the next drain
      if (drain_end) begin
        disable_mask <= write_cleared;
        flush_request <= write_flush;
      end else begin
        disable_mask <= disable_mask | write_cleared;
        flush_request <= flush_request || write_flush;
      end
      if (drain_end) begin
        region_protected <= region_protected & ~disable_mask;
      end
      if (sweep_done && !disable_mask[sweep_region]) begin
        region_protected[sweep_region] <= 1'b1;
      end
      // write requests stop first and reads are still taken until every accepted write is
      // complete, since the write data of a copy can wait on a read that comes after it
      case (drain)
        DRAIN_IDLE: begin
          if (disable_mask != '0 || flush_request) begin
            draining <= 1'b1;
            drain <= DRAIN_WRITES;
          end
        end
        DRAIN_WRITES: begin
          if (writes_idle) begin
            hold_reads <= 1'b1;
            drain <= DRAIN_READS;
          end
        end
        DRAIN_READS: begin
          if (engine_idle && sweep_quiet && fetch == SWEEP_IDLE) begin
            flush_start <= 1'b1;
            drain <= DRAIN_FLUSH;
          end
        end
        default: begin
          if (flush_done) begin
            draining <= 1'b0;
            hold_reads <= 1'b0;
            drain <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  // error log, counters and interrupts
  assign ce_add = {1'b0, decode_corrected[0]} + {1'b0, decode_corrected[1]};
  assign ue_add = {1'b0, decode_uncorrected[0]} + {1'b0, decode_uncorrected[1]};
  assign dram_event = (decode_valid && decode_dram) || fill_err_valid || sweep_err_valid || write_err_valid
                      || wb_err_valid;

  always_comb begin
    irq_set = '0;
    irq_set[0] = decode_valid && ce_add != '0;
    irq_set[1] = decode_valid && ue_add != '0;
    irq_set[2] = dram_event;
    irq_set[3] = sweep_done && !disable_mask[sweep_region];
    irq_set[4] = drain_end;
  end

  // an uncorrectable or dram record stays in the log while its interrupt bit is set. A write that
  // clears the bit releases it in the same cycle, so that an error of that cycle is logged.
  assign clear_uncorrected = write_control && access_addr == 12'h003 && access_wdata[1];
  assign clear_dram = write_control && access_addr == 12'h003 && access_wdata[2];
  assign log_held = (err_info[8] && irq_status[1] && !clear_uncorrected) || (err_info[9] && irq_status[2] && !clear_dram);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      ce_count <= '0;
      ue_count <= '0;
      err_addr <= '0;
      err_info <= '0;
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != '0;
      if (write_control && access_addr == 12'h003) begin
        irq_status <= (irq_status & ~access_wdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_control && access_addr == 12'h004) begin
        irq_enable <= access_wdata[4:0];
      end
      if (write_control && access_addr == 12'h008) begin
        ce_count <= '0;
      end else if (decode_valid) begin
        ce_count <= (ce_count > 16'hffff - 16'(ce_add)) ? 16'hffff : ce_count + 16'(ce_add);
      end
      if (write_control && access_addr == 12'h009) begin
        ue_count <= '0;
      end else if (decode_valid) begin
        ue_count <= (ue_count > 16'hffff - 16'(ue_add)) ? 16'hffff : ue_count + 16'(ue_add);
      end
      // one error a cycle is logged, by priority: write responses, then engine reads, then decoded beats
      if (!log_held) begin
        if (write_err_valid) begin
          err_addr <= write_err_addr;
          err_info <= {11'd0, write_err_region, 6'd0, 2'b10, 8'd0};
        end else if (wb_err_valid) begin
          err_addr <= wb_err_addr;
          err_info <= {22'd0, 2'b10, 8'd0};
        end else if (sweep_err_valid) begin
          err_addr <= sweep_err_addr;
          err_info <= {11'd0, sweep_region, 4'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd0};
        end else if (fill_err_valid) begin
          err_addr <= fill_err_addr;
          err_info <= {22'd0, 2'b10, 8'd0};
        end else if (decode_valid) begin
          err_addr <= decode_addr;
          err_info <= {11'd0, decode_region, 4'd0, 1'b0, decode_from_write, decode_dram, decode_ue, decode_syndrome};
        end
      end
    end
  end

  assign wake = req_sync || sweep_start || flush_start || access != ACCESS_IDLE || fetch != SWEEP_IDLE || drain != DRAIN_IDLE || flush_request
                || disable_mask != '0 || (queued_any && sweep_idle && global_enable) || decode_valid || fill_err_valid
                || sweep_err_valid || write_err_valid || wb_err_valid || sweep_done || irq != ((irq_status & irq_enable) != '0);

endmodule
