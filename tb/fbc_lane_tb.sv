`timescale 1ns/1ps

// Lane testbench that acts as the top and checks every word against the model's vectors.
module fbc_lane_tb;

  localparam int MAX_TILES = 128;
  localparam int FLITS_PER_TILE = 32;
  localparam int WORDS_PER_TILE = 16;
  localparam int INPUT_CREDITS = 6;
  localparam int CREDIT_TO_SAMPLE = 4;   // credit driven at edge E, word sampled at edge E + 4
  localparam int FLIT_TO_CREDIT = 3;     // flit driven at edge E, credit sampled at edge E + 3 at the earliest
  localparam int START_RESET_EDGES = 8;
  localparam int RESET_EDGES = 4;
  localparam int START_ACCESS_DELAY = 3;
  localparam int IDLE_EDGES_AT_END = 40;
  localparam int QUIET_LIMIT = 2000;
  localparam logic [127:0] FILL_FLIT = {8{16'hBAD0}};
  localparam logic [255:0] FILL_WORD = {16{16'hBAD0}};

  // CLOCK

  real  period_ns;
  real  high_ns;
  logic clk_core;

  task automatic run_clock();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  endtask

  // LANE

  logic         rst_core_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_credit;
  logic         out_ready;
  logic [4:0]   out_size;
  logic         out_raw;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic         out_credit;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  fbc_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_ready  (out_ready),
    .out_size   (out_size),
    .out_raw    (out_raw),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VECTORS

  logic [127:0] flit_table [0:MAX_TILES*FLITS_PER_TILE-1];
  logic [255:0] word_table [0:MAX_TILES*WORDS_PER_TILE-1];
  logic [31:0]  tile_table [0:MAX_TILES-1];   // credit delay in 31:16, raw in 5, size in 4:0
  int           tile_count;

  function automatic int tile_size(input int tile);
    return int'(tile_table[tile][4:0]);
  endfunction

  function automatic logic tile_raw(input int tile);
    return tile_table[tile][5];
  endfunction

  function automatic int tile_delay(input int tile);
    return int'(tile_table[tile][31:16]);
  endfunction

  // RUN SETTINGS

  string       test_name;
  int          seed;
  int unsigned random_state;
  bit          random_traffic;   // gaps on the input, delays and gaps on the credits
  bit          stray_credits;    // credits with nothing published before the last tile
  bit          reset_traffic;    // resets in mid-traffic
  bit          measure;          // prints the cycles per tile
  int          access_delay;     // clocks from the end of a reset in traffic to the first flit

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // BENCH STATE

  int edge_count;
  int edge_limit;
  int last_progress;

  // reset sequence
  bit reset_active;
  bit reset_is_start;
  int reset_edge;
  int reset_length;
  int reset_number;
  int third_reset_edge;

  // input side, as the top's distributor
  int segment_start;
  int send_tile;
  int send_flit;
  int send_from;
  int credits;
  bit credit_capture;
  bit credit_seen;
  int flit_edge [0:7];
  bit flit_fast [0:7];
  bit flit_first [0:7];
  int flit_head;
  int flit_count;
  int flits_sent;

  // output side, as the top's size queue and credit issuer
  int published;
  int publish_tile [0:MAX_TILES-1];
  int publish_edge [0:MAX_TILES-1];
  int publish_delay [0:MAX_TILES-1];
  int grant_index;
  int grant_word;
  int grant_start;
  int received_tiles;
  int words_checked;
  int tiles_checked;

  // credits on their way to words, index 0 driven at this edge
  bit stage_valid [0:CREDIT_TO_SAMPLE];
  bit stage_stray [0:CREDIT_TO_SAMPLE];
  int stage_index [0:CREDIT_TO_SAMPLE];
  int stage_word [0:CREDIT_TO_SAMPLE];

  // stray credits before the held tile
  int stray_phase;
  int stray_edge;
  int strays_given;

  // input gaps
  int input_pause;

  int idle_edges;

  // CHECKS

  task automatic fail(input string text);
    $display("BENCH FAIL test=%s seed=%0d edge=%0d: %s", test_name, seed, edge_count, text);
    $error("%s", text);
    $finish;
  endtask

  function automatic bit pipeline_empty();
    for (int k = 0; k <= CREDIT_TO_SAMPLE; k++)
      if (stage_valid[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_idle_in_reset();
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid is %b while the lane is in reset", out_valid));
    if (out_ready !== 1'b0)
      fail($sformatf("out_ready is %b while the lane is in reset", out_ready));
    if (in_credit !== 1'b0)
      fail($sformatf("in_credit is %b while the lane is in reset", in_credit));
  endtask

  // Each returned credit belongs to the oldest flit still out. With an empty
  // FIFO and a free tile slot it must come back in exactly four clocks.
  task automatic sample_input_credit();
    int age;
    credit_seen = 1'b0;
    if (in_credit === 1'b1) begin
      if (flit_count == 0)
        fail("in_credit with no flit outstanding, more credits than flits sent");
      age = edge_count - flit_edge[flit_head];
      if (age < FLIT_TO_CREDIT)
        fail($sformatf("in_credit %0d clocks after its flit, earlier than the port and credit registers allow", age));
      if (flit_first[flit_head] && age != FLIT_TO_CREDIT)
        fail($sformatf("first credit after reset came %0d clocks after the flit of the first cycle after reset, expected %0d",
                       age + 1, FLIT_TO_CREDIT + 1));
      if (flit_fast[flit_head] && age != FLIT_TO_CREDIT)
        fail($sformatf("credit round trip of %0d clocks for a flit sent to an empty FIFO with a free slot, expected %0d",
                       age + 1, FLIT_TO_CREDIT + 1));
      flit_head = (flit_head + 1) % 8;
      flit_count--;
      credit_seen = 1'b1;
      last_progress = edge_count;
    end
    else if (in_credit !== 1'b0)
      fail($sformatf("in_credit is %b", in_credit));
  endtask

  task automatic sample_output_word();
    int index;
    int tile;
    int word;
    int size;
    for (int k = CREDIT_TO_SAMPLE; k > 0; k--) begin
      stage_valid[k] = stage_valid[k-1];
      stage_stray[k] = stage_stray[k-1];
      stage_index[k] = stage_index[k-1];
      stage_word[k] = stage_word[k-1];
    end
    stage_valid[0] = 1'b0;
    stage_stray[0] = 1'b0;

    index = stage_index[CREDIT_TO_SAMPLE];
    word = stage_word[CREDIT_TO_SAMPLE];
    tile = publish_tile[index];
    if (out_valid === 1'b1) begin
      if (!stage_valid[CREDIT_TO_SAMPLE])
        fail("out_valid with no credit three clocks before");
      if (stage_stray[CREDIT_TO_SAMPLE])
        fail("out_valid for a credit beyond the published words");
      size = tile_size(tile);
      if (out_data !== word_table[tile * WORDS_PER_TILE + word])
        fail($sformatf("tile %0d word %0d of %0d: expected %h got %h", tile, word, size,
                       word_table[tile * WORDS_PER_TILE + word], out_data));
      if (out_last !== (word == size - 1))
        fail($sformatf("tile %0d word %0d of %0d: out_last is %b", tile, word, size, out_last));
      words_checked++;
      last_progress = edge_count;
      if (word == size - 1) begin
        received_tiles++;
        tiles_checked++;
      end
    end
    else if (out_valid === 1'b0) begin
      if (stage_valid[CREDIT_TO_SAMPLE] && !stage_stray[CREDIT_TO_SAMPLE])
        fail($sformatf("missing word: tile %0d word %0d, credited three clocks before", tile, word));
    end
    else
      fail($sformatf("out_valid is %b", out_valid));
  endtask

  task automatic sample_publish();
    int tile;
    int roll;
    if (out_ready === 1'b1) begin
      tile = segment_start + published;
      if (tile >= send_tile)
        fail($sformatf("out_ready for tile %0d, whose flits are not all sent", tile));
      if (published - received_tiles >= 2)
        fail($sformatf("tile %0d published while tiles %0d and %0d are not yet sent in full",
                       tile, segment_start + received_tiles, segment_start + received_tiles + 1));
      if (out_size !== 5'(tile_size(tile)) || out_raw !== tile_raw(tile))
        fail($sformatf("tile %0d: expected out_size %0d out_raw %0d, got %0d and %b",
                       tile, tile_size(tile), tile_raw(tile), out_size, out_raw));
      publish_tile[published] = tile;
      publish_edge[published] = edge_count;
      publish_delay[published] = tile_delay(tile);
      if (random_traffic) begin
        roll = int'(next_random() % 100);
        if (roll < 60)
          publish_delay[published] = int'(next_random() % 4);
        else if (roll < 85)
          publish_delay[published] = int'(next_random() % 40);
        else
          publish_delay[published] = 100 + int'(next_random() % 300);
      end
      published++;
      last_progress = edge_count;
    end
    else if (out_ready !== 1'b0)
      fail($sformatf("out_ready is %b", out_ready));
  endtask

  // RESET

  task automatic start_reset();
    rst_core_n <= 1'b0;
    reset_active = 1'b1;
    reset_edge = edge_count;
    reset_length = RESET_EDGES;
    reset_number++;
    $display("reset %0d at edge %0d: tile %0d flit %0d in, %0d of %0d published tiles received, credit %0d of tile %0d",
             reset_number, edge_count, send_tile, send_flit, received_tiles, published, grant_word,
             segment_start + grant_index);
  endtask

  // The lane drops its flits, published tiles and words in flight, so the
  // bench starts again at the next whole tile.
  task automatic flush_after_reset();
    if (send_flit != 0) begin
      send_tile++;
      send_flit = 0;
    end
    segment_start = send_tile;
    credits = INPUT_CREDITS;
    credit_capture = 1'b0;
    credit_seen = 1'b0;
    flit_head = 0;
    flit_count = 0;
    published = 0;
    grant_index = 0;
    grant_word = 0;
    received_tiles = 0;
    for (int k = 0; k <= CREDIT_TO_SAMPLE; k++) begin
      stage_valid[k] = 1'b0;
      stage_stray[k] = 1'b0;
    end
    if (reset_number == 2)
      third_reset_edge = edge_count + 60 + int'(next_random() % 250);
  endtask

  function automatic bit reset_due();
    if (!reset_traffic)
      return 1'b0;
    case (reset_number)
      0: return send_tile - segment_start == 2 && send_flit == FLITS_PER_TILE / 2;
      1: return grant_index >= 1 && grant_index < published && tile_size(publish_tile[grant_index]) >= 8
                && grant_word == tile_size(publish_tile[grant_index]) / 2;
      2: return edge_count == third_reset_edge;
      default: return 1'b0;
    endcase
  endfunction

  // INPUT

  task automatic drive_input();
    int relative;
    bit send;
    logic [127:0] idle_data;
    credits = credits + int'(credit_capture);
    credit_capture = credit_seen;
    if (credits > INPUT_CREDITS)
      fail($sformatf("%0d input credits held, more than %0d", credits, INPUT_CREDITS));

    send = !reset_active && edge_count >= send_from && send_tile < tile_count && credits > 0;
    if (stray_credits && send_tile == tile_count - 1 && stray_phase < 3)
      send = 1'b0;
    if (random_traffic) begin
      if (input_pause > 0) begin
        input_pause--;
        send = 1'b0;
      end
      else if (chance(2))
        input_pause = 20 + int'(next_random() % 80);
      else if (chance(35))
        send = 1'b0;
    end

    if (send) begin
      relative = send_tile - segment_start;
      flit_edge[(flit_head + flit_count) % 8] = edge_count;
      flit_fast[(flit_head + flit_count) % 8] = flit_count == 0 && (relative < 2 || published >= relative - 1);
      flit_first[(flit_head + flit_count) % 8] = edge_count == reset_edge + reset_length;
      flit_count++;
      credits--;
      flits_sent++;
      in_valid <= 1'b1;
      in_data <= flit_table[send_tile * FLITS_PER_TILE + send_flit];
      send_flit++;
      if (send_flit == FLITS_PER_TILE) begin
        send_flit = 0;
        send_tile++;
      end
    end
    else begin
      idle_data = '0;
      if (random_traffic)
        for (int part = 0; part < 4; part++)
          idle_data[32*part +: 32] = next_random();
      in_valid <= 1'b0;
      in_data <= idle_data;
    end
  endtask

  // OUTPUT CREDITS

  task automatic drive_credit();
    bit give;
    int size;
    give = 1'b0;

    if (!reset_active && stray_credits && stray_phase == 1 && edge_count >= stray_edge) begin
      give = 1'b1;
      stage_valid[0] = 1'b1;
      stage_stray[0] = 1'b1;
      strays_given++;
      if (strays_given == 3) begin
        stray_phase = 2;
        stray_edge = edge_count + 12;
      end
    end
    else if (!reset_active && grant_index < published) begin
      size = tile_size(publish_tile[grant_index]);
      if (grant_word == 0)
        give = edge_count >= publish_edge[grant_index] + publish_delay[grant_index]
               && edge_count >= grant_start;
      else begin
        give = 1'b1;
        if (random_traffic)
          if (chance(25))
            give = 1'b0;
      end
      if (give) begin
        stage_valid[0] = 1'b1;
        stage_index[0] = grant_index;
        stage_word[0] = grant_word;
        grant_word++;
        if (grant_word == size) begin
          grant_word = 0;
          grant_index++;
          grant_start = edge_count + 1;
        end
      end
    end
    out_credit <= give;
  endtask

  // The last tile waits until three credits have met an empty queue, then it
  // must come back with no word of theirs in front of it.
  task automatic step_stray();
    if (!stray_credits || reset_active)
      return;
    if (stray_phase == 0 && send_tile == tile_count - 1 && published == send_tile - segment_start
        && received_tiles == published && flit_count == 0 && pipeline_empty()) begin
      stray_phase = 1;
      stray_edge = edge_count + 8;
    end
    else if (stray_phase == 2 && edge_count >= stray_edge)
      stray_phase = 3;
  endtask

  // END OF RUN

  task automatic finish_run();
    int first;
    int span;
    int per_tile;
    if (reset_traffic && reset_number < 3)
      fail($sformatf("only %0d of 3 resets were applied before the last tile", reset_number));
    if (stray_credits && stray_phase != 3)
      fail("the stray credits were never given");
    $display("checked %0d tiles and %0d words in %0d clocks, %0d flits sent",
             tiles_checked, words_checked, edge_count, flits_sent);
    if (measure) begin
      first = 2;
      if (published < first + 4)
        fail("too few tiles to measure the cycles per tile");
      span = publish_edge[published - 1] - publish_edge[first];
      per_tile = (span + published - first - 2) / (published - first - 1);
      $display("FIGURE cycles_per_tile %0d", per_tile);
      if (per_tile > 128)
        fail($sformatf("%0d clocks per tile, the lane must code one tile every 128", per_tile));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // PORT PROPERTIES

  logic judging;   // outputs are known from the third edge on

  out_ready_pulse: assert property (@(posedge clk_core) disable iff (!judging) out_ready |=> !out_ready)
    else fail("out_ready high for two clocks in a row");

  out_size_range: assert property (@(posedge clk_core) disable iff (!judging) out_ready |-> out_size >= 3 && out_size <= 16)
    else fail("out_size outside 3 to 16");

  out_data_known: assert property (@(posedge clk_core) disable iff (!judging) out_valid |-> !$isunknown(out_data))
    else fail("out_data unknown with out_valid");

  // START

  initial begin
    clk_core = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;

    random_traffic = test_name == "backpressure";
    stray_credits = test_name == "stray_credits";
    reset_traffic = test_name == "reset";
    measure = test_name == "workload";
    access_delay = 0;
    void'($value$plusargs("access_delay=%d", access_delay));

    for (int i = 0; i < MAX_TILES * FLITS_PER_TILE; i++)
      flit_table[i] = FILL_FLIT;
    for (int i = 0; i < MAX_TILES * WORDS_PER_TILE; i++)
      word_table[i] = FILL_WORD;
    for (int i = 0; i < MAX_TILES; i++)
      tile_table[i] = '0;
    $readmemh({"tests/cases/lane/", test_name, "_flits.hex"}, flit_table);
    $readmemh({"tests/cases/lane/", test_name, "_words.hex"}, word_table);
    $readmemh({"tests/cases/lane/", test_name, "_tiles.hex"}, tile_table);
    tile_count = 0;
    while (tile_count < MAX_TILES && tile_table[tile_count] !== '0)
      tile_count++;
    if (tile_count == 0)
      fail($sformatf("no tiles read for test %s", test_name));
    for (int tile = 0; tile < tile_count; tile++)
      if (tile_size(tile) < 3 || tile_size(tile) > 16)
        fail($sformatf("tile %0d of the vectors has size %0d", tile, tile_size(tile)));
    if (flit_table[tile_count * FLITS_PER_TILE - 1] === FILL_FLIT
        || word_table[tile_count * WORDS_PER_TILE - 1] === FILL_WORD)
      fail($sformatf("the vectors of test %s are shorter than their %0d tiles", test_name, tile_count));
    $display("test %s seed %0d: %0d tiles, clock period %0.3f ns", test_name, seed, tile_count, period_ns);

    judging = 1'b0;
    rst_core_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    edge_count = 0;
    edge_limit = 4000 + tile_count * (random_traffic ? 900 : 400);
    last_progress = 0;
    reset_active = 1'b1;
    reset_is_start = 1'b1;
    reset_edge = 0;
    reset_length = START_RESET_EDGES;
    reset_number = 0;
    third_reset_edge = -1;
    segment_start = 0;
    send_tile = 0;
    send_flit = 0;
    send_from = 0;
    credits = INPUT_CREDITS;
    credit_capture = 1'b0;
    credit_seen = 1'b0;
    flit_head = 0;
    flit_count = 0;
    flits_sent = 0;
    published = 0;
    grant_index = 0;
    grant_word = 0;
    grant_start = 0;
    received_tiles = 0;
    words_checked = 0;
    tiles_checked = 0;
    for (int k = 0; k <= CREDIT_TO_SAMPLE; k++) begin
      stage_valid[k] = 1'b0;
      stage_stray[k] = 1'b0;
      stage_index[k] = 0;
      stage_word[k] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      flit_edge[i] = 0;
      flit_fast[i] = 1'b0;
      flit_first[i] = 1'b0;
    end
    for (int i = 0; i < MAX_TILES; i++) begin
      publish_tile[i] = 0;
      publish_edge[i] = 0;
      publish_delay[i] = 0;
    end
    stray_phase = 0;
    stray_edge = 0;
    strays_given = 0;
    input_pause = 0;
    idle_edges = 0;

    fork
      run_clock();
    join_none
  end

  // EVERY EDGE

  // The lane registers its reset pin, so its registers clear at the second
  // edge after the pin falls. Outputs sampled at the first two edges are still
  // traffic, and from the third edge on they must rest.
  always @(posedge clk_core) begin
    int since;
    edge_count++;
    since = edge_count - reset_edge;
    if (edge_count == 2)
      judging <= 1'b1;

    if (reset_active && since > 2)
      check_idle_in_reset();
    else if (!(reset_active && reset_is_start)) begin
      sample_input_credit();
      sample_output_word();
      sample_publish();
    end
    if (reset_active && since == 2)
      flush_after_reset();

    if (reset_active && since == reset_length) begin
      rst_core_n <= 1'b1;
      send_from = edge_count + (reset_is_start ? START_ACCESS_DELAY : access_delay);
      reset_active = 1'b0;
      reset_is_start = 1'b0;
      last_progress = edge_count;
    end
    else if (!reset_active && reset_due())
      start_reset();

    step_stray();
    drive_input();
    drive_credit();

    // end of run and watchdogs
    if (!reset_active && send_tile == tile_count && published == tile_count - segment_start
        && received_tiles == published && flit_count == 0 && pipeline_empty()) begin
      idle_edges++;
      if (idle_edges == IDLE_EDGES_AT_END)
        finish_run();
    end
    else
      idle_edges = 0;
    if (edge_count >= edge_limit)
      fail($sformatf("watchdog: run not finished after %0d clocks, %0d of %0d tiles published, %0d sent in full",
                     edge_count, segment_start + published, tile_count, segment_start + received_tiles));
    if (!reset_active && edge_count - last_progress > QUIET_LIMIT)
      fail($sformatf("watchdog: nothing from the lane for %0d clocks, waiting for tile %0d", QUIET_LIMIT,
                     segment_start + (published > received_tiles ? received_tiles : published)));
  end

endmodule
