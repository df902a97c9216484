--- a/rtl/top/fbc_ahb_slave.sv
+++ b/rtl/top/fbc_ahb_slave.sv
@@ -53,10 +53,10 @@
 
   // DATA PHASE
 
-  // The data-phase flops are not cleared by rst_n. A transfer captured while
-  // the slave is in reset stays open, with hreadyout low, until rst_n rises.
-  // With no transfer open, hreadyout returns high, so a bus that ties HREADY
-  // to this slave's HREADYOUT cannot stay stalled from a random power-up state.
+  // In reset the data phase is closed, so hreadyout is high and OKAY on an
+  // idle bus. An address phase sampled in reset, as the bus may start one
+  // before the synchronized reset ends, is refused with an ERROR response and
+  // has no effect, so no transfer is dropped while answered OKAY.
   logic       data_open;     // captured, no response given yet
   logic       data_write;
   logic       data_bad;
@@ -67,23 +67,31 @@
   assign access = data_open && rst_n && !data_bad;
 
   always_ff @(posedge clk) begin
-    if (ahb_hready) begin
-      data_open <= address_phase && !(rst_n && address_bad);
-      error_first <= address_phase && rst_n && address_bad;
+    if (!rst_n) begin
+      data_open <= 1'b0;
+      data_write <= 1'b0;
+      data_bad <= 1'b0;
+      data_index <= '0;
+      error_first <= address_phase;
+      ahb_hreadyout <= !address_phase;
+      ahb_hresp <= address_phase || error_first;
+    end else if (ahb_hready) begin
+      data_open <= address_phase && !address_bad;
+      error_first <= address_phase && address_bad;
       data_write <= ahb_hwrite;
       data_bad <= address_bad;
       data_index <= ahb_haddr[5:2];
       ahb_hreadyout <= !address_phase;
-      ahb_hresp <= address_phase && rst_n && address_bad;
+      ahb_hresp <= address_phase && address_bad;
     end else if (error_first) begin
       error_first <= 1'b0;
       ahb_hreadyout <= 1'b1;
-    end else if (data_open && rst_n) begin
+    end else if (data_open) begin
       data_open <= 1'b0;
       error_first <= data_bad;
       ahb_hreadyout <= !data_bad;
       ahb_hresp <= data_bad;
-    end else if (!data_open && !error_first) begin
+    end else begin
       ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
     end
