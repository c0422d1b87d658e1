Ready and valid outputs closed at reset entry, on quire_sb_wc_eco1's RTL, for quire_sb_wc_eco2 and quire_sb_wc_1150

--- a/rtl/qsb_csr.sv
+++ b/rtl/qsb_csr.sv
@@ -86,26 +86,39 @@
   assign write_to_core = (write_word == ERR_STATUS_WORD) || (write_word >= COUNTER_WORD && write_word <= LAST_WORD);
   assign write_in_map = write_to_core || (write_word <= OCCUPANCY_WORD);
 
+  // handshake outputs
+  // Each register is set an AXI edge ahead and cleared only at the end of the reset's first
+  // cycle, so the outputs are gated by the reset itself and complete no handshake in that cycle.
+  logic awready_q;
+  logic bvalid_q;
+  logic arready_q;
+  logic rvalid_q;
+
+  assign s_axi_awready = awready_q & ~axi_reset;
+  assign s_axi_wready  = awready_q & ~axi_reset;
+  assign s_axi_bvalid  = bvalid_q & ~axi_reset;
+  assign s_axi_arready = arready_q & ~axi_reset;
+  assign s_axi_rvalid  = rvalid_q & ~axi_reset;
+
   // write channel, address and data taken together
   logic write_error;
 
   always_ff @(posedge axi_clk) begin
     if (axi_reset) begin
-      s_axi_awready <= 1'b0;
-      s_axi_bvalid <= 1'b0;
+      awready_q <= 1'b0;
+      bvalid_q <= 1'b0;
       write_error <= 1'b0;
     end else begin
-      s_axi_awready <= !s_axi_awready && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !core_reset;
+      awready_q <= !awready_q && s_axi_awvalid && s_axi_wvalid && !bvalid_q && !core_reset;
       if (write_fire) begin
-        s_axi_bvalid <= 1'b1;
+        bvalid_q <= 1'b1;
         write_error <= !write_in_map;
       end else if (s_axi_bready) begin
-        s_axi_bvalid <= 1'b0;
+        bvalid_q <= 1'b0;
       end
     end
   end
 
-  assign s_axi_wready = s_axi_awready;
   assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
 
   // configuration registers, written byte by byte
@@ -253,18 +266,18 @@
 
   always_ff @(posedge axi_clk) begin
     if (axi_reset) begin
-      s_axi_arready <= 1'b0;
-      s_axi_rvalid <= 1'b0;
+      arready_q <= 1'b0;
+      rvalid_q <= 1'b0;
       s_axi_rdata <= 32'b0;
       read_error <= 1'b0;
     end else begin
-      s_axi_arready <= !s_axi_arready && s_axi_arvalid && !s_axi_rvalid && !core_reset;
+      arready_q <= !arready_q && s_axi_arvalid && !rvalid_q && !core_reset;
       if (read_fire) begin
-        s_axi_rvalid <= 1'b1;
+        rvalid_q <= 1'b1;
         s_axi_rdata <= read_value;
         read_error <= !read_in_map;
       end else if (s_axi_rready) begin
-        s_axi_rvalid <= 1'b0;
+        rvalid_q <= 1'b0;
       end
     end
   end
--- a/rtl/qsb_store_in.sv
+++ b/rtl/qsb_store_in.sv
@@ -1,4 +1,4 @@
-// Store input stage. A line is accepted into the west input register when st_valid meets the registered
+// Store input stage. A line is accepted into the west input register when st_valid meets
 // st_ready, together with the free entry chosen for it a cycle earlier, and in the next cycle it is written
 // to the entry's tags and to its row in every bank. The next free entry is chosen twice each cycle, once
 // from the entries that are free and not being written and once also without the entry that an acceptance
@@ -73,8 +73,10 @@
 
   logic accept;
 
-  assign accept   = st_valid & ready_q;
-  assign st_ready = ready_q;
+  // The reset clears ready_q only at the end of its first cycle, so st_ready is gated by the
+  // reset itself and takes no store in that cycle.
+  assign accept   = st_valid & st_ready;
+  assign st_ready = ready_q & ~reset;
 
   // input register
   always_ff @(posedge clk) begin
