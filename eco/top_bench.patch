--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -73,6 +73,7 @@
   longint fabric_cycle = 0;
   longint core_fall_cycle = 0;
   longint core_rise_cycle = 0;
+  longint fabric_fall_cycle = 0;
   longint fabric_rise_cycle = 0;
 
   // DESIGN PORTS
@@ -115,14 +116,16 @@
   logic [SCAN_WIDTH-1:0] scan_in = '0;
   logic [SCAN_WIDTH-1:0] scan_out;
 
-  // HREADY follows the slave only in a data phase that selected it, as a bus multiplexer with a default slave does
+  // HREADY follows the slave only in a data phase that selected it, as a bus multiplexer with a default slave does,
+  // and at all times with +hready_tied
+  bit hready_tied = $test$plusargs("hready_tied");
   logic ahb_data_phase = 1'b0;
 
   always @(posedge clk_fabric)
     if (ahb_hready === 1'b1)
       ahb_data_phase <= ahb_hsel;
 
-  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;
+  assign ahb_hready = (hready_tied || ahb_data_phase) ? ahb_hreadyout : 1'b1;
 
   fbc_top dut (
     .clk_core      (clk_core),
@@ -245,9 +248,6 @@
   always @(posedge rst_core_n)
     core_rise_cycle = core_cycle;
 
-  always @(posedge rst_fabric_n)
-    fabric_rise_cycle = fabric_cycle;
-
   // CASE FILES
 
   logic [319:0] file_words [FILE_WORDS];
@@ -892,6 +892,64 @@
       fail($sformatf("unknown AHB response or interrupt: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
   end
 
+  // AHB SLAVE IN THE FABRIC RESET
+
+  // The slave is in reset at every clk_fabric edge whose second edge before sampled rst_fabric_n low. The first two
+  // edges after power-up are not judged, because the synchronizer has not yet passed the pin on.
+  logic [1:0] reset_pin_edges = 2'b11;   // newest in bit 0
+  int reset_edges_seen = 0;
+  bit slave_reset_edge = 1'b0;
+  bit slave_refused_edge = 1'b0;
+  int slave_reset_run = 0;               // edges in reset so far
+  bit ahb_error_first = 1'b0;
+  longint slave_reset_cycles = 0;
+  longint slave_refused_phases = 0;
+
+  always @(posedge clk_fabric) begin
+    slave_reset_edge = reset_edges_seen >= 2 && reset_pin_edges[1] == 1'b0;
+    slave_reset_run = slave_reset_edge ? slave_reset_run + 1 : 0;
+    slave_refused_edge = slave_reset_edge && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
+    reset_pin_edges = {reset_pin_edges[0], rst_fabric_n};
+    if (reset_edges_seen < 3)
+      reset_edges_seen++;
+  end
+
+  // Response after each edge in reset
+  always @(negedge clk_fabric) begin
+    bit error_first_before;
+    bit want_ready;
+    bit want_error;
+    error_first_before = ahb_error_first;
+    ahb_error_first = reset_edges_seen >= 3 && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
+    if (slave_reset_edge && !failed) begin
+      slave_reset_cycles++;
+      if (error_first_before) begin
+        want_ready = 1'b1;
+        want_error = 1'b1;
+      end
+      else if (slave_refused_edge) begin
+        slave_refused_phases++;
+        want_ready = 1'b0;
+        want_error = 1'b1;
+      end
+      else begin
+        want_ready = 1'b1;
+        want_error = 1'b0;
+      end
+      if (ahb_hreadyout !== want_ready || ahb_hresp !== want_error)
+        fail($sformatf("AHB slave in the fabric reset (%0d edges after rst_fabric_n %s) drives hreadyout %b hresp %b, expected %b %b%s",
+                       rst_fabric_n ? fabric_cycle - fabric_rise_cycle : fabric_cycle - fabric_fall_cycle,
+                       string'(rst_fabric_n ? "rose" : "fell"), ahb_hreadyout, ahb_hresp, want_ready, want_error,
+                       string'(error_first_before ? ", the second cycle of an ERROR" :
+                               slave_refused_edge ? ", the first cycle of the ERROR to a refused address phase" : "")));
+
+      // ahb_irq from the second edge in reset
+      if (slave_reset_run >= 2 && ahb_irq !== 1'b0)
+        fail($sformatf("ahb_irq is %b at the edge %0d in the fabric reset, with the registers in reset", ahb_irq,
+                       slave_reset_run));
+    end
+  end
+
   // AHB-LITE MASTER
 
   // Every transfer runs in the one bus process below, because a simulator that inlines tasks would
@@ -900,6 +958,7 @@
   localparam int BUS_VALUE = 1;
   localparam int BUS_ERROR = 2;
   localparam int BUS_IDLE = 3;
+  localparam int BUS_ANY = 4;   // OKAY or ERROR, judged by the caller
 
   bit bus_pending = 1'b0;
   int bus_kind;
@@ -908,21 +967,21 @@
   logic [31:0] bus_data;
   logic [2:0] bus_size;
   logic [1:0] bus_trans;
-  bit bus_aligned;
   logic [31:0] bus_expected;
   string bus_what;
   logic [31:0] bus_read_data;
-  bit ahb_exact_wait = 1'b1;
+  bit bus_error;
+  int bus_data_cycles;
+  longint bus_address_cycle;   // fabric_cycle just after the edge that took the address
 
   task automatic ahb(int kind, bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size, logic [1:0] trans,
-                     bit aligned, logic [31:0] expected, string what);
+                     logic [31:0] expected, string what);
     bus_kind = kind;
     bus_write = write;
     bus_address = address;
     bus_data = data;
     bus_size = size;
     bus_trans = trans;
-    bus_aligned = aligned;
     bus_expected = expected;
     bus_what = what;
     bus_pending = 1'b1;
@@ -930,20 +989,20 @@
   endtask
 
   task automatic reg_write(logic [7:0] address, logic [31:0] data);
-    ahb(BUS_OKAY, 1'b1, address, data, 3'd2, 2'b10, 1'b1, 32'h0, "write");
+    ahb(BUS_OKAY, 1'b1, address, data, 3'd2, 2'b10, 32'h0, "write");
   endtask
 
   task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
-    ahb(BUS_OKAY, 1'b0, address, 32'h0, 3'd2, 2'b10, 1'b1, 32'h0, "read");
+    ahb(BUS_OKAY, 1'b0, address, 32'h0, 3'd2, 2'b10, 32'h0, "read");
     data = bus_read_data;
   endtask
 
   task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
-    ahb(BUS_VALUE, 1'b0, address, 32'h0, 3'd2, 2'b10, 1'b1, expected, what);
+    ahb(BUS_VALUE, 1'b0, address, 32'h0, 3'd2, 2'b10, expected, what);
   endtask
 
   task automatic expect_error(bit write, logic [7:0] address, logic [2:0] size);
-    ahb(BUS_ERROR, write, address, 32'hFFFF_FFFF, size, 2'b10, 1'b1, 32'h0, "refused access");
+    ahb(BUS_ERROR, write, address, 32'hFFFF_FFFF, size, 2'b10, 32'h0, "refused access");
   endtask
 
   // The master drives and samples at falling edges, half a cycle away from the slave's edge
@@ -959,9 +1018,8 @@
     bit [1:0] response_last;
     bit [1:0] response_before;
 
-    // Address phase, at once when not aligned
-    if (bus_aligned)
-      @(negedge clk_fabric);
+    // Address phase
+    @(negedge clk_fabric);
     ahb_hsel = 1'b1;
     ahb_htrans = bus_trans;
     ahb_haddr = bus_address;
@@ -977,6 +1035,7 @@
         return;
       end
     end while (!ready);
+    bus_address_cycle = fabric_cycle;
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
     ahb_hwrite = 1'b0;
@@ -1007,17 +1066,19 @@
       end
     end while (!ready);
     error = response_last[1];
+    bus_error = error;
+    bus_data_cycles = cycles;
 
     // Response checks
     if (error && (response_before != 2'b10 || cycles > 3))
       fail($sformatf("AHB ERROR to %02h is not the two-cycle response (%0d cycles)", bus_address, cycles));
     if (!error && response_before[1])
       fail($sformatf("AHB transfer to %02h showed ERROR in a wait state but completed OKAY", bus_address));
-    if (!error && ahb_exact_wait && cycles != 2)
+    if (!error && cycles != 2)
       fail($sformatf("AHB transfer to %02h took %0d data cycles, not one wait state", bus_address, cycles));
     if (bus_kind == BUS_ERROR && !error)
       fail($sformatf("AHB %s of size %0d at %02h was not answered ERROR", string'(bus_write ? "write" : "read"), bus_size, bus_address));
-    if (bus_kind != BUS_ERROR && error)
+    if (bus_kind != BUS_ERROR && bus_kind != BUS_ANY && error)
       fail($sformatf("AHB %s of %02h answered ERROR", string'(bus_write ? "write" : "read"), bus_address));
     if (!error && !bus_write && $isunknown(bus_read_data))
       fail($sformatf("AHB read of %02h returned unknown bits", bus_address));
@@ -1341,6 +1402,7 @@
     fall = clear_of_edges(now_ps() + 1);
     wait_until_ps(fall);
     rst_fabric_n = 1'b0;
+    fabric_fall_cycle = fabric_cycle;
     fabric_state_lost();
   endtask
 
@@ -1349,18 +1411,47 @@
     rise = clear_of_edges(earliest > now_ps() ? earliest : now_ps() + 1);
     wait_until_ps(rise);
     rst_fabric_n = 1'b1;
+    fabric_rise_cycle = fabric_cycle;
+  endtask
+
+  task automatic wait_fabric_edges_after_rise(int edges);
+    while (fabric_cycle - fabric_rise_cycle < edges || !rst_fabric_n)
+      @(negedge clk_fabric);
   endtask
 
+  // The pin falls early in the high phase of clk_fabric, so that the master, which drives at falling edges, can still
+  // place an address phase at edge 1 after the fall
+  task automatic fabric_reset_fall_after_edge(output longint fall);
+    @(posedge clk_fabric);
+    fall = clear_of_edges(now_ps() + 100);
+    if (fall - now_ps() > fabric_high_ps - 100)
+      fail("bench: no moment for the fabric pin to fall in the high phase of clk_fabric");
+    wait_until_ps(fall);
+    rst_fabric_n = 1'b0;
+    fabric_fall_cycle = fabric_cycle;
+    fabric_state_lost();
+  endtask
+
+  // Minimum pulse spans 4 edges
+  function automatic void check_minimum_fabric_pulse();
+    if (fabric_rise_cycle - fabric_fall_cycle != 4)
+      fail($sformatf("bench: rst_fabric_n was low on %0d clk_fabric edges, not the 4 of its minimum length",
+                     fabric_rise_cycle - fabric_fall_cycle));
+  endfunction
+
   task automatic core_reset_pulse(longint length);
     longint fall;
     core_reset_fall(fall);
     core_reset_rise(fall + length);
   endtask
 
+  // The bus starts no transfer before edge 4 after the pin rises, so that none is refused even when the rise is seen
+  // one edge late
   task automatic fabric_reset_pulse(longint length);
     longint fall;
     fabric_reset_fall(fall);
     fabric_reset_rise(fall + length);
+    wait_fabric_edges_after_rise(2);
   endtask
 
   // Both pins at their minimum lengths, the fabric pin falling up to 3 ns after the core pin
@@ -1377,7 +1468,7 @@
     applied_valid = 1'b0;
   endtask
 
-  // Power-up reset, at the minimum lengths or longer, pins rising in random order
+  // Power-up reset, at the minimum lengths or longer, rst_core_n rising no earlier than rst_fabric_n
   task automatic start_up(bit shortest);
     longint core_length;
     longint fabric_length;
@@ -1385,10 +1476,8 @@
     fabric_length = shortest ? fabric_reset_min_ps : 20 * fabric_period_ps;
     core_length += random_range(0, 2000);
     fabric_length += random_range(0, 2000);
-    fork
-      core_reset_rise(core_length);
-      fabric_reset_rise(fabric_length);
-    join
+    fabric_reset_rise(fabric_length);
+    core_reset_rise(core_length);
     applied_valid = 1'b0;
     repeat (4) @(posedge clk_fabric);
     repeat (4) @(posedge clk_core);
@@ -1413,6 +1502,8 @@
     if (failed)
       return;
     $display("%0d frames checked, %0d bursts, at most %0d outstanding", frames_checked, bursts_total, most_outstanding);
+    $display("%0d clk_fabric cycles checked with the AHB slave in reset, %0d address phases refused there; end at %0.3f ns",
+             slave_reset_cycles, slave_refused_phases, $realtime);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1711,10 +1802,10 @@
     expect_error(1'b0, 8'h15, 3'd2);
     expect_error(1'b1, 8'h28, 3'd2);
     expect_error(1'b0, 8'hFC, 3'd2);
-    ahb(BUS_IDLE, 1'b1, CTRL, 32'h1, 3'd2, 2'b00, 1'b1, 32'h0, "IDLE");
-    ahb(BUS_IDLE, 1'b1, CTRL, 32'h1, 3'd2, 2'b01, 1'b1, 32'h0, "BUSY");
-    ahb(BUS_IDLE, 1'b0, 8'hFC, 32'h0, 3'd2, 2'b00, 1'b1, 32'h0, "IDLE");
-    ahb(BUS_IDLE, 1'b1, 8'h02, 32'h1, 3'd1, 2'b01, 1'b1, 32'h0, "BUSY");
+    ahb(BUS_IDLE, 1'b1, CTRL, 32'h1, 3'd2, 2'b00, 32'h0, "IDLE");
+    ahb(BUS_IDLE, 1'b1, CTRL, 32'h1, 3'd2, 2'b01, 32'h0, "BUSY");
+    ahb(BUS_IDLE, 1'b0, 8'hFC, 32'h0, 3'd2, 2'b00, 32'h0, "IDLE");
+    ahb(BUS_IDLE, 1'b1, 8'h02, 32'h1, 3'd1, 2'b01, 32'h0, "BUSY");
     reg_expect(CTRL, 32'h0, "after refused writes to CTRL");
     reg_expect(COMMIT, 32'h0, "after refused writes");
 
@@ -1818,64 +1909,220 @@
     finish_test(frame_choice[optional_slot] >= 0 ? 2 : 1, 0);
   endtask
 
+  // Reset values after a fabric reset. COMMIT is read only where no commit can still be crossing, and FRAME_DONE is not
+  // read, because a frame written after the reset sets it.
+  task automatic registers_after_reset(string what, bit core_ready, bit commit_idle);
+    logic [31:0] value;
+    reg_expect(CTRL, 32'h0, what);
+    reg_expect(FRAME_BASE, 32'h0, what);
+    reg_expect(FRAME_BASE_H, 32'h0, what);
+    reg_expect(HEADER_BASE, 32'h0, what);
+    reg_expect(HEADER_BASE_H, 32'h0, what);
+    reg_expect(TILES, 32'h0, what);
+    if (commit_idle)
+      reg_expect(COMMIT, 32'h0, what);
+    reg_read(STATUS, value);
+    if (value[0] !== core_ready || value[15:8] !== 8'h0)
+      fail($sformatf("%s: STATUS reads %08h, expected CORE_READY %0d and ERROR_COUNT 0", what, value, core_ready));
+    reg_read(IRQ_STATUS, value);
+    if (value[0] !== 1'b0 || value[31:2] !== 30'h0)
+      fail($sformatf("%s: IRQ_STATUS reads %08h, expected AXI_ERROR 0", what, value));
+    reg_expect(IRQ_ENABLE, 32'h0, what);
+    if (ahb_irq !== 1'b0)
+      fail($sformatf("%s: ahb_irq high with no source enabled", what));
+  endtask
+
+  bit in_traffic = 1'b0;   // a frame must be writing at the fall
+  bit frame_at_fall;
+
+  // Fabric reset of the minimum length with one transfer, sampled at edge_index after the fall or after the rise
+  task automatic reset_transfer(bit after_rise, int edge_index, int kind, bit write, logic [7:0] address,
+                                logic [31:0] data, logic [2:0] size, logic [31:0] expected, string what,
+                                logic [1:0] trans = 2'b10);
+    longint fall;
+    longint taken;
+    fork
+      begin
+        fabric_reset_fall_after_edge(fall);
+        frame_at_fall = frames_pending() && !slave_idle();
+        fabric_reset_rise(fall + fabric_reset_min_ps);
+      end
+      begin
+        @(posedge clk_fabric);
+        if (after_rise) begin
+          wait (rst_fabric_n === 1'b0);
+          wait (rst_fabric_n === 1'b1);
+        end
+        repeat (edge_index - 1) @(posedge clk_fabric);
+        ahb(kind, write, address, data, size, trans, expected, what);
+      end
+    join
+    check_minimum_fabric_pulse();
+    if (in_traffic && !frame_at_fall)
+      fail($sformatf("bench: no frame was running when the pin fell for the %s", what));
+    taken = bus_address_cycle - (after_rise ? fabric_rise_cycle : fabric_fall_cycle);
+    if (taken != longint'(edge_index))
+      fail($sformatf("bench: the address phase of the %s was sampled at edge %0d after the pin %s", what, taken,
+                     string'(after_rise ? "rose" : "fell")));
+    wait_fabric_edges_after_rise(2);
+  endtask
+
+  // Write around a fabric reset, with read-back
+  task automatic write_around_reset(bit after_rise, int edge_index, logic [7:0] address, logic [31:0] data,
+                                    logic [31:0] stored, bit refused, string what);
+    logic [31:0] value;
+    bit error;
+    reset_transfer(after_rise, edge_index, BUS_ANY, 1'b1, address, data, 3'd2, 32'h0, what);
+    error = bus_error;
+    if (error != refused)
+      fail($sformatf("%s: answered %s, expected %s", what, string'(error ? "ERROR" : "OKAY"),
+                     string'(refused ? "ERROR" : "OKAY")));
+    if (error && bus_data_cycles != 2)
+      fail($sformatf("%s: ERROR after %0d data phase cycles, not the two-cycle response", what, bus_data_cycles));
+    if (address != COMMIT) begin
+      reg_read(address, value);
+      if (error && value !== 32'h0)
+        fail($sformatf("%s: answered ERROR, but register %02h reads %08h", what, address, value));
+      if (!error && value !== stored)
+        fail($sformatf("%s: answered OKAY, but register %02h reads %08h, expected %08h", what, address, value, stored));
+    end
+  endtask
+
+  // Fabric resets of the minimum length in mid-traffic, alone and with a core reset
   task automatic test_fabric_reset();
     int label;
-    logic [31:0] status;
+    int slot;
+    int first;
     longint fall;
+    longint read_edge;
+    logic [31:0] status;
     slave_mode(75, 75, 80, 6);
     start_up(1'b0);
+
+    // ahb_irq high before the first reset
     configure(1, 32, 1'b1);
+    send_frame(label, SET_MIXED, 32);
+    wait_quiet(20000);
     reg_write(IRQ_ENABLE, 32'h3);
+    repeat (2) @(posedge clk_fabric);
+    if (ahb_irq !== 1'b1)
+      fail("ahb_irq low with FRAME_DONE pending and enabled");
 
-    // A write whose address phase falls in the reset completes once the slave is out of it
+    // Transfers in progress as the slave enters reset
+    // Two frames and a slower write slave keep the traffic going through every reset up to the next frame check. The
+    // read closed at edge 3 returns no defined data, so only its response is checked.
+    slave_mode(50, 50, 60, 8);
+    send_frame(label, SET_MIXED, 32);
     send_frame(label, SET_MIXED, 32);
-    while (bursts_paired < 5)
+    first = bursts_paired;
+    while (bursts_paired < first + 4 && !failed)
       @(posedge clk_core);
-    ahb_exact_wait = 1'b0;
-    fabric_reset_fall(fall);
-    fork
-      begin
-        @(posedge clk_fabric);
-        reg_write(TILES, 32'h0000_0ABC);
-      end
-      fabric_reset_rise(fall + 6 * fabric_period_ps);
-    join
-    ahb_exact_wait = 1'b1;
-    reg_expect(TILES, 32'h0000_0ABC, "write made in the fabric reset");
-    reg_expect(CTRL, 32'h0, "after a fabric reset");
-    reg_expect(FRAME_BASE, 32'h0, "after a fabric reset");
-    reg_expect(IRQ_ENABLE, 32'h0, "after a fabric reset");
-    reg_read(STATUS, status);
-    if (status[0] !== 1'b1)
-      fail($sformatf("STATUS reads %08h: the core lost its settings in a fabric reset", status));
-    wait_quiet(20000);
-    check_status(1, 0);
+    in_traffic = 1'b1;
+    reset_transfer(1'b0, 1, BUS_OKAY, 1'b1, TILES, 32'h0000_0ABC, 3'd2, 32'h0, "write at edge 1 after rst_fabric_n falls");
+    registers_after_reset("after a write completing as the slave enters reset", 1'b1, 1'b1);
+    reg_write(FRAME_BASE_H, 32'h3C);
+    reset_transfer(1'b0, 1, BUS_VALUE, 1'b0, FRAME_BASE_H, 32'h0, 3'd2, 32'h3C, "read at edge 1 after rst_fabric_n falls");
+    registers_after_reset("after a read completing as the slave enters reset", 1'b1, 1'b1);
+    reg_write(CTRL, 32'h1);
+    reset_transfer(1'b0, 1, BUS_ERROR, 1'b1, CTRL, 32'h0, 3'd1, 32'h0, "halfword write at edge 1 after rst_fabric_n falls");
+    registers_after_reset("after an ERROR whose second cycle ends at edge 3", 1'b1, 1'b1);
+    reset_transfer(1'b0, 2, BUS_ERROR, 1'b0, 8'h28, 32'h0, 3'd2, 32'h0, "read of 28 at edge 2 after rst_fabric_n falls");
+    registers_after_reset("after an ERROR whose first cycle ends at edge 3", 1'b1, 1'b1);
+    reg_write(IRQ_ENABLE, 32'h3);
+    reset_transfer(1'b0, 2, BUS_OKAY, 1'b0, IRQ_ENABLE, 32'h0, 3'd2, 32'h0, "read in its wait state at edge 3");
+    registers_after_reset("after a read closed at edge 3", 1'b1, 1'b1);
+    write_settings(2, 16, 1'b1);
+    reset_transfer(1'b0, 2, BUS_OKAY, 1'b1, COMMIT, 32'h1, 3'd2, 32'h0, "COMMIT write in its wait state at edge 3");
+    registers_after_reset("after a COMMIT write closed at edge 3", 1'b1, 1'b1);
+
+    // Transfers in the reset and just after it
+    // A bus that is reset with the pin starts none of these before the rise, but the slave must still refuse them.
+    write_around_reset(1'b0, 4, CTRL, 32'h1, 32'h1, 1'b1, "write at edge 4 after rst_fabric_n falls");
+    reset_transfer(1'b0, 3, BUS_IDLE, 1'b1, CTRL, 32'h1, 3'd2, 32'h0, "IDLE at edge 3 after rst_fabric_n falls", 2'b00);
+    reset_transfer(1'b1, 2, BUS_IDLE, 1'b1, TILES, 32'h1, 3'd2, 32'h0, "BUSY at edge 2 after rst_fabric_n rises", 2'b01);
+    reg_expect(CTRL, 32'h0, "after IDLE and BUSY in the fabric reset");
+    reg_expect(TILES, 32'h0, "after IDLE and BUSY in the fabric reset");
+    write_around_reset(1'b1, 1, TILES, 32'h0000_0ABC, 32'h0000_0ABC, 1'b1, "write at edge 1 after rst_fabric_n rises");
+    write_around_reset(1'b1, 1, COMMIT, 32'h1, 32'h0, 1'b1, "COMMIT write at edge 1 after rst_fabric_n rises");
+    write_around_reset(1'b1, 2, FRAME_BASE_H, 32'h5A, 32'h5A, 1'b1, "write at edge 2 after rst_fabric_n rises");
+    write_around_reset(1'b1, 2, COMMIT, 32'h1, 32'h0, 1'b1, "COMMIT write at edge 2 after rst_fabric_n rises");
+    write_around_reset(1'b1, 3, FRAME_BASE_H, 32'h5B, 32'h5B, 1'b0, "write at edge 3 after rst_fabric_n rises");
+    reset_transfer(1'b1, 2, BUS_ERROR, 1'b0, STATUS, 32'h0, 3'd2, 32'h0, "read at edge 2 after rst_fabric_n rises");
+    reset_transfer(1'b1, 3, BUS_OKAY, 1'b0, STATUS, 32'h0, 3'd2, 32'h0, "read at edge 3 after rst_fabric_n rises");
+    if (bus_read_data[0] !== 1'b1)
+      fail($sformatf("STATUS reads %08h at edge 3 after a fabric reset: the core lost its settings", bus_read_data));
+    in_traffic = 1'b0;
 
-    // Address phase at the first fabric edge after the pin rises, then at the second
+    // Next frame under the kept set
+    wait_quiet(20000);
+    slave_mode(75, 75, 80, 6);
     send_frame(label, SET_MIXED, 32);
-    while (bursts_paired < 40)
-      @(posedge clk_core);
-    for (int edge_index = 0; edge_index < 2; edge_index++) begin
-      ahb_exact_wait = 1'b0;
-      fabric_reset_fall(fall);
-      fabric_reset_rise(fall + fabric_reset_min_ps);
-      ahb(BUS_OKAY, 1'b1, FRAME_BASE_H, 32'h5A + edge_index, 3'd2, 2'b10, edge_index == 1, 32'h0, "write after reset");
-      ahb_exact_wait = 1'b1;
-      reg_expect(FRAME_BASE_H, 32'h5A + edge_index, "write in the first fabric cycles after reset");
-    end
     wait_quiet(20000);
-    check_status(2, 0);
 
-    // With no commit since its reset the fabric side sends nothing, and the core keeps its set
-    send_frame(label, SET_MIXED, 16);
+    // COMMIT write at edge 1 after the fall
+    // Its commit goes on through the reset, so the core may apply the new set or keep the old one.
+    write_settings(3, 16, 1'b1);
+    take_commit();
+    reset_transfer(1'b0, 1, BUS_OKAY, 1'b1, COMMIT, 32'h1, 3'd2, 32'h0, "COMMIT write at edge 1 after rst_fabric_n falls");
+    registers_after_reset("after a COMMIT write completing as the slave enters reset", 1'b1, 1'b0);
+    repeat (40) @(posedge clk_fabric);
+    label = frames_sent++;
+    push_tiles(SET_MIXED, 32, 1'b1, label);
+    slot = expect_frame(label, SET_MIXED, tiles_written(32, applied_tiles), applied_frame, applied_header, 1'b0);
+    add_alternative(slot, SET_MIXED, 16, buffer_frame[3], buffer_header[3]);
     wait_quiet(20000);
-    configure(0, 16, 1'b1);
+    $display("note: COMMIT write at edge 1 before the slave's reset: the core applied the %s settings",
+             string'(frame_choice[slot] == 1 ? "new" : "old"));
+    if (frame_choice[slot] == 1)
+      apply_holding();
+
+    // Both resets in mid-frame, rst_core_n rising first and then last
+    for (int round = 0; round < 2; round++) begin
+      send_frame(label, SET_SMALL_A, 16);
+      first = bursts_paired;
+      while (bursts_paired < first + 3 && !failed)
+        @(posedge clk_core);
+      fork
+        begin
+          fabric_reset_fall_after_edge(fall);
+          fabric_reset_rise(fall + fabric_reset_min_ps);
+        end
+        begin
+          @(posedge clk_fabric);
+          #((round == 0 ? 300 : 8000) * 1ps);
+          core_reset_pulse(core_reset_min_ps);
+        end
+        begin
+          // CORE_READY may or may not have fallen when this read completes, so its value is not checked
+          @(posedge clk_fabric);
+          reg_read(STATUS, status);
+          read_edge = bus_address_cycle - fabric_fall_cycle;
+          wait (rst_fabric_n === 1'b1);
+          ahb(BUS_ANY, 1'b1, COMMIT, 32'h1, 3'd2, 2'b10, 32'h0, "COMMIT write after both resets");
+        end
+      join
+      check_minimum_fabric_pulse();
+      if (read_edge != 1 || bus_address_cycle - fabric_rise_cycle != 1)
+        fail($sformatf("bench: address phases at edge %0d after the fabric pin fell and %0d after it rose, not 1 and 1",
+                       read_edge, bus_address_cycle - fabric_rise_cycle));
+      if (!bus_error || bus_data_cycles != 2)
+        fail($sformatf("COMMIT write at edge 1 after both resets: answered %s after %0d data phase cycles, expected the two-cycle ERROR",
+                       string'(bus_error ? "ERROR" : "OKAY"), bus_data_cycles));
+      $display("note: round %0d, both resets, rst_%s_n rose last", round, string'(round == 0 ? "fabric" : "core"));
+      applied_valid = 1'b0;
+      wait_fabric_edges_after_rise(2);
+      repeat (40) @(posedge clk_fabric);
+      reg_expect(STATUS, 32'h0, "STATUS after both resets");
+      registers_after_reset("after both resets", 1'b0, 1'b1);
+      configure(round, 16, 1'b1);
+    end
     send_frame(label, SET_MIXED, 16);
-    finish_test(4, 0);
+    finish_test(-1, -1);
   endtask
 
   task automatic test_resets();
     int label;
+    int first;
     int event_kind;
     int event_order [6] = '{0, 1, 0, 2, 1, 2};
     string event_names [3] = '{"core reset alone", "fabric reset alone", "both resets"};
@@ -1893,7 +2140,6 @@
       event_kind = event_order[(round + seed) % 6];
       send_frame(label, round % 2 ? SET_SMALL_B : SET_SMALL_A, 16);
       repeat (random_range(20, 400)) @(posedge clk_core);
-      ahb_exact_wait = 1'b0;
       case (event_kind)
         0: core_reset_pulse(core_reset_min_ps);
         1: fabric_reset_pulse(fabric_reset_min_ps);
@@ -1902,7 +2148,6 @@
       $display("note: round %0d, %s", round, event_names[event_kind]);
       if (event_kind == 1)
         reg_expect(CTRL, 32'h0, "after a fabric reset");
-      ahb_exact_wait = 1'b1;
       wait_quiet(20000);
 
       // Without settings a frame is dropped until a commit arrives
@@ -1921,6 +2166,22 @@
       send_frame(label, SET_SMALL_A, 16);
       wait_quiet(20000);
     end
+
+    // First edge in reset, HREADY tied
+    if (hready_tied) begin
+      send_frame(label, SET_SMALL_B, 16);
+      first = bursts_paired;
+      while (bursts_paired < first + 2 && !failed)
+        @(posedge clk_core);
+      in_traffic = 1'b1;
+      reset_transfer(1'b0, 2, BUS_ERROR, 1'b1, TILES, 32'h0000_0ABC, 3'd1, 32'h0,
+                     "halfword write at edge 2 after rst_fabric_n falls, HREADY tied");
+      registers_after_reset("after an ERROR whose first cycle ends at edge 3, HREADY tied", 1'b1, 1'b1);
+      write_around_reset(1'b0, 2, TILES, 32'h0000_0ABC, 32'h0, 1'b0, "write in its wait state at edge 3, HREADY tied");
+      in_traffic = 1'b0;
+      registers_after_reset("after a write closed at edge 3, HREADY tied", 1'b1, 1'b1);
+      wait_quiet(20000);
+    end
     finish_test(-1, -1);
   endtask
 
@@ -1975,13 +2236,11 @@
       reg_write(COMMIT, 32'h1);
       take_commit();
       repeat (step % 22) @(posedge clk_core);
-      ahb_exact_wait = 1'b0;
       if (step < 22)
         fabric_reset_pulse(fabric_reset_min_ps);
       else
         core_reset_pulse(core_reset_min_ps);
       repeat (40) @(posedge clk_fabric);
-      ahb_exact_wait = 1'b1;
 
       // A fabric reset leaves the old or the new set, and after a core reset the core takes the new one
       label = frames_sent++;
@@ -2027,8 +2286,9 @@
     fabric_offset_ps = 100 + random_range(0, int'(fabric_period_ps) - 200);
     core_reset_min_ps = (4 * core_period_ps > 2 * fabric_period_ps ? 4 * core_period_ps : 2 * fabric_period_ps) + 1;
     fabric_reset_min_ps = (4 * fabric_period_ps > 2 * core_period_ps ? 4 * fabric_period_ps : 2 * core_period_ps) + 1;
-    $display("test %s, seed %0d, clk_core %0d ps, clk_fabric %0d ps from %0d ps", test_name, seed, core_period_ps,
-             fabric_period_ps, fabric_offset_ps);
+    $display("test %s, seed %0d, clk_core %0d ps, clk_fabric %0d ps from %0d ps, ahb_hready %s", test_name, seed,
+             core_period_ps, fabric_period_ps, fabric_offset_ps,
+             string'(hready_tied ? "tied to ahb_hreadyout" : "from the bus with a default slave"));
     set_count = 7;
     for (int index = 0; index < set_count; index++)
       void'(load_set(set_files[index]));
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
    "+test=core_reset",
    "+test=fabric_reset",
    "+test=resets +seed=1",
-   "+test=resets +seed=2",
+   "+test=resets +seed=2 +hready_tied",
    "+test=sweep",
    "+test=sof_wait"
   ]
