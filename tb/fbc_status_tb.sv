`timescale 1ps/1ps

// Top-level testbench that reads STATUS back to back across core resets at varied clock phases.
module fbc_status_tb;

  // Register addresses
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] FRAME_BASE = 8'h04;
  localparam logic [7:0] FRAME_BASE_H = 8'h08;
  localparam logic [7:0] HEADER_BASE = 8'h0C;
  localparam logic [7:0] HEADER_BASE_H = 8'h10;
  localparam logic [7:0] TILES = 8'h14;
  localparam logic [7:0] COMMIT = 8'h18;
  localparam logic [7:0] STATUS = 8'h1C;

  localparam logic [39:0] FRAME_ADDRESS = 40'h3A_5A5A_4200;
  localparam logic [39:0] HEADER_ADDRESS = 40'h0C_0F0F_10E0;
  localparam int FRAME_TILES = 2;
  localparam int RESET_FABRIC_CYCLES = 12;
  localparam int READ_PHASES = 16;        // bins over the two fabric cycles of one read
  localparam int CORE_PHASES = 8;
  localparam longint EDGE_CLEARANCE_PS = 40;
  localparam int FAULTS_SHOWN = 20;

  // RUN OPTIONS

  int seed = 1;
  int resets = 48;
  real core_period_ns = 0.909;
  real fabric_period_ns = 2.5;
  longint watchdog_fabric_cycles = 400000;

  // CLOCKS AND RESETS

  /* verilator lint_off ZERODLY */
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
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // DESIGN PORTS

  logic [255:0] pix_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_sof = 1'b0;
  logic         pix_ready;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   axi_awlen;              // not checked here
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         ahb_irq;
  /* verilator lint_on UNUSEDSIGNAL */

  // HREADY follows the slave in a data phase that selected it, as a bus multiplexer with a default slave drives it
  logic ahb_data_phase = 1'b0;

  always @(posedge clk_fabric)
    if (ahb_hready === 1'b1)
      ahb_data_phase <= ahb_hsel;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  // The scan ports take their width from the design's lane count, which the bench does not name.
  fbc_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_ready     (pix_ready),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awid      (axi_awid),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // VERDICT
  /* verilator lint_off BLKSEQ */

  int faults = 0;
  int ready_low_faults = 0;
  bit stopped = 1'b0;

  function automatic void fault(string message);
    faults++;
    if (faults <= FAULTS_SHOWN)
      $display("STATUS FAULT: %s (at %0.3f ns)", message, now_ns());
  endfunction

  // A fault of the sequence itself ends the run, because later reads would judge nothing.
  function automatic void stop(string message);
    if (!stopped) begin
      stopped = 1'b1;
      $display("BENCH FAIL: %s (at %0.3f ns, after %0d faults)", message, now_ns(), faults);
      $error("status testbench stopped");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // Own generators, so that a seed gives the same stimulus in every simulator

  localparam int TEST_STREAM = 0;
  localparam int SLAVE_STREAM = 1;

  logic [63:0] random_state [2];

  function automatic int unsigned random_word(int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream][31:0];
  endfunction

  function automatic int random_range(int low, int high, int stream = TEST_STREAM);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  // TIME

  // Time is kept in picoseconds, because Verilator rounds a product of $realtime to whole nanoseconds
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic real now_ns();
    return real'($time) / 1000.0;
  endfunction

  task automatic wait_until_ps(longint moment);
    longint now;
    now = now_ps();
    if (moment > now)
      #((moment - now) * 1ps);
  endtask

  function automatic longint edge_distance(longint moment, longint first, longint period);
    longint rest;
    if (moment <= first)
      return first - moment;
    rest = (moment - first) % period;
    return rest < period - rest ? rest : period - rest;
  endfunction

  // Pin changes stay clear of both clocks' rising edges, where the order of events would be a race
  function automatic bit clear_of_edges(longint moment);
    return edge_distance(moment, core_low_ps, core_period_ps) >= EDGE_CLEARANCE_PS
           && edge_distance(moment, fabric_offset_ps, fabric_period_ps) >= EDGE_CLEARANCE_PS;
  endfunction

  function automatic longint clear_after(longint moment);
    while (!clear_of_edges(moment))
      moment += 10;
    return moment;
  endfunction

  // The nearest clear moment from low up to high, so that a fall keeps its phase bin
  function automatic longint clear_between(longint moment, longint low, longint high);
    for (longint step = 0; step < high - low; step += 10) begin
      if (moment + step < high && clear_of_edges(moment + step))
        return moment + step;
      if (moment - step >= low && clear_of_edges(moment - step))
        return moment - step;
    end
    return clear_after(moment);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_cycle > watchdog_fabric_cycles)
      stop($sformatf("watchdog: still running after %0d fabric cycles", watchdog_fabric_cycles));
  end

  // COMPOSITOR

  logic [255:0] beat_queue [$];
  bit sof_queue [$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_queue.delete();
      sof_queue.delete();
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
    end
    else begin
      if (pix_valid && pix_ready) begin
        void'(beat_queue.pop_front());
        void'(sof_queue.pop_front());
      end
      if (beat_queue.size() > 0) begin
        pix_valid <= 1'b1;
        pix_data <= beat_queue[0];
        pix_sof <= sof_queue[0];
      end
      else begin
        pix_valid <= 1'b0;
        pix_sof <= 1'b0;
      end
    end
  end

  // Any content will do, so the beats are random
  function automatic void push_frame();
    logic [255:0] beat;
    for (int index = 0; index < 16 * FRAME_TILES; index++) begin
      for (int word = 0; word < 8; word++)
        beat[32 * word +: 32] = random_word(TEST_STREAM);
      beat_queue.push_back(beat);
      sof_queue.push_back(index == 0);
    end
  endfunction

  // NOC WRITE SLAVE
  // Reset with rst_core_n. AW and W are always ready, and each B comes 2 to 8 clocks after its burst.

  logic b_valid_flop = 1'b0;

  assign axi_awready = rst_core_n;
  assign axi_wready = rst_core_n;
  assign axi_bvalid = b_valid_flop & rst_core_n;
  assign axi_bresp = 2'b00;

  logic [39:0] aw_queue [$];
  int w_bursts = 0;
  longint b_due_queue [$];
  bit b_header_queue [$];
  int frames_written = 0;                 // B of a frame's header burst, since the last core reset

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      aw_queue.delete();
      b_due_queue.delete();
      b_header_queue.delete();
      w_bursts = 0;
      frames_written = 0;
      b_valid_flop <= 1'b0;
    end
    else begin
      if (axi_awvalid && axi_awready)
        aw_queue.push_back(axi_awaddr);
      if (axi_wvalid && axi_wready && axi_wlast)
        w_bursts++;
      while (aw_queue.size() > 0 && w_bursts > 0) begin
        b_header_queue.push_back(aw_queue.pop_front() == HEADER_ADDRESS);
        b_due_queue.push_back(core_cycle + random_range(2, 8, SLAVE_STREAM));
        w_bursts--;
      end
      if (b_valid_flop && axi_bready) begin
        if (b_header_queue.pop_front())
          frames_written++;
        void'(b_due_queue.pop_front());
      end
      if (!b_valid_flop || axi_bready)
        b_valid_flop <= b_due_queue.size() > 0 && core_cycle >= b_due_queue[0];
    end
  end

  // STATUS RULES
  // Reads run through three states around each core reset. Before the pin falls and once the new epoch's
  // CORE_READY has been read, a read shows CORE_READY 1 and a frame count no higher than the frames
  // written. After the fall, a read may still show the old epoch's value until the first read of
  // CORE_READY 0. From then on every read with CORE_READY 0 shows zero counts, and the first read with
  // CORE_READY 1 starts the new epoch.

  localparam int STATE_RUNNING = 0;
  localparam int STATE_FALLING = 1;
  localparam int STATE_LOW = 2;

  int state = STATE_LOW;
  bit committed = 1'b0;
  logic [31:0] old_value;
  longint fall_ps = 0;
  int last_frames = 0;
  int reads = 0;
  int ready_low_reads = 0;
  int reset_index = 0;
  int reset_low_reads = 0;               // in the latest core reset
  int resets_low_reads = 0;              // in all core resets
  real first_low_ns = -1.0;
  real last_low_ns = -1.0;
  real first_fault_ns = -1.0;
  real last_fault_ns = -1.0;

  function automatic string epoch_note();
    return reset_index == 0 ? "before the first core reset" : $sformatf("after core reset %0d", reset_index);
  endfunction

  function automatic void note_low(real since_ns);
    if (first_low_ns < 0.0 || since_ns < first_low_ns)
      first_low_ns = since_ns;
    if (since_ns > last_low_ns)
      last_low_ns = since_ns;
  endfunction

  function automatic void check_running(logic [31:0] value, string when);
    int frames;
    frames = int'(value[31:16]);
    if (value[0] !== 1'b1) begin
      fault($sformatf("STATUS reads %08h, CORE_READY 0 with no core reset, %s", value, when));
      return;
    end
    if (value[15:8] != 8'd0)
      fault($sformatf("STATUS reads %08h, ERROR_COUNT %0d with every B OKAY, %s", value, value[15:8], when));
    if (frames < last_frames || frames > frames_written)
      fault($sformatf("STATUS reads %08h, FRAME_COUNT %0d after %0d with %0d frames written, %s", value, frames,
                      last_frames, frames_written, when));
    last_frames = frames;
  endfunction

  function automatic void check_read(logic [31:0] value, longint end_ps);
    real since_ns;
    reads++;
    since_ns = real'(end_ps - fall_ps) / 1000.0;
    if ($isunknown(value)) begin
      fault($sformatf("STATUS reads %08h with unknown bits, %s", value, epoch_note()));
      return;
    end
    if (value[7:1] != 7'd0)
      fault($sformatf("STATUS reads %08h with bits 7:1 set, %s", value, epoch_note()));
    if (value[0] == 1'b0) begin
      ready_low_reads++;
      if (value[31:8] != 24'd0) begin
        ready_low_faults++;
        if (first_fault_ns < 0.0 || since_ns < first_fault_ns)
          first_fault_ns = since_ns;
        if (since_ns > last_fault_ns)
          last_fault_ns = since_ns;
        fault($sformatf("STATUS reads %08h, CORE_READY 0 with FRAME_COUNT %0d and ERROR_COUNT %0d, %s", value,
                        value[31:16], value[15:8], reset_index == 0 ? "before the first core reset"
                        : $sformatf("%0.3f ns after rst_core_n fell in core reset %0d", since_ns, reset_index)));
      end
    end
    case (state)
      STATE_RUNNING:
        check_running(value, epoch_note());
      STATE_FALLING:
        if (value[0] == 1'b0) begin
          state = STATE_LOW;
          reset_low_reads++;
          resets_low_reads++;
          note_low(since_ns);
        end
        else if (value !== old_value)
          fault($sformatf("STATUS reads %08h %0.3f ns into core reset %0d before any read of CORE_READY 0, not the old %08h",
                          value, since_ns, reset_index, old_value));
      default:
        if (value[0] == 1'b0) begin
          reset_low_reads++;
          resets_low_reads += reset_index > 0 ? 1 : 0;
        end
        else if (committed) begin
          state = STATE_RUNNING;
          last_frames = 0;
          check_running(value, reset_index == 0 ? "at the first CORE_READY after the commit"
                               : $sformatf("at the first CORE_READY after core reset %0d", reset_index));
        end
        else
          fault($sformatf("STATUS reads %08h, CORE_READY 1 before the first commit", value));
    endcase
  endfunction

  // AHB-LITE MASTER
  // Transfers are NONSEQ, driven and sampled at falling edges, half a period away from the slave's edge. With
  // no write queued the master reads STATUS back to back, so the next address phase waits on the bus through
  // each read's wait state.

  bit write_queue [$];
  logic [7:0] address_queue [$];
  logic [31:0] data_queue [$];
  bit reading = 1'b0;
  event read_started;
  longint read_start_ps = 0;

  initial begin : bus
    bit taken;
    bit open;
    bit open_write;
    logic [7:0] open_address;
    logic [31:0] open_data;
    int waits;
    taken = 1'b1;
    open = 1'b0;
    waits = 0;
    forever begin
      @(negedge clk_fabric);

      // Next address phase, and the write data of the one just taken
      if (taken) begin
        if (open && open_write)
          ahb_hwdata = open_data;
        if (address_queue.size() > 0) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = write_queue.pop_front();
          ahb_haddr = address_queue.pop_front();
        end
        else if (reading) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b0;
          ahb_haddr = STATUS;
        end
        else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
        taken = 1'b0;
      end

      // What the coming edge ends and takes
      if (ahb_hready === 1'b1) begin
        if (open) begin
          if (ahb_hresp !== 1'b0)
            fault($sformatf("AHB %s of %02h answered ERROR", open_write ? "write" : "read", open_address));
          else if (waits != 1)
            fault($sformatf("AHB %s of %02h took %0d wait states", open_write ? "write" : "read", open_address, waits));
          else if (!open_write && open_address == STATUS)
            check_read(ahb_hrdata, now_ps() + fabric_low_ps);
        end
        open = ahb_hsel && ahb_htrans == 2'b10;
        open_write = ahb_hwrite;
        open_address = ahb_haddr;
        if (open && open_write)
          open_data = data_queue.pop_front();
        waits = 0;
        taken = 1'b1;
        if (open && !open_write && open_address == STATUS) begin
          read_start_ps = now_ps() + fabric_low_ps;
          -> read_started;
        end
      end
      else if (open) begin
        waits++;
        if (ahb_hresp !== 1'b0)
          fault($sformatf("AHB %s of %02h answered ERROR", open_write ? "write" : "read", open_address));
      end
    end
  end

  function automatic void queue_write(logic [7:0] address, logic [31:0] data);
    write_queue.push_back(1'b1);
    address_queue.push_back(address);
    data_queue.push_back(data);
  endfunction

  // SEQUENCE

  int read_phase_hits [READ_PHASES];
  int core_phase_hits [CORE_PHASES];
  int read_order [READ_PHASES];

  task automatic wait_reads(int count);
    repeat (count) @(read_started);
  endtask

  task automatic wait_running(string what);
    longint limit;
    limit = fabric_cycle + 2000;
    while (state != STATE_RUNNING) begin
      @(posedge clk_fabric);
      if (fabric_cycle > limit)
        stop($sformatf("no read of CORE_READY 1 within 2000 fabric cycles %s", what));
    end
  endtask

  task automatic send_frames(int count);
    longint limit;
    for (int frame = 0; frame < count; frame++)
      push_frame();
    limit = core_cycle + 4000 * count;
    while (frames_written < count || last_frames < count || state != STATE_RUNNING) begin
      @(posedge clk_core);
      if (core_cycle > limit)
        stop($sformatf("%0d frames written and FRAME_COUNT %0d read within %0d core clocks, %0d expected", frames_written,
                       last_frames, 4000 * count, count));
    end
  endtask

  // The fall lands at a phase of the read that steps through all bins over the resets, and so at varied
  // phases of both clocks.
  task automatic core_reset();
    int bin;
    longint start;
    longint fall;
    longint rise;

    // A clk_core edge can coincide with the bus process's falling edge of clk_fabric, so the read count starts
    // from a rising edge of clk_fabric.
    @(posedge clk_fabric);
    wait_reads(random_range(1, 4));
    @(read_started);
    start = read_start_ps;
    bin = read_order[reset_index % READ_PHASES];
    fall = start + (2 * fabric_period_ps * bin + random_range(0, int'(2 * fabric_period_ps) - 1)) / READ_PHASES;
    fall = clear_between(fall, start + (2 * fabric_period_ps * bin + READ_PHASES - 1) / READ_PHASES,
                         start + 2 * fabric_period_ps * (bin + 1) / READ_PHASES);
    wait_until_ps(fall);

    if (last_frames == 0 || state != STATE_RUNNING)
      stop($sformatf("core reset %0d would come with STATUS at zero counts", reset_index + 1));
    reset_index++;
    read_phase_hits[((fall - start) * READ_PHASES / (2 * fabric_period_ps)) % READ_PHASES]++;
    core_phase_hits[((fall - core_low_ps) % core_period_ps) * CORE_PHASES / core_period_ps]++;
    old_value = {16'(last_frames), 8'd0, 8'd1};
    fall_ps = fall;
    reset_low_reads = 0;
    state = STATE_FALLING;
    rst_core_n = 1'b0;

    rise = fall + RESET_FABRIC_CYCLES * fabric_period_ps + random_range(0, int'(fabric_period_ps));
    wait_until_ps(clear_after(rise));
    rst_core_n = 1'b1;
    wait_running($sformatf("after core reset %0d", reset_index));
    if (reset_low_reads == 0)
      fault($sformatf("no read showed CORE_READY 0 in core reset %0d", reset_index));
  endtask

  task automatic finish();
    int read_bins;
    int core_bins;
    read_bins = 0;
    core_bins = 0;
    foreach (read_phase_hits[bin])
      read_bins += read_phase_hits[bin] > 0 ? 1 : 0;
    foreach (core_phase_hits[bin])
      core_bins += core_phase_hits[bin] > 0 ? 1 : 0;
    reading = 1'b0;
    $display("status reads: %0d core resets, %0d reads, %0d with CORE_READY 0, %0d faults, %0d with CORE_READY 0 and nonzero counts; falls in %0d of %0d read phases and %0d of %0d clk_core phases",
             reset_index, reads, ready_low_reads, faults, ready_low_faults, read_bins, READ_PHASES, core_bins,
             CORE_PHASES);
    if (first_low_ns >= 0.0)
      $display("note: first read of CORE_READY 0 ended %0.3f to %0.3f ns after rst_core_n fell", first_low_ns,
               last_low_ns);
    if (ready_low_faults > 0)
      $display("note: reads of CORE_READY 0 with nonzero counts ended %0.3f to %0.3f ns after rst_core_n fell",
               first_fault_ns, last_fault_ns);
    if (faults > 0) begin
      $display("BENCH FAIL: %0d of %0d STATUS reads broke the rules", faults, reads);
      $error("STATUS rules broken");
    end
    else if (reset_index == 0 || reset_index < resets || resets_low_reads == 0)
      stop($sformatf("nothing to judge: %0d of %0d core resets, %0d reads with CORE_READY 0 in them", reset_index,
                     resets, resets_low_reads));
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // RUN

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
    for (int stream = 0; stream < 2; stream++) begin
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
    $display("seed %0d, clk_core %0d ps, clk_fabric %0d ps from %0d ps, %0d core resets", seed, core_period_ps,
             fabric_period_ps, fabric_offset_ps, resets);

    // Read phase bins in an order of the seed
    foreach (read_order[index])
      read_order[index] = index;
    for (int index = READ_PHASES - 1; index > 0; index--) begin
      int other;
      int held;
      other = random_range(0, index);
      held = read_order[index];
      read_order[index] = read_order[other];
      read_order[other] = held;
    end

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

    // Power-up, with rst_fabric_n rising first
    wait_until_ps(clear_after(20 * fabric_period_ps + random_range(0, 2000)));
    rst_fabric_n = 1'b1;
    wait_until_ps(clear_after(now_ps() + random_range(0, 4000)));
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_fabric);

    // Settings and commit, then STATUS back to back for the rest of the run
    queue_write(CTRL, 32'h1);
    queue_write(FRAME_BASE, FRAME_ADDRESS[31:0]);
    queue_write(FRAME_BASE_H, 32'(FRAME_ADDRESS[39:32]));
    queue_write(HEADER_BASE, HEADER_ADDRESS[31:0]);
    queue_write(HEADER_BASE_H, 32'(HEADER_ADDRESS[39:32]));
    queue_write(TILES, 32'(FRAME_TILES));
    queue_write(COMMIT, 32'h1);
    reading = 1'b1;
    wait (address_queue.size() == 0);
    committed = 1'b1;
    wait_running("after the commit");

    // One or two frames in each epoch, so that the counts are nonzero when the reset comes
    for (int index = 0; index < resets; index++) begin
      send_frames(random_range(1, 2));
      core_reset();
    end
    wait_reads(8);
    finish();
  end

endmodule
