`timescale 1ns/1ps

// Release 2.0's lane and release 2.1's lane on the same inputs, compared at every port in every clock.
module fbc_lane_lockstep_tb;

  localparam int MAX_TILES = 512;
  localparam int FLITS_PER_TILE = 32;
  localparam int WORDS_PER_TILE = 16;
  localparam int INPUT_CREDITS = 6;
  localparam int CREDIT_TO_SAMPLE = 4;   // credit driven at edge E, word sampled at edge E + 4
  localparam int START_RESET_EDGES = 8;
  localparam int RESET_EDGES = 4;        // shortest rst_core_n pulse
  localparam int START_ACCESS_DELAY = 3;
  localparam int IDLE_EDGES_AT_END = 40;
  localparam int QUIET_LIMIT = 3000;
  localparam int MODE_EDGES = 400;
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

  // LANES

  logic         rst_core_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_credit;
  logic         scan_en;
  logic [3:0]   scan_in;

  logic         old_in_credit, new_in_credit;
  logic         old_out_ready, new_out_ready;
  logic [4:0]   old_out_size, new_out_size;
  logic         old_out_raw, new_out_raw;
  logic         old_out_valid, new_out_valid;
  logic [255:0] old_out_data, new_out_data;
  logic         old_out_last, new_out_last;
  logic [3:0]   old_scan_out, new_scan_out;

  fbc_lane_r20 u_release_20 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (old_in_credit),
    .out_ready  (old_out_ready),
    .out_size   (old_out_size),
    .out_raw    (old_out_raw),
    .out_valid  (old_out_valid),
    .out_data   (old_out_data),
    .out_last   (old_out_last),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (old_scan_out)
  );

  fbc_lane u_release_21 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (new_in_credit),
    .out_ready  (new_out_ready),
    .out_size   (new_out_size),
    .out_raw    (new_out_raw),
    .out_valid  (new_out_valid),
    .out_data   (new_out_data),
    .out_last   (new_out_last),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (new_scan_out)
  );

  // VECTORS

  logic [127:0] flit_table [0:MAX_TILES*FLITS_PER_TILE-1];
  logic [255:0] word_table [0:MAX_TILES*WORDS_PER_TILE-1];
  logic [31:0]  tile_table [0:MAX_TILES-1];   // credit delay in 31:16, raw in 5, size in 4:0
  int           tile_count;

  logic [127:0] case_flits [0:MAX_TILES*FLITS_PER_TILE-1];
  logic [255:0] case_words [0:MAX_TILES*WORDS_PER_TILE-1];
  logic [31:0]  case_tiles [0:MAX_TILES-1];

  string case_names [$];

  function automatic int tile_size(input int tile);
    return int'(tile_table[tile][4:0]);
  endfunction

  function automatic logic tile_raw(input int tile);
    return tile_table[tile][5];
  endfunction

  function automatic int tile_delay(input int tile);
    return int'(tile_table[tile][31:16]);
  endfunction

  task automatic load_case(input string name);
    int tiles;
    for (int i = 0; i < MAX_TILES * FLITS_PER_TILE; i++)
      case_flits[i] = FILL_FLIT;
    for (int i = 0; i < MAX_TILES * WORDS_PER_TILE; i++)
      case_words[i] = FILL_WORD;
    for (int i = 0; i < MAX_TILES; i++)
      case_tiles[i] = '0;
    $readmemh({"tests/cases/lane/", name, "_flits.hex"}, case_flits);
    $readmemh({"tests/cases/lane/", name, "_words.hex"}, case_words);
    $readmemh({"tests/cases/lane/", name, "_tiles.hex"}, case_tiles);
    tiles = 0;
    while (tiles < MAX_TILES && case_tiles[tiles] !== '0)
      tiles++;
    if (tiles == 0)
      fail($sformatf("no tiles read for case %s", name));
    if (tile_count + tiles > MAX_TILES)
      fail($sformatf("case %s takes the tiles past %0d", name, MAX_TILES));
    if (case_flits[tiles * FLITS_PER_TILE - 1] === FILL_FLIT || case_words[tiles * WORDS_PER_TILE - 1] === FILL_WORD)
      fail($sformatf("the vectors of case %s are shorter than their %0d tiles", name, tiles));
    for (int tile = 0; tile < tiles; tile++) begin
      if (int'(case_tiles[tile][4:0]) < 3 || int'(case_tiles[tile][4:0]) > 16)
        fail($sformatf("tile %0d of case %s has size %0d", tile, name, case_tiles[tile][4:0]));
      tile_table[tile_count + tile] = case_tiles[tile];
      for (int flit = 0; flit < FLITS_PER_TILE; flit++)
        flit_table[(tile_count + tile) * FLITS_PER_TILE + flit] = case_flits[tile * FLITS_PER_TILE + flit];
      for (int word = 0; word < WORDS_PER_TILE; word++)
        word_table[(tile_count + tile) * WORDS_PER_TILE + word] = case_words[tile * WORDS_PER_TILE + word];
    end
    $display("case %s: tiles %0d to %0d", name, tile_count, tile_count + tiles - 1);
    tile_count += tiles;
  endtask

  // RUN SETTINGS

  string       test_name;
  int          seed;
  int unsigned random_state;
  int          resets_wanted;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // BENCH STATE

  int edge_count;
  int edge_limit;
  int last_progress;
  bit judging;

  // reset sequence
  bit reset_active;
  bit reset_is_start;
  int reset_edge;
  int reset_length;
  int reset_number;
  int release_edge;
  int reset_due_tile;
  int reset_due_flit;
  int reset_due_edge;
  bit first_flit_pending;

  // traffic mode: 0 full rate, 1 light gaps, 2 heavy gaps and pauses
  int mode;
  int mode_until;
  int modes_seen [3];

  // input side, as the top's distributor
  int segment_start;
  int send_tile;
  int send_flit;
  int send_from;
  int credits;
  int flits_out;
  int flits_sent;
  int input_pause;

  // output side, as the top's size queue and credit issuer
  int published;
  int publish_tile [0:MAX_TILES-1];
  int publish_edge [0:MAX_TILES-1];
  int publish_delay [0:MAX_TILES-1];
  int grant_index;
  int grant_word;
  int grant_start;
  int received_tiles;
  int words_out;
  int tiles_out;
  int credits_given;
  int credit_stalls;

  bit stage_valid [0:CREDIT_TO_SAMPLE];
  int stage_index [0:CREDIT_TO_SAMPLE];
  int stage_word [0:CREDIT_TO_SAMPLE];

  int idle_edges;
  longint clocks_compared;
  int differences;

  // VERDICT

  task automatic fail(input string text);
    $display("BENCH FAIL test=%s seed=%0d edge=%0d: %s", test_name, seed, edge_count, text);
    $error("%s", text);
    $finish;
  endtask

  // COMPARISON

  task automatic differ(input string port, input string old_value, input string new_value);
    $display("LOCKSTEP DIFF edge %0d port %s: release 2.0 %s, release 2.1 %s", edge_count, port, old_value, new_value);
    differences++;
  endtask

  task automatic compare_ports();
    differences = 0;
    if (old_in_credit !== new_in_credit)
      differ("in_credit", $sformatf("%b", old_in_credit), $sformatf("%b", new_in_credit));
    if (old_out_ready !== new_out_ready)
      differ("out_ready", $sformatf("%b", old_out_ready), $sformatf("%b", new_out_ready));
    if (old_out_size !== new_out_size)
      differ("out_size", $sformatf("%h", old_out_size), $sformatf("%h", new_out_size));
    if (old_out_raw !== new_out_raw)
      differ("out_raw", $sformatf("%b", old_out_raw), $sformatf("%b", new_out_raw));
    if (old_out_valid !== new_out_valid)
      differ("out_valid", $sformatf("%b", old_out_valid), $sformatf("%b", new_out_valid));
    if (old_out_data !== new_out_data)
      differ("out_data", $sformatf("%h", old_out_data), $sformatf("%h", new_out_data));
    if (old_out_last !== new_out_last)
      differ("out_last", $sformatf("%b", old_out_last), $sformatf("%b", new_out_last));
    if (old_scan_out !== new_scan_out)
      differ("scan_out", $sformatf("%b", old_scan_out), $sformatf("%b", new_scan_out));
    clocks_compared++;
    if (differences > 0)
      fail($sformatf("%0d ports differ between the releases, %0d clocks compared before", differences,
                     clocks_compared - 1));
    if ($isunknown({old_in_credit, old_out_ready, old_out_valid}))
      fail($sformatf("release 2.0 drives in_credit %b, out_ready %b, out_valid %b", old_in_credit, old_out_ready,
                     old_out_valid));
  endtask

  // REFERENCE OUTPUTS
  // The stimulus follows release 2.0's outputs, which are also checked
  // against the vectors so that the traffic is known to be real.

  task automatic take_input_credit();
    if (old_in_credit === 1'b1) begin
      if (flits_out == 0)
        fail("in_credit with no flit outstanding");
      flits_out--;
      credits++;
      last_progress = edge_count;
    end
  endtask

  task automatic take_output_word();
    int index;
    int tile;
    int word;
    for (int k = CREDIT_TO_SAMPLE; k > 0; k--) begin
      stage_valid[k] = stage_valid[k-1];
      stage_index[k] = stage_index[k-1];
      stage_word[k] = stage_word[k-1];
    end
    stage_valid[0] = 1'b0;

    index = stage_index[CREDIT_TO_SAMPLE];
    word = stage_word[CREDIT_TO_SAMPLE];
    tile = publish_tile[index];
    if (old_out_valid === 1'b1) begin
      if (!stage_valid[CREDIT_TO_SAMPLE])
        fail("out_valid with no credit three clocks before");
      if (old_out_data !== word_table[tile * WORDS_PER_TILE + word])
        fail($sformatf("release 2.0 tile %0d word %0d: expected %h got %h", tile, word,
                       word_table[tile * WORDS_PER_TILE + word], old_out_data));
      if (old_out_last !== (word == tile_size(tile) - 1))
        fail($sformatf("release 2.0 tile %0d word %0d of %0d: out_last is %b", tile, word, tile_size(tile),
                       old_out_last));
      words_out++;
      last_progress = edge_count;
      if (word == tile_size(tile) - 1) begin
        received_tiles++;
        tiles_out++;
      end
    end
    else if (stage_valid[CREDIT_TO_SAMPLE])
      fail($sformatf("missing word: tile %0d word %0d, credited three clocks before", tile, word));
  endtask

  task automatic take_publish();
    int tile;
    int roll;
    if (old_out_ready === 1'b1) begin
      tile = segment_start + published;
      if (tile >= send_tile)
        fail($sformatf("out_ready for tile %0d, whose flits are not all sent", tile));
      if (old_out_size !== 5'(tile_size(tile)) || old_out_raw !== tile_raw(tile))
        fail($sformatf("release 2.0 tile %0d: expected out_size %0d out_raw %0d, got %0d and %b", tile,
                       tile_size(tile), tile_raw(tile), old_out_size, old_out_raw));
      publish_tile[published] = tile;
      publish_edge[published] = edge_count;
      roll = pick(0, 99);
      if (tile_delay(tile) != 0 && roll < 50)
        publish_delay[published] = tile_delay(tile);
      else if (mode == 0 || roll < 60)
        publish_delay[published] = pick(0, 3);
      else if (roll < 85)
        publish_delay[published] = pick(0, 40);
      else
        publish_delay[published] = pick(100, 400);
      published++;
      last_progress = edge_count;
    end
  endtask

  // RESET

  // Resets are spread over the run and come in turn in the middle of an
  // input tile, in the middle of a tile's words and at a random clock.
  task automatic plan_reset();
    int spacing;
    spacing = tile_count / (resets_wanted + 1);
    reset_due_tile = reset_number * spacing + pick(0, spacing / 2);
    if (reset_due_tile <= send_tile)
      reset_due_tile = send_tile + 1;
    reset_due_flit = pick(1, FLITS_PER_TILE - 1);
    reset_due_edge = -1;
  endtask

  function automatic bit reset_due();
    if (reset_number > resets_wanted || send_tile < reset_due_tile)
      return 1'b0;
    case (reset_number % 3)
      1: return send_flit == reset_due_flit;
      2: return grant_index < published && tile_size(publish_tile[grant_index]) >= 8
                && grant_word == tile_size(publish_tile[grant_index]) / 2;
      default: begin
        if (reset_due_edge < 0)
          reset_due_edge = edge_count + pick(0, 300);
        return edge_count >= reset_due_edge;
      end
    endcase
  endfunction

  task automatic start_reset();
    rst_core_n <= 1'b0;
    reset_active = 1'b1;
    reset_edge = edge_count;
    reset_length = RESET_EDGES;
    $display("reset %0d at edge %0d: tile %0d flit %0d in, %0d of %0d published tiles out, credit %0d of tile %0d",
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
    flits_out = 0;
    published = 0;
    grant_index = 0;
    grant_word = 0;
    received_tiles = 0;
    for (int k = 0; k <= CREDIT_TO_SAMPLE; k++)
      stage_valid[k] = 1'b0;
  endtask

  // INPUT

  task automatic drive_input();
    bit send;
    send = !reset_active && edge_count >= send_from && send_tile < tile_count && credits > 0;
    if (send && !first_flit_pending) begin
      if (input_pause > 0) begin
        input_pause--;
        send = 1'b0;
      end
      else if (mode == 2 && chance(3))
        input_pause = pick(10, 120);
      else if (mode == 1 && chance(25))
        send = 1'b0;
      else if (mode == 2 && chance(50))
        send = 1'b0;
    end

    if (send) begin
      if (first_flit_pending) begin
        if (edge_count != release_edge)
          fail($sformatf("bench: first flit after reset %0d sent at edge %0d, not at the release edge %0d",
                         reset_number - 1, edge_count, release_edge));
        first_flit_pending = 1'b0;
      end
      credits--;
      flits_out++;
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
      in_valid <= 1'b0;
      in_data <= {next_random(), next_random(), next_random(), next_random()};
    end
  endtask

  // OUTPUT CREDITS

  task automatic drive_credit();
    bit give;
    give = 1'b0;
    if (!reset_active && grant_index < published) begin
      if (grant_word == 0)
        give = edge_count >= publish_edge[grant_index] + publish_delay[grant_index] && edge_count >= grant_start;
      else
        give = !(mode == 1 && chance(25)) && !(mode == 2 && chance(60));
      if (!give && grant_word != 0)
        credit_stalls++;
      if (give) begin
        stage_valid[0] = 1'b1;
        stage_index[0] = grant_index;
        stage_word[0] = grant_word;
        credits_given++;
        grant_word++;
        if (grant_word == tile_size(publish_tile[grant_index])) begin
          grant_word = 0;
          grant_index++;
          grant_start = edge_count + (mode == 0 ? 0 : pick(0, 3));
        end
      end
    end
    out_credit <= give;
  endtask

  task automatic step_mode();
    if (edge_count < mode_until)
      return;
    mode = mode_until == 0 ? pick(0, 2) : (mode + 1) % 3;
    modes_seen[mode]++;
    mode_until = edge_count + pick(MODE_EDGES / 2, MODE_EDGES * 2);
  endtask

  // END OF RUN

  task automatic finish_run();
    if (reset_number <= resets_wanted)
      fail($sformatf("only %0d of %0d resets were applied", reset_number - 1, resets_wanted));
    if (tiles_out < tile_count / 2 || words_out == 0)
      fail($sformatf("only %0d tiles of %0d came out, too few to compare", tiles_out, tile_count));
    if (modes_seen[0] == 0 || modes_seen[2] == 0)
      fail("the run never had full-rate or gapped traffic");
    $display("compared %0d clocks; %0d tiles and %0d words out, %0d flits in, %0d credits given, %0d credit stalls, %0d resets",
             clocks_compared, tiles_out, words_out, flits_sent, credits_given, credit_stalls, reset_number - 1);
    $display("LOCKSTEP PASS");
    $finish;
  endtask

  // START

  initial begin
    string more;
    int rounds;
    clk_core = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    resets_wanted = 2;
    void'($value$plusargs("resets=%d", resets_wanted));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B1);
    if (random_state == 0)
      random_state = 1;

    case_names.push_back("workload");
    case_names.push_back("noise");
    if ($value$plusargs("more=%s", more))
      case_names.push_back(more);
    test_name = "";
    foreach (case_names[index])
      test_name = {test_name, index > 0 ? "+" : "", case_names[index]};

    for (int i = 0; i < MAX_TILES * FLITS_PER_TILE; i++)
      flit_table[i] = FILL_FLIT;
    for (int i = 0; i < MAX_TILES * WORDS_PER_TILE; i++)
      word_table[i] = FILL_WORD;
    for (int i = 0; i < MAX_TILES; i++)
      tile_table[i] = '0;
    rounds = 1;
    void'($value$plusargs("rounds=%d", rounds));
    tile_count = 0;
    repeat (rounds)
      foreach (case_names[index])
        load_case(case_names[index]);
    $display("lockstep %s seed %0d: %0d tiles, %0d resets, clock period %0.3f ns", test_name, seed, tile_count,
             resets_wanted, period_ns);

    judging = 1'b0;
    rst_core_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    edge_count = 0;
    edge_limit = 6000 + tile_count * 1200;
    last_progress = 0;
    reset_active = 1'b1;
    reset_is_start = 1'b1;
    reset_edge = 0;
    reset_length = START_RESET_EDGES;
    reset_number = 1;
    release_edge = -1;
    first_flit_pending = 1'b0;
    mode = 0;
    mode_until = 0;
    modes_seen = '{0, 0, 0};
    segment_start = 0;
    send_tile = 0;
    send_flit = 0;
    send_from = 0;
    credits = INPUT_CREDITS;
    flits_out = 0;
    flits_sent = 0;
    input_pause = 0;
    published = 0;
    grant_index = 0;
    grant_word = 0;
    grant_start = 0;
    received_tiles = 0;
    words_out = 0;
    tiles_out = 0;
    credits_given = 0;
    credit_stalls = 0;
    for (int k = 0; k <= CREDIT_TO_SAMPLE; k++) begin
      stage_valid[k] = 1'b0;
      stage_index[k] = 0;
      stage_word[k] = 0;
    end
    for (int i = 0; i < MAX_TILES; i++) begin
      publish_tile[i] = 0;
      publish_edge[i] = 0;
      publish_delay[i] = 0;
    end
    idle_edges = 0;
    clocks_compared = 0;
    plan_reset();

    fork
      run_clock();
    join_none
  end

  // EVERY EDGE

  // The lane registers its reset pin, so its outputs are known from the third
  // edge after power-up. In a reset in traffic the outputs of the first two
  // edges are still traffic, and both lanes are compared throughout.
  always @(posedge clk_core) begin
    int since;
    edge_count++;
    since = edge_count - reset_edge;
    if (edge_count == 3)
      judging = 1'b1;

    if (judging)
      compare_ports();
    if (!(reset_active && (reset_is_start || since > 2))) begin
      take_input_credit();
      take_output_word();
      take_publish();
    end
    if (reset_active && since == 2)
      flush_after_reset();

    if (reset_active && since == reset_length) begin
      rst_core_n <= 1'b1;
      send_from = edge_count + (reset_is_start ? START_ACCESS_DELAY : 0);
      release_edge = edge_count;
      first_flit_pending = !reset_is_start;
      reset_active = 1'b0;
      reset_is_start = 1'b0;
      last_progress = edge_count;
    end
    else if (!reset_active && reset_due()) begin
      start_reset();
      reset_number++;
      plan_reset();
    end

    step_mode();
    drive_input();
    drive_credit();

    // end of run and watchdogs
    if (!reset_active && send_tile == tile_count && published == tile_count - segment_start
        && received_tiles == published && flits_out == 0) begin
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
      fail($sformatf("watchdog: nothing from the lanes for %0d clocks", QUIET_LIMIT));
  end

endmodule
