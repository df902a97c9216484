// Release 2.0's top and release 2.1's top on the same inputs, compared at every output in every clock of its domain.
module fbc_top_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int SCAN_WIDTH = 4 * LANES + 6;
  localparam int FILE_WORDS = 16384;

  // Register addresses
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] FRAME_BASE = 8'h04;
  localparam logic [7:0] FRAME_BASE_H = 8'h08;
  localparam logic [7:0] HEADER_BASE = 8'h0C;
  localparam logic [7:0] HEADER_BASE_H = 8'h10;
  localparam logic [7:0] TILES = 8'h14;
  localparam logic [7:0] COMMIT = 8'h18;
  localparam logic [7:0] STATUS = 8'h1C;
  localparam logic [7:0] IRQ_STATUS = 8'h20;
  localparam logic [7:0] IRQ_ENABLE = 8'h24;

  localparam logic [7:0] SET_LINE = 8'h11;
  localparam logic [7:0] PIXEL_LINE = 8'h22;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // RUN OPTIONS

  int seed = 1;
  int rounds = 9;
  real core_period_ns = 0.909;
  real fabric_period_ns = 2.5;
  longint timeout_cycles = 600000;
  bit hready_tied = $test$plusargs("hready_tied");
  bit failed = 1'b0;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  longint core_period_ps;
  longint core_high_ps;
  longint core_low_ps;
  longint fabric_period_ps;
  longint fabric_high_ps;
  longint fabric_low_ps;
  longint fabric_offset_ps;
  longint core_reset_min_ps;
  longint fabric_reset_min_ps;

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint fabric_fall_cycle = 0;
  longint fabric_rise_cycle = 0;
  int fabric_rise_count = 0;

  // DESIGN PORTS

  logic [255:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;

  logic old_pix_ready, new_pix_ready;
  logic old_axi_awvalid, new_axi_awvalid;
  logic [39:0] old_axi_awaddr, new_axi_awaddr;
  logic [7:0] old_axi_awlen, new_axi_awlen;
  logic [2:0] old_axi_awsize, new_axi_awsize;
  logic [1:0] old_axi_awburst, new_axi_awburst;
  logic [3:0] old_axi_awid, new_axi_awid;
  logic old_axi_wvalid, new_axi_wvalid;
  logic [255:0] old_axi_wdata, new_axi_wdata;
  logic [31:0] old_axi_wstrb, new_axi_wstrb;
  logic old_axi_wlast, new_axi_wlast;
  logic old_axi_bready, new_axi_bready;
  logic [31:0] old_ahb_hrdata, new_ahb_hrdata;
  logic old_ahb_hreadyout, new_ahb_hreadyout;
  logic old_ahb_hresp, new_ahb_hresp;
  logic old_ahb_irq, new_ahb_irq;
  logic [SCAN_WIDTH-1:0] old_scan_out, new_scan_out;

  // The stimulus follows release 2.0's outputs. HREADY follows the slave in a
  // data phase that selected it, and at all times with +hready_tied.
  logic ahb_data_phase = 1'b0;

  always @(posedge clk_fabric)
    if (ahb_hready === 1'b1)
      ahb_data_phase <= ahb_hsel;

  assign ahb_hready = (hready_tied || ahb_data_phase) ? old_ahb_hreadyout : 1'b1;

  fbc_top_r20 #(
    .NUM_LANES (LANES)
  ) u_release_20 (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_ready     (old_pix_ready),
    .axi_awvalid   (old_axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (old_axi_awaddr),
    .axi_awlen     (old_axi_awlen),
    .axi_awsize    (old_axi_awsize),
    .axi_awburst   (old_axi_awburst),
    .axi_awid      (old_axi_awid),
    .axi_wvalid    (old_axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (old_axi_wdata),
    .axi_wstrb     (old_axi_wstrb),
    .axi_wlast     (old_axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (old_axi_bready),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (old_ahb_hrdata),
    .ahb_hreadyout (old_ahb_hreadyout),
    .ahb_hresp     (old_ahb_hresp),
    .ahb_irq       (old_ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (old_scan_out)
  );

  fbc_top #(
    .NUM_LANES (LANES)
  ) u_release_21 (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_ready     (new_pix_ready),
    .axi_awvalid   (new_axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (new_axi_awaddr),
    .axi_awlen     (new_axi_awlen),
    .axi_awsize    (new_axi_awsize),
    .axi_awburst   (new_axi_awburst),
    .axi_awid      (new_axi_awid),
    .axi_wvalid    (new_axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (new_axi_wdata),
    .axi_wstrb     (new_axi_wstrb),
    .axi_wlast     (new_axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (new_axi_bready),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (new_ahb_hrdata),
    .ahb_hreadyout (new_ahb_hreadyout),
    .ahb_hresp     (new_ahb_hresp),
    .ahb_irq       (new_ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  // VERDICT

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d, fabric cycle %0d)", message, $realtime, core_cycle,
               fabric_cycle);
      $error("%s", message);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS

  // One generator for each process, so that a seed gives the same stimulus
  localparam int TEST_STREAM = 0;
  localparam int DRIVER_STREAM = 1;
  localparam int SLAVE_STREAM = 2;

  logic [63:0] random_state [3];

  function automatic int unsigned random_word(int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream][31:0];
  endfunction

  function automatic int random_range(int low, int high, int stream = TEST_STREAM);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int percent, int stream = TEST_STREAM);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  // TIME

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint moment);
    longint now;
    now = now_ps();
    if (moment > now)
      #((moment - now) * 1ps);
  endtask

  function automatic longint grid_distance(longint moment, longint first, longint period);
    longint rest;
    if (moment <= first)
      return first - moment;
    rest = (moment - first) % period;
    return (rest < period - rest) ? rest : period - rest;
  endfunction

  // Reset pins move at least 40 ps away from every clock edge, so that edge counts are exact
  function automatic longint clear_of_edges(longint moment);
    while (grid_distance(moment, core_low_ps, core_period_ps) < 40
           || grid_distance(moment, core_period_ps, core_period_ps) < 40
           || grid_distance(moment, fabric_offset_ps, fabric_period_ps) < 40
           || grid_distance(moment, fabric_offset_ps + fabric_high_ps, fabric_period_ps) < 40)
      moment += 50;
    return moment;
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > timeout_cycles)
      fail($sformatf("watchdog: still running after %0d core cycles", timeout_cycles));
  end

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // COMPARISON

  longint core_compared = 0;
  longint fabric_compared = 0;
  int differences = 0;

  function automatic void differ(string port, string old_value, string new_value, longint cycle, string clock);
    $display("LOCKSTEP DIFF %s cycle %0d at %0.3f ns port %s: release 2.0 %s, release 2.1 %s", clock, cycle, $realtime,
             port, old_value, new_value);
    differences++;
  endfunction

  // Outputs are sampled at the edge, before it changes them, once the
  // synchronized resets have acted after power-up
  always @(posedge clk_core) begin
    if (core_cycle >= 4 && !failed) begin
      differences = 0;
      if (old_pix_ready !== new_pix_ready)
        differ("pix_ready", $sformatf("%b", old_pix_ready), $sformatf("%b", new_pix_ready), core_cycle, "clk_core");
      if (old_axi_awvalid !== new_axi_awvalid)
        differ("axi_awvalid", $sformatf("%b", old_axi_awvalid), $sformatf("%b", new_axi_awvalid), core_cycle, "clk_core");
      if (old_axi_awaddr !== new_axi_awaddr)
        differ("axi_awaddr", $sformatf("%h", old_axi_awaddr), $sformatf("%h", new_axi_awaddr), core_cycle, "clk_core");
      if (old_axi_awlen !== new_axi_awlen)
        differ("axi_awlen", $sformatf("%h", old_axi_awlen), $sformatf("%h", new_axi_awlen), core_cycle, "clk_core");
      if (old_axi_awsize !== new_axi_awsize)
        differ("axi_awsize", $sformatf("%h", old_axi_awsize), $sformatf("%h", new_axi_awsize), core_cycle, "clk_core");
      if (old_axi_awburst !== new_axi_awburst)
        differ("axi_awburst", $sformatf("%h", old_axi_awburst), $sformatf("%h", new_axi_awburst), core_cycle, "clk_core");
      if (old_axi_awid !== new_axi_awid)
        differ("axi_awid", $sformatf("%h", old_axi_awid), $sformatf("%h", new_axi_awid), core_cycle, "clk_core");
      if (old_axi_wvalid !== new_axi_wvalid)
        differ("axi_wvalid", $sformatf("%b", old_axi_wvalid), $sformatf("%b", new_axi_wvalid), core_cycle, "clk_core");
      if (old_axi_wdata !== new_axi_wdata)
        differ("axi_wdata", $sformatf("%h", old_axi_wdata), $sformatf("%h", new_axi_wdata), core_cycle, "clk_core");
      if (old_axi_wstrb !== new_axi_wstrb)
        differ("axi_wstrb", $sformatf("%h", old_axi_wstrb), $sformatf("%h", new_axi_wstrb), core_cycle, "clk_core");
      if (old_axi_wlast !== new_axi_wlast)
        differ("axi_wlast", $sformatf("%b", old_axi_wlast), $sformatf("%b", new_axi_wlast), core_cycle, "clk_core");
      if (old_axi_bready !== new_axi_bready)
        differ("axi_bready", $sformatf("%b", old_axi_bready), $sformatf("%b", new_axi_bready), core_cycle, "clk_core");
      if (old_scan_out !== new_scan_out)
        differ("scan_out", $sformatf("%h", old_scan_out), $sformatf("%h", new_scan_out), core_cycle, "clk_core");
      core_compared++;
      if (differences > 0)
        fail($sformatf("%0d core outputs differ between the releases", differences));
      if ($isunknown({old_pix_ready, old_axi_awvalid, old_axi_wvalid, old_axi_bready}))
        fail($sformatf("release 2.0 drives pix_ready %b, axi_awvalid %b, axi_wvalid %b, axi_bready %b", old_pix_ready,
                       old_axi_awvalid, old_axi_wvalid, old_axi_bready));
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_cycle >= 4 && !failed) begin
      differences = 0;
      if (old_ahb_hrdata !== new_ahb_hrdata)
        differ("ahb_hrdata", $sformatf("%h", old_ahb_hrdata), $sformatf("%h", new_ahb_hrdata), fabric_cycle, "clk_fabric");
      if (old_ahb_hreadyout !== new_ahb_hreadyout)
        differ("ahb_hreadyout", $sformatf("%b", old_ahb_hreadyout), $sformatf("%b", new_ahb_hreadyout), fabric_cycle,
               "clk_fabric");
      if (old_ahb_hresp !== new_ahb_hresp)
        differ("ahb_hresp", $sformatf("%b", old_ahb_hresp), $sformatf("%b", new_ahb_hresp), fabric_cycle, "clk_fabric");
      if (old_ahb_irq !== new_ahb_irq)
        differ("ahb_irq", $sformatf("%b", old_ahb_irq), $sformatf("%b", new_ahb_irq), fabric_cycle, "clk_fabric");
      fabric_compared++;
      if (differences > 0)
        fail($sformatf("%0d AHB outputs differ between the releases", differences));
      if ($isunknown({old_ahb_hreadyout, old_ahb_hresp, old_ahb_irq}))
        fail($sformatf("release 2.0 drives ahb_hreadyout %b, ahb_hresp %b, ahb_irq %b", old_ahb_hreadyout, old_ahb_hresp,
                       old_ahb_irq));
    end
  end

  // CASE FILES

  logic [319:0] file_words [FILE_WORDS];

  string set_name[$];
  int set_tiles[$];
  int set_first_pixel[$];
  logic [255:0] pixel_words[$];

  function automatic int load_set(string name);
    string path;
    int set;
    int tiles;
    path = {"tests/cases/top/", name, ".hex"};
    set = set_name.size();
    foreach (file_words[index])
      file_words[index] = '0;
    $readmemh(path, file_words);
    if (file_words[0][319:312] != SET_LINE) begin
      fail($sformatf("case file %s is missing or does not start with a set line", path));
      return 0;
    end
    tiles = int'(file_words[0][31:0]);
    set_name.push_back(name);
    set_tiles.push_back(tiles);
    set_first_pixel.push_back(pixel_words.size());
    for (int position = 1; position <= 16 * tiles; position++) begin
      if (file_words[position][319:312] != PIXEL_LINE) begin
        fail($sformatf("case file %s: line %0d is not a pixel beat", path, position));
        return 0;
      end
      pixel_words.push_back(file_words[position][255:0]);
    end
    return set;
  endfunction

  // COMPOSITOR DRIVER

  logic [255:0] pixel_queue_data[$];
  bit pixel_queue_sof[$];
  bit pixel_flush = 1'b0;
  int gap_percent = 0;
  int gap_longest = 1;
  int gap_left = 0;
  longint beats_taken = 0;
  longint sof_taken = 0;

  always @(posedge clk_core) begin
    if (pixel_flush) begin
      pixel_flush = 1'b0;
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      gap_left = 0;
    end
    else begin
      if (pix_valid && old_pix_ready === 1'b1) begin
        beats_taken++;
        if (pix_sof)
          sof_taken++;
        void'(pixel_queue_data.pop_front());
        void'(pixel_queue_sof.pop_front());
      end
      if (!pix_valid || old_pix_ready === 1'b1) begin
        if (pixel_queue_data.size() > 0 && gap_left == 0) begin
          pix_valid <= 1'b1;
          pix_data <= pixel_queue_data[0];
          pix_sof <= pixel_queue_sof[0];
          if (gap_percent > 0 && chance(gap_percent, DRIVER_STREAM))
            gap_left = random_range(1, gap_longest, DRIVER_STREAM);
        end
        else begin
          pix_valid <= 1'b0;
          pix_sof <= 1'b0;
          pix_data <= {8{random_word(DRIVER_STREAM)}};
          if (gap_left > 0)
            gap_left--;
        end
      end
    end
  end

  function automatic void push_beats(int set, int beats, bit sof);
    int first;
    first = set_first_pixel[set];
    for (int beat = 0; beat < beats; beat++) begin
      pixel_queue_data.push_back(pixel_words[first + beat % (16 * set_tiles[set])]);
      pixel_queue_sof.push_back(sof && beat == 0);
    end
  endfunction

  function automatic void flush_pixels();
    pixel_queue_data.delete();
    pixel_queue_sof.delete();
    pixel_flush = 1'b1;
  endfunction

  // AXI WRITE SLAVE

  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_valid_percent = 100;
  int b_delay_longest = 0;
  int error_percent = 0;
  longint stall_until = 0;

  logic awready_flop = 1'b0;
  logic wready_flop = 1'b0;
  logic bvalid_flop = 1'b0;
  logic [1:0] bresp_flop = OKAY;

  // The slave is reset with rst_core_n, so its handshakes stop at the pin
  assign axi_awready = awready_flop & rst_core_n;
  assign axi_wready = wready_flop & rst_core_n;
  assign axi_bvalid = bvalid_flop & rst_core_n;
  assign axi_bresp = bresp_flop;

  int aw_unpaired = 0;
  int w_unpaired = 0;
  int w_beats_open = 0;
  logic [1:0] b_response_queue[$];
  longint b_due_queue[$];
  longint aw_accepted = 0;
  longint w_beats = 0;
  longint b_taken_count = 0;
  longint b_errors = 0;
  longint outstanding = 0;
  longint aw_total = 0;
  longint w_total = 0;
  longint b_total = 0;

  always @(posedge clk_core) begin
    bit b_taken;
    if (!rst_core_n) begin
      aw_unpaired = 0;
      w_unpaired = 0;
      w_beats_open = 0;
      b_response_queue.delete();
      b_due_queue.delete();
      outstanding = 0;
      awready_flop <= 1'b0;
      wready_flop <= 1'b0;
      bvalid_flop <= 1'b0;
    end
    else if (!failed) begin
      if (old_axi_awvalid === 1'b1 && axi_awready) begin
        aw_unpaired++;
        outstanding++;
        aw_total++;
      end
      if (old_axi_wvalid === 1'b1 && axi_wready) begin
        w_total++;
        w_beats_open++;
        if (old_axi_wlast === 1'b1) begin
          w_unpaired++;
          w_beats_open = 0;
        end
        else if (w_beats_open > 16)
          fail("W burst longer than 16 beats without wlast");
      end
      b_taken = axi_bvalid && old_axi_bready === 1'b1;
      if (b_taken) begin
        void'(b_response_queue.pop_front());
        void'(b_due_queue.pop_front());
        outstanding--;
        b_total++;
      end
      while (aw_unpaired > 0 && w_unpaired > 0) begin
        aw_unpaired--;
        w_unpaired--;
        if (chance(error_percent, SLAVE_STREAM)) begin
          b_response_queue.push_back(chance(50, SLAVE_STREAM) ? SLVERR : DECERR);
          b_errors++;
        end
        else
          b_response_queue.push_back(OKAY);
        b_due_queue.push_back(core_cycle + 1 + random_range(0, b_delay_longest, SLAVE_STREAM));
      end

      awready_flop <= core_cycle >= stall_until && chance(aw_ready_percent, SLAVE_STREAM);
      wready_flop <= core_cycle >= stall_until && chance(w_ready_percent, SLAVE_STREAM);
      if (!bvalid_flop || b_taken) begin
        if (b_response_queue.size() > 0 && core_cycle >= b_due_queue[0] && core_cycle >= stall_until
            && chance(b_valid_percent, SLAVE_STREAM)) begin
          bvalid_flop <= 1'b1;
          bresp_flop <= b_response_queue[0];
        end
        else
          bvalid_flop <= 1'b0;
      end
    end
  end

  function automatic bit slave_idle();
    return aw_unpaired == 0 && w_unpaired == 0 && w_beats_open == 0 && b_response_queue.size() == 0 && outstanding == 0;
  endfunction

  function automatic void slave_mode(int aw_percent, int w_percent, int b_percent, int b_delay);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    b_valid_percent = b_percent;
    b_delay_longest = b_delay;
  endfunction

  // AHB-LITE MASTER

  // The master drives and samples at falling edges, half a cycle away from the slave's edge
  logic [31:0] bus_read_data;
  bit bus_error;
  longint bus_address_cycle;   // fabric_cycle just after the edge that took the address
  longint transfers = 0;
  longint transfers_refused = 0;

  task automatic ahb_next_edge();
    @(posedge clk_fabric);
    @(negedge clk_fabric);
  endtask

  task automatic ahb(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    int cycles;
    bit ready;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    cycles = 0;
    do begin
      ready = ahb_hready === 1'b1;
      ahb_next_edge();
      if (++cycles > 200) begin
        fail($sformatf("AHB address phase to %02h not taken after 200 cycles", address));
        return;
      end
    end while (!ready);
    bus_address_cycle = fabric_cycle;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : random_word(TEST_STREAM);
    cycles = 0;
    do begin
      ready = ahb_hready === 1'b1;
      bus_error = old_ahb_hresp === 1'b1;
      bus_read_data = old_ahb_hrdata;
      ahb_next_edge();
      if (++cycles > 200) begin
        fail($sformatf("AHB transfer to %02h has no response after 200 cycles", address));
        return;
      end
    end while (!ready);
    transfers++;
    if (bus_error)
      transfers_refused++;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    ahb(1'b1, address, data);
  endtask

  task automatic reg_read(logic [7:0] address);
    ahb(1'b0, address, 32'h0);
  endtask

  // SETTINGS

  logic [39:0] buffer_frame [4] = '{40'h5C_1234_5600, 40'h07_FEDC_BA00, 40'h2F_FFFF_E000, 40'h00_0040_0000};
  logic [39:0] buffer_header [4] = '{40'hA3_89AB_CDE0, 40'h6E_0246_8AC0, 40'h44_FFFF_FFE0, 40'h00_0080_0000};

  task automatic write_settings(int buffer, int tiles);
    reg_write(CTRL, 32'h1);
    reg_write(FRAME_BASE, buffer_frame[buffer][31:0]);
    reg_write(FRAME_BASE_H, 32'(buffer_frame[buffer][39:32]));
    reg_write(HEADER_BASE, buffer_header[buffer][31:0]);
    reg_write(HEADER_BASE_H, 32'(buffer_header[buffer][39:32]));
    reg_write(TILES, 32'(tiles));
  endtask

  task automatic wait_ready();
    int polls;
    polls = 0;
    bus_read_data = '0;
    while (!failed) begin
      reg_read(COMMIT);
      if (bus_read_data[0] === 1'b0) begin
        reg_read(STATUS);
        if (bus_read_data[0] === 1'b1)
          return;
      end
      if (++polls > 300)
        fail("the core did not take the settings");
    end
  endtask

  task automatic configure(int buffer, int tiles);
    write_settings(buffer, tiles);
    reg_write(IRQ_ENABLE, 32'h3);
    reg_write(COMMIT, 32'h1);
    wait_ready();
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((pixel_queue_data.size() > 0 || pix_valid || !slave_idle() || old_axi_awvalid === 1'b1
            || old_axi_wvalid === 1'b1) && !failed) begin
      @(posedge clk_core);
      if (++waited > limit)
        fail($sformatf("not quiet after %0d cycles: %0d beats to send, %0d bursts outstanding", limit,
                       pixel_queue_data.size(), outstanding));
    end
    repeat (60) @(posedge clk_core);
  endtask

  // RESETS

  int core_resets = 0;
  int frames_offered = 0;
  int fabric_resets = 0;
  int both_resets = 0;

  // Once pix_ready is low the queue is dropped and a new frame is offered, so
  // that its pix_sof beat is there in the first clock that pix_ready is high.
  task automatic core_reset_pulse(int set);
    longint fall;
    fall = clear_of_edges(now_ps() + 1);
    wait_until_ps(fall);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    flush_pixels();
    push_beats(set, 16 * set_tiles[set], 1'b1);
    frames_offered++;
    wait_until_ps(clear_of_edges(fall + core_reset_min_ps));
    rst_core_n = 1'b1;
  endtask

  // The pin falls early in the high phase of clk_fabric, so that a transfer
  // can still be sampled at edge 1 after the fall. The rise, one minimum
  // length later, then also comes before the falling edge, which a transfer
  // at edge 1 after the rise needs.
  task automatic fabric_reset_pulse();
    longint fall;
    do begin
      @(posedge clk_fabric);
      fall = clear_of_edges(now_ps() + 100);
    end while (fall - now_ps() > fabric_high_ps / 2);
    wait_until_ps(fall);
    rst_fabric_n = 1'b0;
    fabric_fall_cycle = fabric_cycle;
    wait_until_ps(clear_of_edges(fall + fabric_reset_min_ps));
    rst_fabric_n = 1'b1;
    fabric_rise_cycle = fabric_cycle;
    fabric_rise_count++;
    if (fabric_rise_cycle - fabric_fall_cycle != 4)
      fail($sformatf("bench: rst_fabric_n was low on %0d clk_fabric edges, not the 4 of its minimum length",
                     fabric_rise_cycle - fabric_fall_cycle));
  endtask

  // A transfer at edge 1 or 2 after the fall is in progress as the slave
  // enters reset. Edge 3 after the rise is the first that the slave accepts,
  // and edges 1 and 2 are refused.
  task automatic fabric_reset_with_transfers(int fall_edge, int rise_edge, logic [7:0] address);
    int rises;
    rises = fabric_rise_count;
    fork
      fabric_reset_pulse();
      begin
        if (fall_edge > 0) begin
          @(negedge rst_fabric_n);
          repeat (fall_edge - 1) @(posedge clk_fabric);
          reg_read(STATUS);
          if (bus_address_cycle - fabric_fall_cycle != fall_edge)
            fail($sformatf("bench: transfer sampled at edge %0d after the fabric pin fell, not %0d",
                           bus_address_cycle - fabric_fall_cycle, fall_edge));
        end
        wait (fabric_rise_count > rises);
        repeat (rise_edge - 1) @(posedge clk_fabric);
        reg_read(address);
        if (bus_address_cycle - fabric_rise_cycle != rise_edge)
          fail($sformatf("bench: transfer sampled at edge %0d after the fabric pin rose, not %0d",
                         bus_address_cycle - fabric_rise_cycle, rise_edge));
      end
    join
  endtask

  task automatic both_resets_pulse(int set, int rise_edge);
    int skew;
    skew = random_range(0, 3000);
    fork
      core_reset_pulse(set);
      begin
        #(skew * 1ps);
        fabric_reset_with_transfers(0, rise_edge, CTRL);
      end
    join
  endtask

  // Power-up, rst_core_n rising no earlier than rst_fabric_n
  task automatic start_up();
    wait_until_ps(clear_of_edges(20 * fabric_period_ps + random_range(0, 2000)));
    rst_fabric_n = 1'b1;
    fabric_rise_cycle = fabric_cycle;
    wait_until_ps(clear_of_edges(40 * core_period_ps + 2 * fabric_period_ps + random_range(0, 2000)));
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    repeat (4) @(posedge clk_core);
  endtask

  // TEST

  localparam int SET_HEAVY_A = 0;
  localparam int SET_HEAVY_B = 1;
  localparam int SET_MIXED = 2;
  localparam int SET_NOISE = 3;
  localparam int SET_SMALL_A = 4;
  localparam int SET_CODING = 5;
  localparam int SET_NOISE_LONG = 6;
  string set_files [7] = '{"heavy_a", "heavy_b", "mixed", "noise", "small_a", "coding", "noise_long"};

  // A frame short of its last beats ends at the next pix_sof, and its cut
  // tile is filled with zero beats, coded and dropped
  task automatic offer_frame(int set, int tiles, int short_beats = 0);
    push_beats(set, 16 * tiles - short_beats, 1'b1);
    frames_offered++;
  endtask

  task automatic traffic_mode();
    case (random_range(0, 3))
      0: begin
        slave_mode(100, 100, 100, 0);
        gap_percent = 0;
      end
      1: begin
        slave_mode(random_range(40, 90), random_range(40, 90), random_range(50, 100), random_range(0, 40));
        gap_percent = 0;
      end
      2: begin
        slave_mode(random_range(25, 100), random_range(25, 100), random_range(30, 100), random_range(0, 200));
        gap_percent = random_range(5, 40);
        gap_longest = random_range(1, 8);
      end
      default: begin
        slave_mode(100, random_range(60, 95), 100, 190);
        gap_percent = random_range(0, 10);
        gap_longest = 2;
      end
    endcase
  endtask

  task automatic test_lockstep();
    int event_order [6] = '{0, 1, 2, 0, 2, 1};
    int event_kind;
    int set;
    int tiles;
    int buffer;
    int rise_edge;
    int fall_edge;
    error_percent = 3;
    start_up();
    configure(0, 64);
    traffic_mode();
    offer_frame(SET_HEAVY_A, 64);
    wait_quiet(40000);

    for (int round = 0; round < rounds && !failed; round++) begin
      traffic_mode();
      case (random_range(0, 5))
        0: begin set = SET_HEAVY_A; tiles = 128; end
        1: begin set = SET_HEAVY_B; tiles = 96; end
        2: begin set = SET_MIXED; tiles = 32; end
        3: begin set = SET_NOISE; tiles = 24; end
        4: begin set = SET_CODING; tiles = 72; end
        default: begin set = SET_NOISE_LONG; tiles = 40; end
      endcase
      buffer = random_range(0, 3);

      // A frame under its own settings, with the next commit made while it streams
      configure(buffer, tiles);
      offer_frame(set, tiles, chance(30) ? random_range(1, 15) : 0);
      repeat (random_range(50, 400)) @(posedge clk_core);
      write_settings(buffer ^ 1, 16);
      reg_write(COMMIT, 32'h1);

      // A long stall of the NoC backs the lanes up until one holds the
      // distributor with a full input FIFO. The frame then goes on, so that
      // the tiles that waited there are written before the reset below.
      if (round % 2 == 0) begin
        stall_until = core_cycle + random_range(700, 1500);
        wait (core_cycle >= stall_until);
        repeat (random_range(100, 600)) @(posedge clk_core);
      end
      else if (chance(50))
        stall_until = core_cycle + random_range(50, 400);

      // A reset in mid-traffic
      offer_frame(SET_SMALL_A, 16);
      repeat (random_range(20, 400)) @(posedge clk_core);
      event_kind = event_order[(round + seed) % 6];
      rise_edge = (fabric_resets + both_resets) % 3 == 1 ? random_range(1, 2) : 3;
      fall_edge = random_range(0, 2);

      // The master idles a cycle between transfers, and one sampled at edge 2
      // after the fall ends at edge 4, so it leaves no room for edge 1 after the rise
      if (fall_edge == 2 && rise_edge == 1)
        fall_edge = 1;
      case (event_kind)
        0: begin
          core_reset_pulse(SET_MIXED);
          reg_read(STATUS);
          core_resets++;
          $display("note: round %0d, core reset alone at core cycle %0d", round, core_cycle);
        end
        1: begin
          fabric_reset_with_transfers(fall_edge, rise_edge, CTRL);
          fabric_resets++;
          $display("note: round %0d, fabric reset alone, transfers at edge %0d after the fall and %0d after the rise",
                   round, fall_edge, rise_edge);
        end
        default: begin
          both_resets_pulse(SET_MIXED, rise_edge);
          both_resets++;
          $display("note: round %0d, both resets, a transfer at edge %0d after the fabric rise", round, rise_edge);
        end
      endcase

      // Settings again for the frames after the reset
      configure(random_range(0, 3), 32);
      offer_frame(SET_MIXED, 32);
      wait_quiet(60000);
      reg_read(STATUS);
      reg_read(IRQ_STATUS);
      reg_write(IRQ_STATUS, 32'h3);
      reg_read(8'h28);
    end

    if (failed)
      return;
    $display("compared %0d clk_core and %0d clk_fabric cycles", core_compared, fabric_compared);
    $display("%0d beats in (%0d pix_sof) of %0d frames offered; %0d AW, %0d W beats, %0d B (%0d errors)", beats_taken,
             sof_taken, frames_offered, aw_total, w_total, b_total, b_errors);
    $display("%0d AHB transfers, %0d answered ERROR; resets: %0d core, %0d fabric, %0d both", transfers,
             transfers_refused, core_resets, fabric_resets, both_resets);
    if (aw_total < 100 || w_total < 1000 || b_total < 100 || transfers < 50)
      fail("too little traffic to compare");
    if (core_resets == 0 || fabric_resets == 0 || both_resets == 0)
      fail("not every kind of reset was applied");
    $display("LOCKSTEP PASS");
    $finish;
  endtask

  // RUN

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ (64'(stream + 1) << 40);
      void'(random_word(stream));
    end

    core_period_ps = longint'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
    fabric_high_ps = fabric_period_ps / 2;
    fabric_low_ps = fabric_period_ps - fabric_high_ps;
    fabric_offset_ps = 100 + random_range(0, int'(fabric_period_ps) - 200);
    core_reset_min_ps = (4 * core_period_ps > 2 * fabric_period_ps ? 4 * core_period_ps : 2 * fabric_period_ps) + 1;
    fabric_reset_min_ps = (4 * fabric_period_ps > 2 * core_period_ps ? 4 * fabric_period_ps : 2 * core_period_ps) + 1;
    $display("lockstep seed %0d, %0d rounds, clk_core %0d ps, clk_fabric %0d ps from %0d ps, ahb_hready %s", seed, rounds,
             core_period_ps, fabric_period_ps, fabric_offset_ps,
             string'(hready_tied ? "tied to ahb_hreadyout" : "from the bus with a default slave"));
    foreach (set_files[index])
      void'(load_set(set_files[index]));

    fork
      forever begin
        #(core_low_ps * 1ps) clk_core = 1'b1;
        #(core_high_ps * 1ps) clk_core = 1'b0;
      end
      begin
        #(fabric_offset_ps * 1ps);
        forever begin
          clk_fabric = 1'b1;
          #(fabric_high_ps * 1ps) clk_fabric = 1'b0;
          #(fabric_low_ps * 1ps);
        end
      end
    join_none

    test_lockstep();
  end

endmodule
