module iecc_lookup #(
  parameter int PAYLOAD_WIDTH = 28,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     external_rst_n,
  input  logic                     global_enable,

  input  logic                     ar_valid,
  output logic                     ar_ready,
  input  logic [31:0]              ar_addr,
  input  logic [PAYLOAD_WIDTH-1:0] ar_payload,
  input  logic                     aw_valid,
  output logic                     aw_ready,
  input  logic [31:0]              aw_addr,
  input  logic [PAYLOAD_WIDTH-1:0] aw_payload,

  input  logic                     tab_valid,
  output logic                     tab_ready,
  input  logic                     tab_we,
  input  logic [11:0]              tab_addr,
  input  logic [31:0]              tab_wdata,
  output logic                     tab_done,
  output logic [31:0]              tab_rdata,

  input  logic                     rd_pop,
  input  logic                     wr_pop,

  output logic                     res_valid,
  output logic                     res_write,
  output logic [31:0]              res_addr,
  output logic [PAYLOAD_WIDTH-1:0] res_payload,
  output logic [4:0]               res_region,
  output logic                     res_checked,
  output logic                     res_private,
  output logic [31:0]              res_offset,

  output logic                     writes_idle,
  output logic                     busy
);

  function automatic int count_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int CREDIT_WIDTH = count_width(QUEUE_DEPTH);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    SOURCE_READ,
    SOURCE_WRITE,
    SOURCE_TABLE
  } source_t;

  // credits for the tracker's burst queues
  logic [CREDIT_WIDTH-1:0] read_credit;
  logic [CREDIT_WIDTH-1:0] write_credit;

  // arbitration
  source_t last_grant;
  logic    read_request;
  logic    write_request;
  logic    grant_read;
  logic    grant_write;
  logic    grant_table;
  logic    grant_lookup;
  logic    table_granule;
  logic    table_descriptor;

  // pipeline, stage n loads at edge En
  logic                     s1_valid;
  logic                     s1_table;
  logic                     s1_write;
  logic [31:0]              s1_addr;
  logic [PAYLOAD_WIDTH-1:0] s1_payload;
  logic                     s1_table_we;
  logic                     s1_table_granule;
  logic                     s1_table_descriptor;
  logic [7:0]               s1_table_word;
  logic [31:0]              s1_table_wdata;

  logic                     s2_valid;
  logic                     s2_table;
  logic                     s2_write;
  logic [31:0]              s2_addr;
  logic [PAYLOAD_WIDTH-1:0] s2_payload;
  logic                     s2_table_we;
  logic                     s2_table_granule;
  logic                     s2_table_descriptor;
  logic [7:0]               s2_table_word;
  logic [31:0]              s2_table_wdata;
  logic                     s2_table_port;

  logic                     s3_valid;
  logic                     s3_table;
  logic                     s3_write;
  logic [31:0]              s3_addr;
  logic [PAYLOAD_WIDTH-1:0] s3_payload;
  logic [4:0]               s3_region;
  logic                     s3_mapped;
  logic                     s3_private;
  logic                     s3_table_granule;
  logic                     s3_table_descriptor;
  logic [7:0]               s3_granule_entry;

  logic                     s4_valid;
  logic                     s4_table;
  logic                     s4_write;
  logic [31:0]              s4_addr;
  logic [PAYLOAD_WIDTH-1:0] s4_payload;
  logic [4:0]               s4_region;
  logic                     s4_mapped;
  logic                     s4_private;
  logic                     s4_table_granule;
  logic                     s4_table_descriptor;
  logic [7:0]               s4_granule_entry;

  // memories
  logic        granule_p0_en;
  logic        granule_p0_we;
  logic [9:0]  granule_p0_addr;
  logic [7:0]  granule_p0_rdata;
  logic        granule_p1_en;
  logic [9:0]  granule_p1_addr;
  logic [7:0]  granule_p1_rdata;
  logic        unused_granule_bit;

  logic        descriptor_p0_en;
  logic        descriptor_p0_we;
  logic [7:0]  descriptor_p0_addr;
  logic [31:0] descriptor_p0_rdata;
  logic [7:0]  descriptor_p1_addr;
  logic [31:0] descriptor_p1_rdata;

  // region result
  logic [15:0] region_base;
  logic [15:0] region_limit;
  logic [25:0] region_carve;
  logic        in_bounds;

  // one lookup or table access per cycle, round robin
  assign read_request = ar_valid && read_credit != '0;
  assign write_request = aw_valid && write_credit != '0;

  always_comb begin
    grant_read = 1'b0;
    grant_write = 1'b0;
    grant_table = 1'b0;
    case (last_grant)
      SOURCE_READ: begin
        if (write_request) begin
          grant_write = 1'b1;
        end else if (tab_valid) begin
          grant_table = 1'b1;
        end else if (read_request) begin
          grant_read = 1'b1;
        end
      end
      SOURCE_WRITE: begin
        if (tab_valid) begin
          grant_table = 1'b1;
        end else if (read_request) begin
          grant_read = 1'b1;
        end else if (write_request) begin
          grant_write = 1'b1;
        end
      end
      default: begin
        if (read_request) begin
          grant_read = 1'b1;
        end else if (write_request) begin
          grant_write = 1'b1;
        end else if (tab_valid) begin
          grant_table = 1'b1;
        end
      end
    endcase
  end

  assign grant_lookup = grant_read || grant_write;
  assign ar_ready = grant_read;
  assign aw_ready = grant_write;
  assign tab_ready = grant_table;

  assign table_granule = tab_addr[11:10] == 2'b10;
  assign table_descriptor = tab_addr[11:10] == 2'b01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= SOURCE_TABLE;
    end else if (grant_read) begin
      last_grant <= SOURCE_READ;
    end else if (grant_write) begin
      last_grant <= SOURCE_WRITE;
    end else if (grant_table) begin
      last_grant <= SOURCE_TABLE;
    end
  end

  // a credit is taken by each lookup and returned when the tracker pops its queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_credit <= CREDIT_FULL;
      write_credit <= CREDIT_FULL;
    end else begin
      read_credit_overflow: assert (!external_rst_n || !(rd_pop && !grant_read && read_credit == CREDIT_FULL));
      write_credit_overflow: assert (!external_rst_n || !(wr_pop && !grant_write && write_credit == CREDIT_FULL));
      if (grant_read && !rd_pop) begin
        read_credit <= read_credit - 1'b1;
      end else if (rd_pop && !grant_read) begin
        read_credit <= read_credit + 1'b1;
      end
      if (grant_write && !wr_pop) begin
        write_credit <= write_credit - 1'b1;
      end else if (wr_pop && !grant_write) begin
        write_credit <= write_credit + 1'b1;
      end
    end
  end

  // granule map sampled at E1, port 1 for lookups and port 0 for table access
  assign granule_p1_en = grant_lookup;
  assign granule_p1_addr = grant_write ? aw_addr[31:22] : ar_addr[31:22];
  assign granule_p0_en = grant_table && table_granule;
  assign granule_p0_we = tab_we;
  assign granule_p0_addr = tab_addr[9:0];

  iecc_sram_8x1024 u_granule_map (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (granule_p0_en),
    .p0_we          (granule_p0_we),
    .p0_wmask       (1'b1),
    .p0_addr        (granule_p0_addr),
    .p0_wdata       (tab_wdata[7:0]),
    .p0_rdata       (granule_p0_rdata),
    .p1_en          (granule_p1_en),
    .p1_addr        (granule_p1_addr),
    .p1_rdata       (granule_p1_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_table <= 1'b0;
      s2_valid <= 1'b0;
      s2_table <= 1'b0;
      s3_valid <= 1'b0;
      s3_table <= 1'b0;
      s4_valid <= 1'b0;
      s4_table <= 1'b0;
      tab_done <= 1'b0;
    end else begin
      s1_valid <= grant_lookup;
      s1_table <= grant_table;
      s2_valid <= s1_valid;
      s2_table <= s1_table;
      s3_valid <= s2_valid;
      s3_table <= s2_table;
      s4_valid <= s3_valid;
      s4_table <= s3_table;
      tab_done <= s4_table;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_lookup) begin
      s1_write <= grant_write;
      s1_addr <= grant_write ? aw_addr : ar_addr;
      s1_payload <= grant_write ? aw_payload : ar_payload;
    end
    if (grant_table) begin
      s1_table_we <= tab_we;
      s1_table_granule <= table_granule;
      s1_table_descriptor <= table_descriptor;
      s1_table_word <= tab_addr[7:0];
      s1_table_wdata <= tab_wdata;
    end
  end

  // granule entry registered at E2
  always_ff @(posedge clk) begin
    s2_table_port <= s1_table;
    if (s1_valid) begin
      s2_write <= s1_write;
      s2_addr <= s1_addr;
      s2_payload <= s1_payload;
    end
    if (s1_table) begin
      s2_table_we <= s1_table_we;
      s2_table_granule <= s1_table_granule;
      s2_table_descriptor <= s1_table_descriptor;
      s2_table_word <= s1_table_word;
      s2_table_wdata <= s1_table_wdata;
    end
  end

  // descriptor sampled at E3, words 0 (port 1) and 1 (port 0) of the region, or table access on port 0
  assign descriptor_p1_addr = {granule_p1_rdata[4:0], 3'd0};
  assign descriptor_p0_en = s2_valid || (s2_table && s2_table_descriptor);
  assign descriptor_p0_we = s2_table && s2_table_we;
  // The address select is a flop without reset, so that a core reset asserted during a table write
  // can only take the macro's enables away and never points the write at another word.
  assign descriptor_p0_addr = s2_table_port ? s2_table_word : {granule_p1_rdata[4:0], 3'd1};

  iecc_sram_32x256 u_descriptor (
    .clk            (clk),
    .external_rst_n (external_rst_n),
    .p0_en          (descriptor_p0_en),
    .p0_we          (descriptor_p0_we),
    .p0_wmask       (4'hf),
    .p0_addr        (descriptor_p0_addr),
    .p0_wdata       (s2_table_wdata),
    .p0_rdata       (descriptor_p0_rdata),
    .p1_en          (s2_valid),
    .p1_addr        (descriptor_p1_addr),
    .p1_rdata       (descriptor_p1_rdata)
  );

  assign unused_granule_bit = granule_p1_rdata[7];

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_write <= s2_write;
      s3_addr <= s2_addr;
      s3_payload <= s2_payload;
      s3_region <= granule_p1_rdata[4:0];
      s3_mapped <= granule_p1_rdata[5];
      s3_private <= granule_p1_rdata[6];
    end
    if (s2_table) begin
      s3_table_granule <= s2_table_granule;
      s3_table_descriptor <= s2_table_descriptor;
      s3_granule_entry <= granule_p0_rdata;
    end
  end

  // descriptor words registered at E4
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_write <= s3_write;
      s4_addr <= s3_addr;
      s4_payload <= s3_payload;
      s4_region <= s3_region;
      s4_mapped <= s3_mapped;
      s4_private <= s3_private;
    end
    if (s3_table) begin
      s4_table_granule <= s3_table_granule;
      s4_table_descriptor <= s3_table_descriptor;
      s4_granule_entry <= s3_granule_entry;
    end
  end

  // region result, taken into the tracker's queue at E5
  assign region_base = descriptor_p1_rdata[15:0];
  assign region_limit = descriptor_p1_rdata[31:16];
  assign region_carve = descriptor_p0_rdata[31:6];
  assign in_bounds = s4_addr[31:16] >= region_base && s4_addr[31:16] <= region_limit;

  assign res_valid = s4_valid;
  assign res_write = s4_write;
  assign res_addr = s4_addr;
  assign res_payload = s4_payload;
  assign res_checked = global_enable && s4_mapped && in_bounds;
  assign res_private = global_enable && s4_private;
  assign res_region = res_checked ? s4_region : 5'd0;
  assign res_offset = {region_carve, 6'd0} - {3'd0, region_base, 13'd0};

  // table read data
  always_ff @(posedge clk) begin
    if (s4_table) begin
      if (s4_table_descriptor) begin
        tab_rdata <= descriptor_p0_rdata;
      end else if (s4_table_granule) begin
        tab_rdata <= {24'd0, s4_granule_entry};
      end else begin
        tab_rdata <= 32'd0;
      end
    end
  end

  // no write burst in the pipeline or in the tracker's queue
  assign writes_idle = write_credit == CREDIT_FULL;

  assign busy = s1_valid || s1_table || s2_valid || s2_table || s3_valid || s3_table || s4_valid || s4_table || tab_done;

endmodule
