CTRL.COMBINE_OFF on the final drop's RTL, for quire_sb_wc_eco1 and quire_sb_wc_1150

--- a/rtl/qsb_csr.sv
+++ b/rtl/qsb_csr.sv
@@ -33,6 +33,9 @@
   output logic [1:0]  s_axi_rresp,
   // configuration
   output logic        enable,
+`ifdef QSB_COMBINE_OFF
+  output logic        combine_off,
+`endif
   output logic [5:0]  watermark_high,
   output logic [5:0]  watermark_low,
   output logic [15:0] timeout_cycles,
@@ -131,6 +134,17 @@
     end
   end
 
+`ifdef QSB_COMBINE_OFF
+  // write combining off, written with ENABLE
+  always_ff @(posedge axi_clk) begin
+    if (axi_reset) begin
+      combine_off <= 1'b0;
+    end else if (write_fire && write_word == CTRL_WORD && s_axi_wstrb[0]) begin
+      combine_off <= s_axi_wdata[1];
+    end
+  end
+
+`endif
   // request to the core domain
   // The flag is high for exactly one AXI cycle, which is two core cycles, and the core side acts on its
   // rising edge only. A reset of either domain therefore never makes a stray landing.
@@ -212,7 +226,11 @@
     read_in_map = 1'b1;
     case (read_word)
       ID_WORD:            read_value = ID_VALUE;
+`ifdef QSB_COMBINE_OFF
+      CTRL_WORD:          read_value = {30'b0, combine_off, enable};
+`else
       CTRL_WORD:          read_value = {31'b0, enable};
+`endif
       WATERMARK_WORD:     read_value = {10'b0, watermark_low, 10'b0, watermark_high};
       TIMEOUT_WORD:       read_value = {16'b0, timeout_cycles};
       ERR_STATUS_WORD:    read_value = {29'b0, error_status};
--- a/rtl/qsb_store_in.sv
+++ b/rtl/qsb_store_in.sv
@@ -14,6 +14,9 @@
   input  logic                    clk,
   input  logic                    reset,
   input  logic                    enable,
+`ifdef QSB_COMBINE_OFF
+  input  logic                    combine_off,
+`endif
   // port
   input  logic                    st_valid,
   output logic                    st_ready,
@@ -169,7 +172,12 @@
         stage_candidate_q   <= candidate_next;
         stage_follow_q      <= follow_next;
         stage_follow_line_q <= follow_line_next;
+`ifdef QSB_COMBINE_OFF
+        // A store accepted while combining is off is held out of merging as a lookup in flight holds it.
+        stage_lookup_q      <= (|lookup_ahead) | combine_off;
+`else
         stage_lookup_q      <= |lookup_ahead;
+`endif
       end
     end
 
--- a/rtl/quire_sb.sv
+++ b/rtl/quire_sb.sv
@@ -134,6 +134,9 @@
 
   // configuration
   logic        enable;
+`ifdef QSB_COMBINE_OFF
+  logic        combine_off;
+`endif
   logic [5:0]  watermark_high;
   logic [5:0]  watermark_low;
   logic [15:0] timeout_cycles;
@@ -174,6 +177,9 @@
     .clk          (clk),
     .reset        (core_reset),
     .enable       (enable),
+`ifdef QSB_COMBINE_OFF
+    .combine_off  (combine_off),
+`endif
     .st_valid     (st_valid),
     .st_ready     (st_ready),
     .st_addr      (st_addr),
@@ -452,6 +458,9 @@
     .s_axi_rdata    (s_axi_rdata),
     .s_axi_rresp    (s_axi_rresp),
     .enable         (enable),
+`ifdef QSB_COMBINE_OFF
+    .combine_off    (combine_off),
+`endif
     .watermark_high (watermark_high),
     .watermark_low  (watermark_low),
     .timeout_cycles (timeout_cycles),
