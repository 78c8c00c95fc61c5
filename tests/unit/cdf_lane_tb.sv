// Unit testbench of one lane with its own reference of the adaptation and the cost
`timescale 1ns/1ps

module cdf_lane_tb;
  import cdf_pkg::*;

  parameter int COST_WIDTH = 16;

  localparam int Latency = 6;
  localparam int QueueDepth = 8;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_enable = 1'b0;

  always #0.625 clk = ~clk;

  // lane ports
  logic                   sym_valid = 1'b0;
  logic [SymbolBits-1:0]  sym_data = '0;
  logic                   sym_ready;
  logic                   cost_valid;
  logic [MessageBits-1:0] cost_data;
  logic                   cost_ready = 1'b0;
  logic                   lane_open;
  logic                   lane_empty;
  logic                   reload_request;
  logic                   open_lane = 1'b0;
  logic                   holds_update;
  logic                   protocol_error;
  logic                   clear_flags = 1'b0;
  logic [3:0]             load_small_enable = '0;
  logic [6:0]             load_small_row = '0;
  logic [255:0]           load_small_data = '0;
  logic                   load_large_enable = 1'b0;
  logic [6:0]             load_large_row = '0;
  logic [255:0]           load_large_data = '0;
  logic                   save_enable = 1'b0;
  logic [6:0]             save_row = '0;
  logic [255:0]           save_small_data;
  logic [255:0]           save_large_data;
  logic                   event_accepted;
  logic                   event_message;
  logic                   event_invalid;
  logic                   event_tile_end;

  cdf_lane #(
    .COST_WIDTH (COST_WIDTH)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_enable       (port_enable),
    .scan_enable       (1'b0),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .sym_ready         (sym_ready),
    .cost_valid        (cost_valid),
    .cost_data         (cost_data),
    .cost_ready        (cost_ready),
    .lane_open         (lane_open),
    .lane_empty        (lane_empty),
    .reload_request    (reload_request),
    .open_lane         (open_lane),
    .holds_update      (holds_update),
    .protocol_error    (protocol_error),
    .clear_flags       (clear_flags),
    .load_small_enable (load_small_enable),
    .load_small_row    (load_small_row),
    .load_small_data   (load_small_data),
    .load_large_enable (load_large_enable),
    .load_large_row    (load_large_row),
    .load_large_data   (load_large_data),
    .save_enable       (save_enable),
    .save_row          (save_row),
    .save_small_data   (save_small_data),
    .save_large_data   (save_large_data),
    .event_accepted    (event_accepted),
    .event_message     (event_message),
    .event_invalid     (event_invalid),
    .event_tile_end    (event_tile_end)
  );

  // reference context of every array
  int ref_prob [ArrayCount][LargeProbs];
  int ref_count [ArrayCount];
  int log2_table [64];
  int errors = 0;

  function automatic int floor_log2(input int value);
    int e;
    e = 0;
    while ((2 << e) <= value) begin
      e++;
    end
    return e;
  endfunction

  function automatic logic [63:0] small_word(input int index);
    logic [63:0] word;
    word = '0;
    for (int i = 0; i < SmallProbs; i++) begin
      word[ProbBits*i +: ProbBits] = ProbBits'(ref_prob[index][i]);
    end
    word[SmallCountLsb +: CountBits] = CountBits'(ref_count[index]);
    return word;
  endfunction

  function automatic logic [255:0] large_word(input int index);
    logic [255:0] word;
    word = '0;
    for (int i = 0; i < LargeProbs; i++) begin
      word[ProbBits*i +: ProbBits] = ProbBits'(ref_prob[index][i]);
    end
    word[LargeCountLsb +: CountBits] = CountBits'(ref_count[index]);
    return word;
  endfunction

  function automatic bit is_legal(input logic [SymbolBits-1:0] word);
    int index;
    int alphabet;
    index = int'(word[IndexBits-1:0]);
    alphabet = int'(word[AlphabetLsb +: 5]);
    return index < ArrayCount && alphabet >= 2 && alphabet <= 16 && !(index < SmallArrays && alphabet > 4)
        && int'(word[SymbolLsb +: 4]) < alphabet;
  endfunction

  // adaptation and cost, written from the update and cost rules
  function automatic logic [MessageBits-1:0] reference_message(input logic [SymbolBits-1:0] word);
    logic [MessageBits-1:0] message;
    int index;
    int symbol;
    int alphabet;
    int rate;
    int target;
    int upper;
    int lower;
    int gap;
    int e;
    int m;

    index = int'(word[IndexBits-1:0]);
    symbol = int'(word[SymbolLsb +: 4]);
    alphabet = int'(word[AlphabetLsb +: 5]);
    message = '0;
    message[IndexBits-1:0] = word[IndexBits-1:0];
    message[LastBit] = word[TileEndBit];
    if (!is_legal(word)) begin
      return message;
    end

    rate = 3 + (ref_count[index] > 15 ? 1 : 0) + (ref_count[index] > 31 ? 1 : 0);
    rate += floor_log2(alphabet) < 2 ? floor_log2(alphabet) : 2;
    for (int i = 0; i < alphabet - 1; i++) begin
      target = i < symbol ? 32768 : 0;
      if (target < ref_prob[index][i]) begin
        ref_prob[index][i] -= (ref_prob[index][i] - target) >>> rate;
      end else begin
        ref_prob[index][i] += (target - ref_prob[index][i]) >>> rate;
      end
    end
    ref_count[index] = ref_count[index] + 1 > 32 ? 32 : ref_count[index] + 1;

    for (int k = 0; k < alphabet; k++) begin
      upper = k == 0 ? 32768 : ref_prob[index][k-1];
      lower = k == alphabet - 1 ? 0 : ref_prob[index][k];
      gap = upper - lower;
      if (gap < MinGap) begin
        gap = MinGap;
      end
      if (gap > 32767) begin
        gap = 32767;
      end
      e = floor_log2(gap);
      m = ((gap << (14 - e)) >> 8) & 63;
      message[CostLsb + CostBits*k +: CostBits] = CostBits'((15 - e) * 256 - log2_table[m]);
    end
    return message;
  endfunction

  // random contexts: mostly ordered, some with tiny or negative gaps
  function automatic void random_context(input int index);
    int live;
    int value;
    int style;
    live = index < SmallArrays ? SmallProbs : LargeProbs;
    style = $urandom_range(0, 9);
    value = 32768;
    for (int i = 0; i < LargeProbs; i++) begin
      if (i >= live) begin
        ref_prob[index][i] = 0;
      end else if (style == 0) begin
        ref_prob[index][i] = $urandom_range(0, 32767);
      end else if (style == 1) begin
        value = value > 3 ? value - $urandom_range(0, 3) : 0;
        ref_prob[index][i] = value > 32767 ? 32767 : value;
      end else begin
        value = value > 0 ? $urandom_range(0, value - 1) : 0;
        ref_prob[index][i] = value;
      end
    end
    ref_count[index] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 63) : $urandom_range(0, 32);
  endfunction

  // scoreboard
  typedef struct {
    logic [MessageBits-1:0] message;
    longint                 accepted;
    bit                     strict;
    bit                     two_pass;
  } expect_t;

  expect_t expected [$];
  logic [SymbolBits-1:0] offers [$];
  longint cycle = 0;
  int  accepted_count = 0;
  int  message_count = 0;
  int  invalid_count = 0;
  int  tile_end_count = 0;
  int  event_accepted_count = 0;
  int  event_message_count = 0;
  int  event_invalid_count = 0;
  int  event_tile_end_count = 0;
  int  ready_percent = 100;
  int  offer_gap_percent = 0;
  bit  strict_latency = 1'b0;
  bit  check_sustained = 1'b0;
  bit  bubble_due = 1'b0;
  int  sustained_cycles = 0;
  int  sustained_accepts = 0;
  int  max_latency = 0;
  bit  reload_seen = 1'b0;
  longint reload_accept_cycle = 0;
  longint writer_cycle [3] = '{-10, -10, -10};
  int     writer_index [3] = '{-1, -1, -1};
  int     distance_count [1:3] = '{0, 0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One bench cycle: at the falling edge, drive both ports and decide the handshakes of the next rising edge.
  task automatic bench_cycle();
    logic [SymbolBits-1:0] word;
    expect_t item;
    bit wide;
    bit accepted;

    @(negedge clk);
    open_lane = 1'b0;
    clear_flags = 1'b0;

    // events of the last edge
    event_accepted_count += int'(event_accepted);
    event_message_count += int'(event_message);
    event_invalid_count += int'(event_invalid);
    event_tile_end_count += int'(event_tile_end);

    // cost side
    cost_ready = $urandom_range(1, 100) <= ready_percent;
    if (cost_valid && cost_ready) begin
      if (expected.size() == 0) begin
        $error("message %0d with none expected: %h", message_count, cost_data);
        errors++;
      end else begin
        item = expected.pop_front();
        if (cost_data !== item.message) begin
          $error("message %0d mismatch\n  got  %h\n  want %h", message_count, cost_data, item.message);
          errors++;
        end
        if (item.strict && cycle - item.accepted > max_latency) begin
          max_latency = int'(cycle - item.accepted);
        end
        if (item.strict && cycle - item.accepted != Latency + (item.two_pass ? 1 : 0)) begin
          $error("message %0d latency %0d edges", message_count, cycle - item.accepted);
          errors++;
        end
      end
      message_count++;
    end

    // symbol side: a word once offered stays until taken
    if (offers.size() != 0 && (sym_valid || $urandom_range(1, 100) > offer_gap_percent)) begin
      sym_valid = 1'b1;
      sym_data = offers[0];
    end else begin
      sym_valid = 1'b0;
      sym_data = SymbolBits'($urandom);
    end

    if (check_sustained && sym_valid) begin
      sustained_cycles++;
      if (!sym_ready && !bubble_due) begin
        $error("ready low in sustained traffic at cycle %0d", cycle);
        errors++;
      end
      if (sym_ready && bubble_due) begin
        $error("no bubble after a two-pass array at cycle %0d", cycle);
        errors++;
      end
    end

    accepted = sym_valid && sym_ready;
    bubble_due = 1'b0;
    if (accepted) begin
      word = offers.pop_front();
      wide = COST_WIDTH < CostSlots && word[IndexBits-1:7] == 4'b0100;
      item.message = reference_message(word);
      item.accepted = cycle;
      item.strict = strict_latency;
      item.two_pass = wide;
      expected.push_back(item);
      accepted_count++;
      sustained_accepts += int'(check_sustained);
      invalid_count += int'(!is_legal(word));
      tile_end_count += int'(word[TileEndBit]);
      for (int d = 1; d <= 3; d++) begin
        for (int w = 0; w < 3; w++) begin
          if (is_legal(word) && writer_index[w] == int'(word[IndexBits-1:0]) && cycle - writer_cycle[w] == d) begin
            distance_count[d]++;
          end
        end
      end
      if (is_legal(word)) begin
        for (int w = 2; w > 0; w--) begin
          writer_cycle[w] = writer_cycle[w-1];
          writer_index[w] = writer_index[w-1];
        end
        writer_cycle[0] = cycle;
        writer_index[0] = int'(word[IndexBits-1:0]);
      end
      if (word[TileEndBit] && !word[UpdateTileBit] && !word[LastTileBit]) begin
        reload_seen = 1'b1;
        reload_accept_cycle = cycle;
      end
      bubble_due = wide;
    end
  endtask

  // With cost ready held low the lane must take exactly one symbol for each queue entry.
  task automatic stalled_accepts(input string when);
    int accepted_before;
    accepted_before = accepted_count;
    ready_percent = 0;
    for (int n = 0; n < 2 * QueueDepth; n++) begin
      offers.push_back(make_symbol(1'b0));
      offers[offers.size() - 1][TileEndBit] = 1'b0;
    end
    repeat (4 * QueueDepth) bench_cycle();
    if (accepted_count - accepted_before != QueueDepth) begin
      $error("%s: %0d symbols taken with cost ready low, queue depth %0d", when, accepted_count - accepted_before, QueueDepth);
      errors++;
    end
    ready_percent = 100;
  endtask

  // symbol stream with many same-array runs at distance 1, 2 and 3
  int arrays_alphabet [ArrayCount];
  int recent [3];

  function automatic logic [SymbolBits-1:0] make_symbol(input bit allow_invalid);
    logic [SymbolBits-1:0] word;
    int index;
    int alphabet;
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 30) begin
      index = recent[0];
    end else if (choice < 45) begin
      index = recent[1];
    end else if (choice < 55) begin
      index = recent[2];
    end else if (choice < 70) begin
      index = $urandom_range(SmallArrays, ArrayCount - 1);
    end else begin
      index = $urandom_range(0, SmallArrays - 1);
    end
    alphabet = arrays_alphabet[index];
    if ($urandom_range(0, 19) == 0) begin
      alphabet = index < SmallArrays ? $urandom_range(2, 4) : $urandom_range(2, 16);
    end
    word = '0;
    word[IndexBits-1:0] = IndexBits'(index);
    word[AlphabetLsb +: 5] = 5'(alphabet);
    word[SymbolLsb +: 4] = 4'($urandom_range(0, alphabet - 1));
    word[TileStartBit] = $urandom_range(0, 9) == 0;
    word[UpdateTileBit] = $urandom_range(0, 9) == 0;
    word[LastTileBit] = $urandom_range(0, 9) == 0;
    if (allow_invalid && $urandom_range(0, 99) == 0) begin
      case ($urandom_range(0, 4))
        0: word[IndexBits-1:0] = IndexBits'($urandom_range(ArrayCount, 2047));
        1: word[AlphabetLsb +: 5] = 5'($urandom_range(0, 1));
        2: word[AlphabetLsb +: 5] = 5'($urandom_range(17, 31));
        3: begin
          word[SymbolLsb +: 4] = 4'd15;
          word[AlphabetLsb +: 5] = 5'($urandom_range(2, 15));
        end
        default: word[AlphabetLsb +: 5] = index < SmallArrays ? 5'($urandom_range(5, 16)) : 5'(alphabet);
      endcase
    end
    recent[2] = recent[1];
    recent[1] = recent[0];
    recent[0] = index;
    return word;
  endfunction

  task automatic load_array(input int index);
    random_context(index);
    bench_cycle();
    if (index < SmallArrays) begin
      load_small_enable = 4'b0001 << (index % 4);
      load_small_row = 7'(index / 4);
      load_small_data = {4{small_word(index)}};
    end else begin
      load_large_enable = 1'b1;
      load_large_row = 7'(index - SmallArrays);
      load_large_data = large_word(index);
    end
    bench_cycle();
    load_small_enable = '0;
    load_large_enable = 1'b0;
  endtask

  task automatic check_saved();
    for (int row = 0; row < 128; row++) begin
      bench_cycle();
      save_enable = 1'b1;
      save_row = 7'(row);
      bench_cycle();
      save_enable = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (save_small_data[64*b +: 64] !== small_word(4*row + b)) begin
          $error("saved array %0d: %h, want %h", 4*row + b, save_small_data[64*b +: 64], small_word(4*row + b));
          errors++;
        end
      end
      if (save_large_data !== large_word(SmallArrays + row)) begin
        $error("saved array %0d: %h, want %h", SmallArrays + row, save_large_data, large_word(SmallArrays + row));
        errors++;
      end
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected.size() != 0 || offers.size() != 0) && limit < 20000) begin
      bench_cycle();
      limit++;
    end
    if (limit == 20000) begin
      $error("drain timed out with %0d messages outstanding", expected.size());
      errors++;
    end
  endtask

  task automatic open_and_wait();
    bench_cycle();
    open_lane = 1'b1;
    bench_cycle();
    if (!lane_open || reload_request) begin
      $error("lane did not open");
      errors++;
    end
  endtask

  // tile end that needs a reload: ready must fall at the accepting edge and stay low until open_lane
  task automatic serve_reload();
    bench_cycle();
    while (!lane_empty) begin
      if (sym_ready) begin
        $error("ready high while a reload is pending");
        errors++;
      end
      bench_cycle();
    end
    if (cycle != reload_accept_cycle + 4) begin
      $error("lane empty %0d edges after the tile end", cycle - reload_accept_cycle);
      errors++;
    end
    if (!reload_request || lane_open) begin
      $error("no reload request after a tile end");
      errors++;
    end
    for (int n = 0; n < 6; n++) begin
      load_array(n < 3 ? $urandom_range(0, SmallArrays - 1) : $urandom_range(SmallArrays, ArrayCount - 1));
      if (sym_ready) begin
        $error("ready high during a reload");
        errors++;
      end
    end
    reload_seen = 1'b0;
    open_and_wait();
  endtask

  // Forced runs drive the context port where the lane's assertions must stop it, at one known edge. The
  // load_draining run loads at the edge that writes the closing tile end's update, so the lane is shut but
  // not drained and the load also meets that update on the write port.
  task automatic forced_access(input string kind);
    logic [SymbolBits-1:0] word;
    longint accept_cycle;

    open_and_wait();
    repeat (2) bench_cycle();
    if (kind == "load_draining") begin
      word = '0;
      word[IndexBits-1:0] = IndexBits'(SmallArrays + 5);
      word[AlphabetLsb +: 5] = 5'd16;
      word[TileEndBit] = 1'b1;
      word[LastTileBit] = 1'b1;
      offers.push_back(word);
      while (offers.size() != 0) begin
        bench_cycle();
      end
      // the symbol is taken at the next edge, and its update is written three edges later
      accept_cycle = cycle + 1;
      while (cycle < accept_cycle + 2) begin
        bench_cycle();
      end
      if (lane_open || lane_empty) begin
        $display("ERROR: lane open %0d, empty %0d before the forced load", lane_open, lane_empty);
        errors++;
      end
      load_large_enable = 1'b1;
      load_large_row = 7'd5;
    end else if (kind == "load_open") begin
      load_small_enable = 4'b0001;
      load_small_row = 7'd3;
    end else if (kind == "save_open") begin
      save_enable = 1'b1;
      save_row = 7'd3;
    end else begin
      $display("ERROR: unknown forced access '%s'", kind);
      errors++;
    end
    $display("FORCED %s at %0d ps", kind, longint'(($realtime + 0.625) * 1000.0));
    bench_cycle();
    load_small_enable = '0;
    load_large_enable = 1'b0;
    save_enable = 1'b0;
    repeat (8) bench_cycle();
    if (errors == 0) begin
      $display("forced run ended");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    int phase_symbols;
    int seed;
    string forced_kind;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int m = 0; m < 64; m++) begin
      log2_table[m] = int'($floor(256.0 * $ln(1.0 + m / 64.0) / $ln(2.0) + 0.5));
    end
    for (int a = 0; a < ArrayCount; a++) begin
      arrays_alphabet[a] = a < SmallArrays ? $urandom_range(2, 4) : ($urandom_range(0, 1) ? 16 : $urandom_range(2, 16));
    end
    recent = '{0, 1, 2};

    // reset: no handshake while in reset
    repeat (4) @(negedge clk);
    if (sym_ready || cost_valid) begin
      $error("handshake during reset");
      errors++;
    end
    port_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (sym_ready || lane_open || !lane_empty || reload_request || holds_update || protocol_error) begin
      $error("lane state after reset");
      errors++;
    end
    if ($value$plusargs("forced=%s", forced_kind)) begin
      forced_access(forced_kind);
    end

    // load every array, then read the store back through the save port
    for (int row = 0; row < 128; row++) begin
      for (int b = 0; b < 4; b++) begin
        random_context(4*row + b);
      end
      random_context(SmallArrays + row);
      if (row == 2 || row == 8) begin
        ref_prob[4*row] = '{default: 0};
        ref_prob[SmallArrays + row] = '{default: 0};
      end
      bench_cycle();
      load_small_enable = 4'b1111;
      load_small_row = 7'(row);
      load_small_data = {small_word(4*row + 3), small_word(4*row + 2), small_word(4*row + 1), small_word(4*row)};
      load_large_enable = 1'b1;
      load_large_row = 7'(row);
      load_large_data = large_word(SmallArrays + row);
    end
    bench_cycle();
    load_small_enable = '0;
    load_large_enable = 1'b0;
    check_saved();

    // sustained traffic, cost ready held high: latency and one symbol a cycle
    open_and_wait();
    strict_latency = 1'b1;

    // a zero first probability gives a gap of 32768 for symbol 0
    for (int n = 0; n < 12; n++) begin
      logic [SymbolBits-1:0] word;
      word = '0;
      word[IndexBits-1:0] = IndexBits'(n % 2 == 0 ? 8 : SmallArrays + 8);
      word[AlphabetLsb +: 5] = n % 2 == 0 ? 5'd4 : 5'd16;
      offers.push_back(word);
    end
    for (int n = 0; n < 3000; n++) begin
      offers.push_back(make_symbol(1'b1));
    end
    check_sustained = 1'b1;
    while (offers.size() != 0) begin
      bench_cycle();
    end
    check_sustained = 1'b0;
    drain();
    $display("FIGURE lane_symbols_per_cycle %0.3f", real'(sustained_accepts) / real'(sustained_cycles));

    // queue depth with the queue drained, then every stalled message in order
    strict_latency = 1'b0;
    stalled_accepts("drained queue");
    drain();
    strict_latency = 1'b1;

    // one four-symbol array coded with one symbol until its gaps saturate
    for (int n = 0; n < 800; n++) begin
      logic [SymbolBits-1:0] word;
      word = '0;
      word[IndexBits-1:0] = 11'd5;
      word[AlphabetLsb +: 5] = 5'd4;
      word[SymbolLsb +: 4] = 4'd2;
      offers.push_back(word);
    end
    drain();

    // random valid and ready, tile ends with reloads
    strict_latency = 1'b0;
    for (int round = 0; round < 12; round++) begin
      ready_percent = round % 3 == 0 ? 20 : (round % 3 == 1 ? 70 : 100);
      offer_gap_percent = round % 4 == 0 ? 0 : 30;
      phase_symbols = $urandom_range(100, 400);
      for (int n = 0; n < phase_symbols; n++) begin
        offers.push_back(make_symbol(1'b1));
      end
      offers[phase_symbols - 1][TileEndBit] = 1'b1;
      offers[phase_symbols - 1][UpdateTileBit] = 1'b0;
      offers[phase_symbols - 1][LastTileBit] = 1'b0;
      while (offers.size() != 0) begin
        bench_cycle();
        if (reload_seen) begin
          serve_reload();
        end
      end
      if (round % 4 == 3) begin
        ready_percent = 0;
        repeat (40) bench_cycle();
        ready_percent = 100;
      end
    end
    ready_percent = 100;
    drain();

    // last tile with the update marker closes the lane and keeps its context
    offers.push_back(make_symbol(1'b0));
    offers[0][TileEndBit] = 1'b1;
    offers[0][UpdateTileBit] = 1'b1;
    offers[0][LastTileBit] = 1'b1;
    drain();
    repeat (4) bench_cycle();
    if (lane_open || reload_request || !holds_update || protocol_error || sym_ready || !lane_empty) begin
      $error("lane state after the last tile");
      errors++;
    end
    check_saved();
    clear_flags = 1'b1;
    bench_cycle();
    if (holds_update) begin
      $error("holds_update not cleared");
      errors++;
    end

    // update marker without the last-tile marker is a protocol error and closes the lane
    open_and_wait();
    for (int n = 0; n < 20; n++) begin
      offers.push_back(make_symbol(1'b0));
      offers[n][TileEndBit] = 1'b0;
    end
    offers[19][TileEndBit] = 1'b1;
    offers[19][UpdateTileBit] = 1'b1;
    offers[19][LastTileBit] = 1'b0;
    offers.push_back(make_symbol(1'b0));
    repeat (60) bench_cycle();
    if (lane_open || !protocol_error || !holds_update || offers.size() != 1) begin
      $error("lane state after a protocol error");
      errors++;
    end
    offers.delete();
    sym_valid = 1'b0;
    clear_flags = 1'b1;
    bench_cycle();
    if (protocol_error || holds_update) begin
      $error("flags not cleared");
      errors++;
    end

    // last tile without the update marker
    open_and_wait();
    for (int n = 0; n < 10; n++) begin
      offers.push_back(make_symbol(1'b0));
      offers[n][TileEndBit] = n == 9;
      offers[n][UpdateTileBit] = 1'b0;
      offers[n][LastTileBit] = 1'b1;
    end
    drain();
    repeat (4) bench_cycle();
    if (lane_open || holds_update || protocol_error) begin
      $error("lane state after a plain last tile");
      errors++;
    end

    // events against the bench's own counts
    if (event_accepted_count != accepted_count || event_message_count != message_count
        || event_invalid_count != invalid_count || event_tile_end_count != tile_end_count) begin
      $error("events %0d %0d %0d %0d, want %0d %0d %0d %0d", event_accepted_count, event_message_count,
             event_invalid_count, event_tile_end_count, accepted_count, message_count, invalid_count,
             tile_end_count);
      errors++;
    end

    // reset mid-traffic: port_enable falls between edges, no handshake completes at the next edge
    open_and_wait();
    for (int n = 0; n < 50; n++) begin
      offers.push_back(make_symbol(1'b0));
      offers[n][TileEndBit] = 1'b0;
    end
    ready_percent = 50;
    repeat (20) bench_cycle();
    #0.2;
    port_enable = 1'b0;
    #0.01;
    if (sym_ready || cost_valid) begin
      $error("handshake enabled with port_enable low");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (sym_ready || cost_valid || lane_open || !lane_empty) begin
      $error("lane not idle in reset");
      errors++;
    end

    // After the reset the credits are the queue depth again. Messages lost in the reset and the
    // contexts that their updates left are not checked from here on.
    expected.delete();
    offers.delete();
    port_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    open_and_wait();
    stalled_accepts("after reset");

    // core reset with the queue full, and the depth again after it
    @(negedge clk);
    port_enable = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (cost_valid || sym_ready) begin
      $error("handshake in reset with the queue full");
      errors++;
    end
    expected.delete();
    offers.delete();
    port_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    open_and_wait();
    stalled_accepts("reset with the queue full");

    $display("FIGURE latency_cycles %0d", max_latency);
    $display("accepted %0d messages %0d invalid %0d tile ends %0d", accepted_count, message_count, invalid_count,
             tile_end_count);
    $display("same-array updates at distance 1, 2, 3: %0d %0d %0d", distance_count[1], distance_count[2],
             distance_count[3]);
    if (distance_count[1] < 100 || distance_count[2] < 100 || distance_count[3] < 100) begin
      $display("ERROR: too few same-array runs");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
