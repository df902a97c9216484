--- a/rtl/top/fbc_ahb_slave.sv
+++ b/rtl/top/fbc_ahb_slave.sv
@@ -142,7 +142,9 @@
       REG_HEADER_BASE_H: read_value[7:0] = set_header_base[39:32];
       REG_TILES:         read_value[19:0] = set_tiles;
       REG_COMMIT:        read_value[0] = commit_busy;
-      REG_STATUS:        read_value = {frame_count, error_count, 7'd0, core_ready};
+      // The counts follow CORE_READY one clock later, so they are shown only
+      // beside a CORE_READY of 1: every read of CORE_READY 0 has zero counts.
+      REG_STATUS:        read_value = core_ready ? {frame_count, error_count, 8'd1} : 32'd0;
       REG_IRQ_STATUS:    read_value[1:0] = irq_status;
       REG_IRQ_ENABLE:    read_value[1:0] = irq_enable;
       default:           ;
