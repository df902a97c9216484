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

  // GENERATED TILES

  localparam int CONTEXTS = 32;
  localparam int GROUPS = CONTEXTS / 4;
  localparam int HALVING_HITS = 64;      // the 63rd hit halves and the 64th reads the halved state
  localparam int CODING_RESET = 3;
  localparam int COVER = 0, TARGET = 1, REUSE = 2, SINGLE = 3, PAIR = 4, QUAD = 5, BANDS = 6, NOISE = 7;

  int          random_tiles;
  bit          coding_resets;
  int          first_generated;
  bit          generated [0:MAX_TILES-1];
  logic [31:0] tile_halving [0:MAX_TILES-1];   // contexts with 64 hits or more
  logic [31:0] tile_reuse [0:MAX_TILES-1];     // contexts live at the reset before and hit by the first two pixels
  logic [31:0] halving_seen;
  logic [31:0] reuse_seen;
  int          context_order [CONTEXTS];
  int          cover_tile [CONTEXTS];
  int          plans_made [8];
  int          generated_coded;
  int          generated_raw;

  // coding resets
  int          coding_target;
  int          coding_group;
  int          coding_group_next;
  int          coding_threshold;
  int          coding_resets_done;
  bit          reset_was_coding;
  bit          reuse_pending;
  int          reuse_tile;
  logic [31:0] reuse_contexts;

  function automatic int median_of(input int a, input int b, input int d);
    if (d >= (a > b ? a : b))
      return a < b ? a : b;
    if (d <= (a < b ? a : b))
      return a > b ? a : b;
    return a + b - d;
  endfunction

  function automatic logic [31:0] group_mask(input int group);
    group_mask = '0;
    for (int k = 0; k < 4; k++)
      group_mask[context_order[4 * group + k]] = 1'b1;
  endfunction

  // Release 2.0's context registers tell when a tile is being coded and
  // which contexts hold state that a reset must clear.
  function automatic logic [31:0] live_contexts();
    for (int index = 0; index < CONTEXTS; index++)
      live_contexts[index] = u_release_20.u_context.sample_count[index] != 6'd1
                             || u_release_20.u_context.exponent_accumulator[index] != 11'd2
                             || u_release_20.u_context.mantissa_accumulator[index] != 16'd16;
  endfunction

  function automatic bit group_reached(input int threshold);
    for (int k = 0; k < 4; k++)
      if (int'(u_release_20.u_context.sample_count[context_order[4 * coding_group + k]]) < threshold)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string context_list(input logic [31:0] mask);
    string text;
    text = "";
    for (int index = 0; index < CONTEXTS; index++)
      if (mask[index])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", index)};
    return text == "" ? "none" : text;
  endfunction

  function automatic int count_ones(input logic [31:0] mask);
    count_ones = 0;
    for (int index = 0; index < CONTEXTS; index++)
      count_ones += mask[index];
  endfunction

  task automatic setup_generated();
    int swap;
    int other;
    first_generated = tile_count;
    if (tile_count + random_tiles > MAX_TILES)
      fail($sformatf("%0d generated tiles take the tiles past %0d", random_tiles, MAX_TILES));
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      generated[tile] = tile >= first_generated && tile < first_generated + random_tiles;
      tile_halving[tile] = '0;
      tile_reuse[tile] = '0;
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      context_order[index] = index;
      cover_tile[index] = -1;
    end
    if (random_tiles == 0)
      return;

    for (int index = CONTEXTS - 1; index > 0; index--) begin
      other = pick(0, index);
      swap = context_order[index];
      context_order[index] = context_order[other];
      context_order[other] = swap;
    end
    $display("tiles %0d to %0d generated, contexts in the order %p", first_generated,
             first_generated + random_tiles - 1, context_order);
    tile_count += random_tiles;
  endtask

  // A tile is made when its first flit is sent, so that it can take the
  // contexts that a coding reset left live. Covers, coding targets and reuse
  // tiles keep the mantissa spread small, so they code well below the raw
  // limit and a wrong parameter changes the stream.
  task automatic make_tile(input int tile);
    int chosen [$];
    int exponent [64][4];
    int band_exponent [4];
    int base [4];
    int plan;
    int spread;
    int exponent_percent;
    int sign_percent;
    int bands;
    int cover_context;
    int value;
    int row;
    int column;
    int prediction;
    int hits [CONTEXTS];
    int magnitude [4][64];
    logic [15:0] sample;
    logic [31:0] early;

    spread = pick(0, 3);
    exponent_percent = 0;
    sign_percent = chance(50) ? 0 : 50;
    for (int c = 0; c < 4; c++)
      base[c] = pick(0, 1023);
    bands = 1;

    if (reuse_pending) begin
      plan = REUSE;
      for (int index = 1; index < CONTEXTS; index++)
        if (reuse_contexts[index] && !reuse_seen[index])
          chosen.push_back(index);
      while (chosen.size() > 4)
        chosen.delete(pick(0, chosen.size() - 1));
      for (int index = 1; index < CONTEXTS && chosen.size() < 4; index++)
        if (reuse_contexts[index] && reuse_seen[index])
          chosen.push_back(index);
      if (chosen.size() == 0)
        chosen.push_back(0);
      reuse_pending = 1'b0;
      reuse_tile = tile;
    end
    else if (tile == coding_target) begin
      plan = TARGET;
      for (int k = 0; k < 4; k++)
        chosen.push_back(context_order[4 * coding_group + k]);
    end
    else begin
      cover_context = -1;
      for (int index = 0; index < CONTEXTS && cover_context < 0; index++)
        if (!halving_seen[context_order[index]] && cover_tile[context_order[index]] < segment_start + published)
          cover_context = context_order[index];
      if (cover_context >= 0 && chance(80)) begin
        plan = COVER;
        chosen.push_back(cover_context);
        cover_tile[cover_context] = tile;
      end
      else begin
        plan = pick(SINGLE, NOISE);
        case (pick(0, 5))
          0: spread = 0;
          1: spread = 1;
          2: spread = 3;
          3: spread = 12;
          4: spread = 100;
          default: spread = 1023;
        endcase
        exponent_percent = chance(50) ? 0 : pick(1, 10);
        case (plan)
          SINGLE:
            chosen.push_back(pick(0, 31));
          PAIR: begin
            value = pick(0, 31);
            chosen = '{value, value};
            value = pick(0, 31);
            chosen.push_back(value);
            chosen.push_back(value);
          end
          QUAD:
            repeat (4)
              chosen.push_back(pick(0, 31));
          BANDS: begin
            bands = pick(2, 4);
            for (int band = 0; band < bands; band++)
              band_exponent[band] = pick(0, 31);
          end
          default: ;
        endcase
      end
    end

    for (int p = 0; p < 64; p++)
      for (int c = 0; c < 4; c++)
        if (plan == BANDS)
          exponent[p][c] = band_exponent[(p / 8) * bands / 8];
        else if (plan != NOISE)
          exponent[p][c] = chosen[c % chosen.size()];

    for (int p = 0; p < 64; p++)
      for (int c = 0; c < 4; c++) begin
        if (plan == NOISE)
          sample = 16'(next_random());
        else begin
          value = exponent[p][c];
          if (exponent_percent > 0 && chance(exponent_percent))
            value = (value + (chance(50) ? 1 : 31)) % 32;
          sample[15] = chance(sign_percent);
          sample[14:10] = 5'(value);
          sample[9:0] = 10'(spread == 0 ? base[c] : base[c] + pick(-spread, spread));
        end
        flit_table[tile * FLITS_PER_TILE + p / 2][64 * (p % 2) + 16 * c +: 16] = sample;
        magnitude[c][p] = int'(sample[14:0]);
      end

    // contexts hit, by the median predictor
    for (int index = 0; index < CONTEXTS; index++)
      hits[index] = 0;
    early = '0;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 64; p++) begin
        row = p / 8;
        column = p % 8;
        if (p == 0)
          prediction = 0;
        else if (row == 0)
          prediction = magnitude[c][p - 1];
        else if (column == 0)
          prediction = magnitude[c][p - 8];
        else
          prediction = median_of(magnitude[c][p - 1], magnitude[c][p - 8], magnitude[c][p - 9]);
        hits[prediction >> 10]++;
        if (p < 2)
          early[prediction >> 10] = 1'b1;
      end
    for (int index = 0; index < CONTEXTS; index++)
      tile_halving[tile][index] = hits[index] >= HALVING_HITS;
    tile_reuse[tile] = plan == REUSE ? early & reuse_contexts : '0;
    plans_made[plan]++;

    if (plan == COVER)
      $display("tile %0d: cover of context %0d, mantissa spread %0d", tile, chosen[0], spread);
    if (plan == TARGET)
      $display("tile %0d: target of reset %0d, contexts %0d %0d %0d %0d, reset at count %0d", tile, reset_number,
               chosen[0], chosen[1], chosen[2], chosen[3], coding_threshold);
    if (plan == REUSE)
      $display("tile %0d: first after reset %0d, hits the live contexts %s in its first two pixels", tile,
               reset_number - 1, context_list(tile_reuse[tile]));
  endtask

  // A coding reset waits for its target tile, which takes the next group of
  // four contexts that no reuse tile has hit yet, and comes once all four
  // counts reach a random value. The threshold stays below 50 because
  // context 0 takes four more hits from pixel 0 and halves near pixel 59.
  task automatic plan_coding_reset();
    logic [31:0] mask;
    if (reset_due_tile < send_tile + 2)
      reset_due_tile = send_tile + 2;
    if (reset_due_tile < first_generated)
      reset_due_tile = first_generated;
    coding_target = reset_due_tile;
    coding_group = coding_group_next % GROUPS;
    for (int k = 0; k < GROUPS; k++) begin
      mask = group_mask((coding_group_next + k) % GROUPS);
      if ((reuse_seen & mask) != mask) begin
        coding_group = (coding_group_next + k) % GROUPS;
        break;
      end
    end
    coding_group_next = coding_group + 1;
    coding_threshold = pick(2, 48);
  endtask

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
      if ((!generated[tile] || tile_raw(tile)) && old_out_data !== expected_word(tile, word))
        fail($sformatf("release 2.0 tile %0d word %0d: expected %h got %h", tile, word,
                       expected_word(tile, word), old_out_data));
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
      if (generated[tile])
        take_generated_size(tile);
      else if (old_out_size !== 5'(tile_size(tile)) || old_out_raw !== tile_raw(tile))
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

  // Nothing predicts a generated tile's size, so release 2.0's is taken after
  // a range check, and a raw tile's words are checked against its flits.
  task automatic take_generated_size(input int tile);
    if ($isunknown({old_out_size, old_out_raw}) || old_out_size < 5'd3 || old_out_size > 5'd16
        || (old_out_raw && old_out_size != 5'd16))
      fail($sformatf("release 2.0 generated tile %0d: out_size %0d out_raw %b", tile, old_out_size, old_out_raw));
    tile_table[tile] = {16'd0, 10'd0, old_out_raw, old_out_size};
    halving_seen |= tile_halving[tile];
    reuse_seen |= tile_reuse[tile];
    if (tile == reuse_tile)
      reuse_tile = -1;
    if (old_out_raw)
      generated_raw++;
    else
      generated_coded++;
  endtask

  function automatic logic [255:0] expected_word(input int tile, input int word);
    if (!generated[tile])
      return word_table[tile * WORDS_PER_TILE + word];
    return {flit_table[tile * FLITS_PER_TILE + 2 * word + 1], flit_table[tile * FLITS_PER_TILE + 2 * word]};
  endfunction

  // RESET

  // Resets are spread over the run and come in turn in the middle of an
  // input tile, in the middle of a tile's words and at a random clock. With
  // coding resets every other reset comes in the middle of a tile's coding.
  function automatic int reset_kind(input int number);
    if (!coding_resets)
      return number % 3;
    return number % 2 == 1 ? CODING_RESET : (number / 2) % 3;
  endfunction

  task automatic plan_reset();
    int spacing;
    spacing = tile_count / (resets_wanted + 1);
    reset_due_tile = reset_number * spacing + pick(0, spacing / 2);
    if (reset_due_tile <= send_tile)
      reset_due_tile = send_tile + 1;
    reset_due_flit = pick(1, FLITS_PER_TILE - 1);
    reset_due_edge = -1;
    if (reset_kind(reset_number) == CODING_RESET)
      plan_coding_reset();
  endtask

  // No reset comes before the tile after a coding reset is out, because a
  // fault that it shows is visible only in its words.
  function automatic bit reset_due();
    if (reset_number > resets_wanted || send_tile < reset_due_tile || reuse_tile >= 0)
      return 1'b0;
    case (reset_kind(reset_number))
      CODING_RESET: return send_tile > coding_target && group_reached(coding_threshold);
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
    reset_was_coding = reset_kind(reset_number) == CODING_RESET;
    if (reset_was_coding) begin
      reuse_contexts = live_contexts();
      coding_resets_done++;
      $display("reset %0d in the coding of tile %0d, contexts live: %s", reset_number, segment_start + published,
               context_list(reuse_contexts));
    end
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
    reuse_pending = reset_was_coding;
    reset_was_coding = 1'b0;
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
      if (send_flit == 0 && generated[send_tile])
        make_tile(send_tile);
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
    if (random_tiles > 0) begin
      $display("generated %0d tiles: %0d covers, %0d coding targets, %0d reuse tiles, %0d others; %0d coded and %0d raw out",
               plans_made.sum(), plans_made[COVER], plans_made[TARGET], plans_made[REUSE],
               plans_made[SINGLE] + plans_made[PAIR] + plans_made[QUAD] + plans_made[BANDS] + plans_made[NOISE],
               generated_coded, generated_raw);
      $display("generated tiles out: %0d of %0d contexts halved within a tile, %0d hit after %0d coding resets",
               count_ones(halving_seen), CONTEXTS, count_ones(reuse_seen), coding_resets_done);
      if (~halving_seen != '0)
        fail($sformatf("contexts %s never took %0d hits in a tile that came out", context_list(~halving_seen),
                       HALVING_HITS));
      if (coding_resets && ~reuse_seen != '0)
        fail($sformatf("contexts %s were never live at a coding reset and hit by the next tile that came out",
                       context_list(~reuse_seen)));
    end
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

    random_tiles = 0;
    void'($value$plusargs("random=%d", random_tiles));
    coding_resets = $test$plusargs("coding");
    if (coding_resets && random_tiles == 0)
      fail("coding resets need generated tiles");
    if (random_tiles > 0)
      test_name = rounds == 0 ? "random" : {test_name, "+random"};
    setup_generated();
    if (tile_count == 0)
      fail("no tiles to send");
    halving_seen = '0;
    reuse_seen = '0;
    plans_made = '{default: 0};
    generated_coded = 0;
    generated_raw = 0;
    coding_target = -1;
    coding_group = 0;
    coding_group_next = 0;
    coding_threshold = 0;
    coding_resets_done = 0;
    reset_was_coding = 1'b0;
    reuse_pending = 1'b0;
    reuse_tile = -1;
    reuse_contexts = '0;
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
