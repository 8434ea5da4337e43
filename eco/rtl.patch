--- a/rtl/iecc_read_path.sv
+++ b/rtl/iecc_read_path.sv
@@ -452,11 +452,12 @@
       log_dram <= s2_dram;
       log_from_write <= s2_rmw;
       log_region <= s2_region;
+      // of a beat's two words, an uncorrectable one is logged ahead of a corrected one
       if (s2_dram) begin
         log_addr <= {s2_piece_addr, 4'd0};
         log_syndrome <= '0;
         log_ue <= 1'b0;
-      end else if (s2_log_corrected[1] || s2_log_uncorrected[1]) begin
+      end else if (s2_log_uncorrected[1] || (s2_log_corrected[1] && !s2_log_uncorrected[0])) begin
         log_addr <= {s2_addr, 4'b1000};
         log_syndrome <= syndrome[1];
         log_ue <= s2_log_uncorrected[1];
--- a/rtl/iecc_regs.sv
+++ b/rtl/iecc_regs.sv
@@ -73,7 +73,7 @@
   output logic        wake
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h1ECC0100;
+  localparam logic [31:0] BLOCK_ID = 32'h1ECC0102;
 
   typedef enum logic [2:0] {
     ACCESS_IDLE,
@@ -129,6 +129,9 @@
   logic         dram_event;
   logic         write_control;
   logic [4:0]   irq_set;
+  logic         clear_uncorrected;
+  logic         clear_dram;
+  logic         log_held;
 
   // request crossing
   iecc_sync #(.RESET_VALUE(1'b0)) u_req_sync (
@@ -384,6 +387,12 @@
     irq_set[4] = drain == DRAIN_FLUSH && flush_done;
   end
 
+  // an uncorrectable or dram record stays in the log while its interrupt bit is set. A write that
+  // clears the bit releases it in the same cycle, so that an error of that cycle is logged.
+  assign clear_uncorrected = write_control && access_addr == 12'h003 && access_wdata[1];
+  assign clear_dram = write_control && access_addr == 12'h003 && access_wdata[2];
+  assign log_held = (err_info[8] && irq_status[1] && !clear_uncorrected) || (err_info[9] && irq_status[2] && !clear_dram);
+
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status <= '0;
@@ -413,22 +422,24 @@
       end else if (decode_valid) begin
         ue_count <= (ue_count > 16'hffff - 16'(ue_add)) ? 16'hffff : ue_count + 16'(ue_add);
       end
-      // the last error of the cycle wins: write responses, then engine reads, then decoded beats
-      if (write_err_valid) begin
-        err_addr <= write_err_addr;
-        err_info <= {11'd0, write_err_region, 6'd0, 2'b10, 8'd0};
-      end else if (wb_err_valid) begin
-        err_addr <= wb_err_addr;
-        err_info <= {22'd0, 2'b10, 8'd0};
-      end else if (sweep_err_valid) begin
-        err_addr <= sweep_err_addr;
-        err_info <= {11'd0, sweep_region, 4'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd0};
-      end else if (fill_err_valid) begin
-        err_addr <= fill_err_addr;
-        err_info <= {22'd0, 2'b10, 8'd0};
-      end else if (decode_valid) begin
-        err_addr <= decode_addr;
-        err_info <= {11'd0, decode_region, 4'd0, 1'b0, decode_from_write, decode_dram, decode_ue, decode_syndrome};
+      // one error a cycle is logged, by priority: write responses, then engine reads, then decoded beats
+      if (!log_held) begin
+        if (write_err_valid) begin
+          err_addr <= write_err_addr;
+          err_info <= {11'd0, write_err_region, 6'd0, 2'b10, 8'd0};
+        end else if (wb_err_valid) begin
+          err_addr <= wb_err_addr;
+          err_info <= {22'd0, 2'b10, 8'd0};
+        end else if (sweep_err_valid) begin
+          err_addr <= sweep_err_addr;
+          err_info <= {11'd0, sweep_region, 4'd0, 1'b1, 1'b0, 1'b1, 1'b0, 8'd0};
+        end else if (fill_err_valid) begin
+          err_addr <= fill_err_addr;
+          err_info <= {22'd0, 2'b10, 8'd0};
+        end else if (decode_valid) begin
+          err_addr <= decode_addr;
+          err_info <= {11'd0, decode_region, 4'd0, 1'b0, decode_from_write, decode_dram, decode_ue, decode_syndrome};
+        end
       end
     end
   end
