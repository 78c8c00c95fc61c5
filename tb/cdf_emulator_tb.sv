`timescale 1ns/1ps

// Self-checking top-level testbench of cdf_emulator, driven by the case files in tests/cases
module cdf_emulator_tb;

  localparam int Lanes = 2;
  localparam int MaxLatency = 10;
  localparam int TwoPassLatency = 7;
  localparam int MaxErrors = 5;
  localparam int SymbolDigits = 6;
  localparam int MessageDigits = 51;
  localparam int QuietCycles = 64;
  localparam int SinkStallCycles = 32;
  localparam real StallLimitNs = 5000.0;
  localparam real EndStallLimitNs = 2000.0;
  localparam real RunLimitNs = 100000.0;
  localparam real FailTailNs = 200.0;
  localparam real DriveDelayNs = 0.2;

  localparam logic [1:0] HtransIdle = 2'b00;
  localparam logic [1:0] HtransNonseq = 2'b10;
  localparam logic [2:0] HsizeWord = 3'd2;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCommand = 12'h004;
  localparam logic [11:0] AddrArray = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [31:0] IdValue = 32'h4344_4601;
  localparam logic [31:0] StatusSettleMask = 32'h0000_0801;

  // run options
  string test_name;
  int core_reset_steps = 0;
  int stalled_reset_step = -1;
  int fabric_reset_steps = 0;
  string case_dir;
  int unsigned seed;
  int cost_width;
  real core_period;
  real fabric_period;
  bit random_ready;
  bit random_gaps;
  bit random_drops;
  bit print_figures;
  bit check_latency;
  bit host_prologue;
  bit trace;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  bit core_monitor_on = 1'b0;
  bit fabric_monitor_on = 1'b0;
  bit clocks_started = 1'b0;

  // ports
  logic [Lanes-1:0] sym_valid;
  logic [23:0] sym_data [Lanes];
  logic [Lanes-1:0] sym_ready;
  logic [Lanes-1:0] cost_valid;
  logic [203:0] cost_data [Lanes];
  logic [Lanes-1:0] cost_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  // single slave, so the interconnect returns its own hreadyout
  assign ahb_hready = ahb_hreadyout;

  // The width runs define CDF_COST_WIDTH for their own build. The build for design.json leaves the design's
  // default of 16.
`ifdef CDF_COST_WIDTH
  localparam int BuildCostWidth = `CDF_COST_WIDTH;
  defparam dut.COST_WIDTH = BuildCostWidth;
`else
  localparam int BuildCostWidth = 16;
`endif

  cdf_emulator dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .sym0_valid    (sym_valid[0]),
    .sym0_data     (sym_data[0]),
    .sym0_ready    (sym_ready[0]),
    .sym1_valid    (sym_valid[1]),
    .sym1_data     (sym_data[1]),
    .sym1_ready    (sym_ready[1]),
    .cost0_valid   (cost_valid[0]),
    .cost0_data    (cost_data[0]),
    .cost0_ready   (cost_ready[0]),
    .cost1_valid   (cost_valid[1]),
    .cost1_data    (cost_data[1]),
    .cost1_ready   (cost_ready[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // errors and end of run
  int error_count = 0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  function automatic void fail(input string text);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", now_ns(), text);
    if (error_count >= MaxErrors) begin
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $finish;
    end
  endfunction

  // A failing run stops shortly after its first error, so that a hung design costs little time.
  initial begin
    wait (error_count > 0);
    #(FailTailNs);
    finish_run();
  end

  // bench random numbers
  // A private xorshift keeps every run repeatable when the simulator reseeds $urandom.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic logic [23:0] random_symbol();
    return next_random() & 24'hFF_FFFF;
  endfunction

  // case files
  logic [23:0] symbol_words [Lanes][$];
  int symbol_starts [Lanes][$];
  logic [203:0] message_words [Lanes][$];
  int message_starts [Lanes][$];
  int segment_count;

  typedef struct {
    byte op;
    int line_number;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int lane;
    int count;
    bit core_domain;
  } host_step_t;

  host_step_t host_steps [$];
  bit lane_gated [Lanes];
  // I steps: symbols offered after exactly one idle cycle, by their place in the file
  bit idle_before [Lanes][int];

  function automatic string strip(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit is_hex(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_word(input string text, input int digits);
    return is_hex(text) && text.len() <= digits;
  endfunction

  function automatic bit is_decimal(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (!(text[i] >= "0" && text[i] <= "9")) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void split(input string text, output string fields [$]);
    string field;
    fields = {};
    field = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t") begin
        if (field.len() > 0) fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(text[i])};
      end
    end
    if (field.len() > 0) fields.push_back(field);
  endfunction

  // A stream file holds one hex word a line, and a line "--" starts the next segment.
  task automatic load_stream(input string path, input int digits, output logic [203:0] words [$],
                             output int starts [$]);
    int file;
    int line_number;
    string line;
    logic [203:0] value;
    words = {};
    starts = {0};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      line = strip(line);
      if (line.len() == 0) continue;
      if (line == "--") begin
        starts.push_back(words.size());
        continue;
      end
      if (line.len() != digits || !is_hex(line) || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s line %0d: not a %0d-digit hex word: '%s'", path, line_number, digits, line));
        continue;
      end
      words.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_host(input string path);
    int file;
    int line_number;
    string line;
    string fields [$];
    host_step_t step;
    bit ok;
    host_steps = {};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, fields);
      step = '{op: fields[0][0], line_number: line_number, address: '0, data: '0, mask: '1, lane: 0,
               count: 0, core_domain: 1'b0};
      ok = fields[0].len() == 1;
      case (fields[0])
        "W", "E": begin
          ok = fields.size() == 3 && is_word(fields[1], 3) && is_word(fields[2], 8);
          if (ok) begin
            step.address = fields[1].atohex();
            step.data = fields[2].atohex();
          end
        end
        "R", "P": begin
          ok = fields.size() == 4 && is_word(fields[1], 3) && is_word(fields[2], 8) && is_word(fields[3], 8);
          if (ok) begin
            step.address = fields[1].atohex();
            step.data = fields[2].atohex();
            step.mask = fields[3].atohex();
          end
        end
        "G", "M", "I": begin
          ok = fields.size() == 3 && is_decimal(fields[1]) && is_decimal(fields[2]) && fields[1].atoi() < Lanes;
          if (ok) begin
            step.lane = fields[1].atoi();
            step.count = fields[2].atoi();
            if (step.op == "G") lane_gated[step.lane] = 1'b1;
            if (step.op == "I") begin
              ok = step.count > 0;
              idle_before[step.lane][step.count] = 1'b1;
            end
          end
        end
        "D": begin
          ok = fields.size() == 2 && is_decimal(fields[1]);
          if (ok) step.count = fields[1].atoi();
        end
        "X": begin
          ok = fields.size() == 3 && (fields[1] == "core" || fields[1] == "fabric") && is_decimal(fields[2])
               && fields[2].atoi() > 0;
          if (ok) begin
            step.core_domain = fields[1] == "core";
            step.count = fields[2].atoi();
          end
        end
        default: ok = 1'b0;
      endcase
      if (!ok) begin
        fail($sformatf("%s line %0d: unparsed host step '%s'", path, line_number, line));
        continue;
      end
      host_steps.push_back(step);
    end
    $fclose(file);
  endtask

  task automatic load_case();
    logic [203:0] words [$];
    int starts [$];
    string lane_name;
    for (int lane = 0; lane < Lanes; lane++) begin
      lane_name = $sformatf("%s/lane%0d", case_dir, lane);
      load_stream({lane_name, "_symbols.hex"}, SymbolDigits, words, starts);
      symbol_words[lane] = {};
      foreach (words[i]) symbol_words[lane].push_back(words[i][23:0]);
      symbol_starts[lane] = starts;
      load_stream({lane_name, "_messages.hex"}, MessageDigits, words, starts);
      message_words[lane] = words;
      message_starts[lane] = starts;
      lane_gated[lane] = 1'b0;
      idle_before[lane].delete();
    end
    load_host({case_dir, "/host.txt"});

    segment_count = symbol_starts[0].size();
    for (int lane = 0; lane < Lanes; lane++) begin
      if (symbol_starts[lane].size() != segment_count || message_starts[lane].size() != segment_count) begin
        fail($sformatf("lane %0d: symbol and message files disagree on the number of segments", lane));
      end
    end
    $display("case %s: %0d segments, lane 0 %0d symbols %0d messages, lane 1 %0d symbols %0d messages, %0d host steps",
             case_dir, segment_count, symbol_words[0].size(), message_words[0].size(), symbol_words[1].size(),
             message_words[1].size(), host_steps.size());
  endtask

  // run setup
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cost_width = BuildCostWidth;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = {"tests/cases/", test_name};
    trace = $test$plusargs("trace");

    // fabric_clk runs 0.24% slow against its 2.5 ns, so its edges sweep every core_clk phase
    fabric_period = 2.506;

    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5555;
    if (random_state == 0) random_state = 32'h1;
    random_ready = 1'b0;
    random_gaps = 1'b0;
    random_drops = 1'b0;
    print_figures = 1'b0;
    check_latency = 1'b1;
    host_prologue = 1'b0;
    // Every run checks every message, the port monitors and, with cost ready held high, the latency of
    // every symbol. The comments name the design review findings that each run's case is built for.
    case (test_name)

      // R6: throughput and latency figures
      "workload": print_figures = 1'b1;

      // R6: credits with the cost queue full, order kept under random stalls on both ports
      "backpressure": begin
        random_ready = 1'b1;
        random_gaps = 1'b1;
        check_latency = 1'b0;
      end

      // sources that withdraw or change their word while ready is low, on top of the backpressure run's stalls
      "source_drops": begin
        random_ready = 1'b1;
        random_gaps = 1'b1;
        random_drops = 1'b1;
        check_latency = 1'b0;
      end

      // R1: latency of every tile's first symbol, both lanes reloading together
      // R2: update tile on either lane; R4: an idle lane and the next frame's symbols offered early
      // second review 1 and 2: tile ends on the first arrays reloaded, frame commands posted early
      "frames": ;

      // R5: back-to-back table loads; second review 4: TABLE_WRITE during a frame; bench-made AHB errors
      "host": host_prologue = 1'b1;

      // invalid symbols among valid ones on the same arrays
      "invalid": ;

      // R7: same-symbol runs to the count limit and the minimum probability
      "saturation": ;

      // R3: core reset in mid-transfer just after and just before a core_clk edge, access right after it.
      // The second reset comes with both cost sinks stalled, so that it meets full cost queues.
      "reset_core": stalled_reset_step = 1;

      // R5: fabric reset in a command handshake; second review 5: access in the first cycle after it
      "reset_fabric": ;

      // R2: update tile without the last-tile marker, FRAME_END with no update tile
      "protocol": ;

      // second review 3: core reset with a command outstanding, nothing replayed; its core reset comes
      // half a cycle after an edge, the phase that reset_core leaves out
      "abort": core_reset_steps = 2;

      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("test %s, seed %0d, COST_WIDTH %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, case %s", test_name, seed,
             cost_width, core_period, fabric_period, case_dir);
    load_case();
    if (error_count > 0) finish_run();
    clocks_started = 1'b1;
  end

  // clocks
  initial begin
    wait (clocks_started);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_started);
    #0.37;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // edge counters
  longint core_edge = 0;
  realtime fabric_edge_time = 0.0;

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge fabric_clk) fabric_edge_time = $realtime;

  // lane state
  int symbol_next [Lanes];
  int symbol_release [Lanes];   // G and M counts are taken from the start of the current segment
  int message_next [Lanes];
  int segment = 0;
  bit core_reset_step = 1'b0;
  longint accept_edges [Lanes][$];
  bit accept_single [Lanes][$];
  bit accept_tile_start [Lanes][$];
  int tile_start_latency_max = 0;
  int tile_start_samples = 0;
  longint accepted_total [Lanes];
  int latency_max [Lanes];
  int latency_min [Lanes];
  int outstanding_max [Lanes];
  int latency_samples [Lanes];
  realtime last_progress = 0.0;
  int idle_symbol [Lanes];
  longint idle_after_edge [Lanes];

  // the word each source holds on offer, which a source drop may hide from the port for a few cycles
  bit offer_valid [Lanes];
  logic [23:0] offer_data [Lanes];
  longint words_withdrawn [Lanes];
  longint words_changed [Lanes];
  longint words_withdrawn_ready [Lanes];

  // two-pass symbols
  bit bubble_due [Lanes];
  bit resume_due [Lanes];
  longint bubble_edges [Lanes];
  int two_pass_latency_max [Lanes];
  int two_pass_samples [Lanes];

  // throughput window
  bit window_started [Lanes];
  bit window_ended [Lanes];
  longint window_start_edge [Lanes];
  longint window_start_count [Lanes];
  longint window_end_edge [Lanes];
  longint window_end_count [Lanes];
  longint window_start_bubbles [Lanes];
  longint window_end_bubbles [Lanes];

  // lane open and closed, as the port must show it
  bit lane_closed [Lanes];
  bit start_pending [Lanes];
  longint ready_low_until [Lanes];
  bit ready_held [Lanes];
  bit end_quiet = 1'b0;
  bit sink_stalled = 1'b0;

  // cost sink pattern
  int ready_mode [Lanes];
  int ready_mode_left [Lanes];
  logic [203:0] held_data [Lanes];
  bit held_pending [Lanes];

  initial begin
    for (int lane = 0; lane < Lanes; lane++) begin
      sym_valid[lane] = 1'b0;
      sym_data[lane] = '0;
      cost_ready[lane] = 1'b1;
      symbol_next[lane] = 0;
      symbol_release[lane] = 0;
      message_next[lane] = 0;
      accepted_total[lane] = 0;
      latency_max[lane] = 0;
      latency_min[lane] = 1 << 30;
      outstanding_max[lane] = 0;
      latency_samples[lane] = 0;
      window_started[lane] = 1'b0;
      window_ended[lane] = 1'b0;
      window_start_edge[lane] = 0;
      window_start_count[lane] = 0;
      window_end_edge[lane] = 0;
      window_end_count[lane] = 0;
      ready_mode[lane] = 0;
      ready_mode_left[lane] = 0;
      held_data[lane] = '0;
      held_pending[lane] = 1'b0;
      lane_closed[lane] = 1'b1;
      start_pending[lane] = 1'b0;
      ready_low_until[lane] = 0;
      ready_held[lane] = 1'b0;
      idle_symbol[lane] = -1;
      idle_after_edge[lane] = 0;
      offer_valid[lane] = 1'b0;
      offer_data[lane] = '0;
      words_withdrawn[lane] = 0;
      words_changed[lane] = 0;
      words_withdrawn_ready[lane] = 0;
      bubble_due[lane] = 1'b0;
      resume_due[lane] = 1'b0;
      bubble_edges[lane] = 0;
      two_pass_latency_max[lane] = 0;
      two_pass_samples[lane] = 0;
      window_start_bubbles[lane] = 0;
      window_end_bubbles[lane] = 0;
    end
  end

  function automatic int symbol_segment_end(input int lane);
    return segment + 1 < symbol_starts[lane].size() ? symbol_starts[lane][segment + 1] : symbol_words[lane].size();
  endfunction

  function automatic int message_segment_end(input int lane);
    return segment + 1 < message_starts[lane].size() ? message_starts[lane][segment + 1] : message_words[lane].size();
  endfunction

  // A sixteen-symbol array takes two passes when the cost generator is narrower than sixteen.
  function automatic bit single_pass(input logic [23:0] word);
    return cost_width >= 16 || word[10:0] < 11'd512 || word[10:0] >= 11'd640;
  endfunction

  function automatic string message_text(input logic [203:0] message);
    return $sformatf("index %0d last %0d costs %h", message[10:0], message[203], message[202:11]);
  endfunction

  // At a core reset step both streams drop the rest of their segment and move to the next one.
  task automatic move_to_next_segment();
    for (int lane = 0; lane < Lanes; lane++) begin
      $display("core reset at %0.3f ns: lane %0d delivered %0d of %0d messages of segment %0d", now_ns(), lane,
               message_next[lane] - message_starts[lane][segment],
               message_segment_end(lane) - message_starts[lane][segment], segment);
    end
    if (segment + 1 >= segment_count) begin
      fail("core reset step with no segment left in the case files");
      return;
    end
    segment++;
    for (int lane = 0; lane < Lanes; lane++) begin
      symbol_next[lane] = symbol_starts[lane][segment];
      message_next[lane] = message_starts[lane][segment];
      accept_edges[lane] = {};
      accept_single[lane] = {};
      accept_tile_start[lane] = {};
      lane_closed[lane] = 1'b1;
      start_pending[lane] = 1'b0;
      ready_low_until[lane] = 0;
      ready_held[lane] = 1'b0;
      idle_symbol[lane] = -1;
      bubble_due[lane] = 1'b0;
      resume_due[lane] = 1'b0;
    end
  endtask

  // symbol sources, cost sinks and the message scoreboard
  always @(posedge core_clk) begin
    bit accepted;
    bit moved;
    bit offer;
    longint accept_edge;
    int latency;
    bit tile_start;
    bit single;
    bit bubble;
    logic [203:0] expected;

    moved = 1'b0;
    if (!core_rst_n && core_reset_step) begin
      core_reset_step = 1'b0;
      move_to_next_segment();
      moved = 1'b1;
    end

    for (int lane = 0; lane < Lanes; lane++) begin

      // A lane opens only through a FRAME_START that enables it, and stays shut for a whole load after
      // any tile end.
      if (sym_ready[lane] && core_rst_n && !moved) begin
        if (core_edge <= ready_low_until[lane]) begin
          fail($sformatf("sym%0d_ready high %0d cycles after a tile end, inside the 256-cycle load", lane,
                         core_edge - (ready_low_until[lane] - 256)));
        end
        if (lane_closed[lane]) begin
          if (!start_pending[lane]) fail($sformatf("sym%0d_ready high on a closed lane with no FRAME_START posted for it", lane));
          lane_closed[lane] = 1'b0;
          start_pending[lane] = 1'b0;
        end
      end

      // With cost ready held high, an open lane drops ready only at a tile end and, below the full cost
      // generator width, for exactly the one cycle after a two-pass symbol.
      bubble = bubble_due[lane] && core_rst_n && !moved;
      if (bubble) bubble_edges[lane]++;
      if (bubble && sym_ready[lane]) begin
        fail($sformatf("sym%0d_ready high in the cycle after a two-pass symbol", lane));
      end
      if (ready_held[lane] && !sym_ready[lane] && core_rst_n && !moved && !random_ready && !sink_stalled
          && !bubble_due[lane]) begin
        fail($sformatf("sym%0d_ready fell on an open lane with cost%0d_ready high", lane, lane));
      end
      ready_held[lane] = (sym_ready[lane] || resume_due[lane]) && core_rst_n && !moved;
      bubble_due[lane] = 1'b0;
      resume_due[lane] = 1'b0;

      // symbol accepted
      accepted = sym_valid[lane] && sym_ready[lane];
      if (accepted && !moved && (!offer_valid[lane] || sym_data[lane] !== offer_data[lane])) begin
        fail($sformatf("lane %0d: bench fault, word %h taken that the source does not hold", lane, sym_data[lane]));
      end
      if (accepted && !moved) begin
        if (idle_before[lane].exists(symbol_next[lane])
            && (idle_symbol[lane] != symbol_next[lane] || core_edge != idle_after_edge[lane] + 2)) begin
          fail($sformatf("lane %0d symbol %0d: accepted %0d cycles after symbol %0d, not after exactly one idle cycle",
                         lane, symbol_next[lane], core_edge - idle_after_edge[lane], symbol_next[lane] - 1));
        end
        accept_edges[lane].push_back(core_edge);
        accept_single[lane].push_back(single_pass(sym_data[lane]));
        if (!single_pass(sym_data[lane])) begin
          bubble_due[lane] = 1'b1;
          resume_due[lane] = 1'b1;
        end
        accept_tile_start[lane].push_back(sym_data[lane][20]);
        accepted_total[lane]++;
        symbol_next[lane]++;
        last_progress = $realtime;
        if (sym_data[lane][21]) begin
          ready_held[lane] = 1'b0;
          resume_due[lane] = 1'b0;
          ready_low_until[lane] = core_edge + 256;
          if (sym_data[lane][22] || sym_data[lane][23]) lane_closed[lane] = 1'b1;
        end
      end

      // message delivered
      if (cost_valid[lane] && cost_ready[lane] && !moved) begin
        last_progress = $realtime;
        if (message_next[lane] >= message_segment_end(lane)) begin
          fail($sformatf("lane %0d: extra message, %s", lane, message_text(cost_data[lane])));
        end else begin
          expected = message_words[lane][message_next[lane]];
          if (cost_data[lane] !== expected) begin
            fail($sformatf("lane %0d message %0d: expected %s, received %s (expected %h, received %h)", lane,
                           message_next[lane], message_text(expected), message_text(cost_data[lane]), expected,
                           cost_data[lane]));
          end
          message_next[lane]++;
        end
        if (accept_edges[lane].size() == 0) begin
          fail($sformatf("lane %0d: message with no accepted symbol outstanding", lane));
        end else begin
          accept_edge = accept_edges[lane].pop_front();
          latency = int'(core_edge - accept_edge);
          tile_start = accept_tile_start[lane].pop_front();
          single = accept_single[lane].pop_front();
          if (!single && !random_ready) begin
            two_pass_samples[lane]++;
            if (latency > two_pass_latency_max[lane]) two_pass_latency_max[lane] = latency;
            if (check_latency && latency != TwoPassLatency) begin
              fail($sformatf("lane %0d message %0d: two-pass latency %0d cycles, not %0d", lane, message_next[lane] - 1,
                             latency, TwoPassLatency));
            end
          end
          if (single && !random_ready) begin
            latency_samples[lane]++;
            if (latency > latency_max[lane]) latency_max[lane] = latency;
            if (latency < latency_min[lane]) latency_min[lane] = latency;
            if (tile_start) begin
              tile_start_samples++;
              if (latency > tile_start_latency_max) tile_start_latency_max = latency;
            end
            if (check_latency && latency > MaxLatency) begin
              fail($sformatf("lane %0d message %0d: latency %0d cycles, above %0d", lane, message_next[lane] - 1,
                             latency, MaxLatency));
            end
          end
        end
        if (!window_started[lane]) begin
          window_started[lane] = 1'b1;
          window_start_edge[lane] = core_edge;
          window_start_count[lane] = accepted_total[lane] - (accepted ? 1 : 0);
          window_start_bubbles[lane] = bubble_edges[lane] - (bubble ? 1 : 0);
        end
      end

      if (accept_edges[lane].size() > outstanding_max[lane]) outstanding_max[lane] = accept_edges[lane].size();

      // next symbol on offer
      if (!offer_valid[lane] || accepted || moved) begin
        offer = symbol_next[lane] < symbol_segment_end(lane)
                && symbol_next[lane] - symbol_starts[lane][segment] < symbol_release[lane];
        if (offer && random_gaps && next_random() % 8 == 0) offer = 1'b0;

        // An I step holds valid low for the one cycle after the symbol before is taken, so that the
        // pipeline sees a bubble between them and not a longer gap.
        if (offer && idle_before[lane].exists(symbol_next[lane]) && idle_symbol[lane] != symbol_next[lane]) begin
          if (!accepted || moved) begin
            fail($sformatf("lane %0d symbol %0d: the idle cycle does not follow symbol %0d", lane,
                           symbol_next[lane], symbol_next[lane] - 1));
          end
          idle_symbol[lane] = symbol_next[lane];
          idle_after_edge[lane] = core_edge;
          offer = 1'b0;
        end
        sym_valid[lane] <= offer;
        sym_data[lane] <= offer ? symbol_words[lane][symbol_next[lane]] : random_symbol();
        offer_valid[lane] = offer;
        if (offer) offer_data[lane] = symbol_words[lane][symbol_next[lane]];
        if (offer && symbol_next[lane] == symbol_words[lane].size() - 1 && !window_ended[lane]) begin
          window_ended[lane] = 1'b1;
          window_end_edge[lane] = core_edge;
          window_end_count[lane] = accepted_total[lane];
          window_end_bubbles[lane] = bubble_edges[lane];
        end
      end else if (random_drops) begin
        sym_valid[lane] <= 1'b1;
        sym_data[lane] <= offer_data[lane];
      end

      // cost sink
      if (end_quiet) begin
        cost_ready[lane] <= 1'b1;
      end else if (!random_ready) begin
        cost_ready[lane] <= !sink_stalled;
      end else begin
        if (ready_mode_left[lane] == 0) begin
          ready_mode[lane] = next_random() % 5;
          ready_mode_left[lane] = 20 + next_random() % 200;
        end
        ready_mode_left[lane]--;
        case (ready_mode[lane])
          0: cost_ready[lane] <= 1'b1;
          1: cost_ready[lane] <= 1'b0;
          2: cost_ready[lane] <= next_random() % 4 != 0;
          3: cost_ready[lane] <= next_random() % 4 == 0;
          default: cost_ready[lane] <= next_random() % 2 == 0;
        endcase
      end
    end
  end

  // Source drops: in a cycle whose ready is low, each source at random withdraws its word for one to four
  // cycles, raises valid on another word for this cycle, or leaves its word on the port. A withdrawal can
  // outlast the low ready, so the lane also sees valid low with a changed word when it is ready again.
  int withdrawn_left [Lanes] = '{default: 0};

  always @(posedge core_clk) begin
    if (random_drops) begin
      #(DriveDelayNs);
      for (int lane = 0; lane < Lanes; lane++) begin
        if (!sym_ready[lane] && withdrawn_left[lane] == 0) begin
          case (next_random() % 4)
            0: withdrawn_left[lane] = 1 + next_random() % 4;
            1: begin
              sym_valid[lane] <= 1'b1;
              sym_data[lane] <= random_symbol();
              words_changed[lane]++;
            end
            default: ;
          endcase
        end
        if (withdrawn_left[lane] > 0) begin
          withdrawn_left[lane]--;
          sym_valid[lane] <= 1'b0;
          sym_data[lane] <= random_symbol();
          if (offer_valid[lane]) words_withdrawn[lane]++;
          if (offer_valid[lane] && sym_ready[lane]) words_withdrawn_ready[lane]++;
        end
      end
    end
  end

  // core port monitors
  // Ready and valid must already be low at the first edge after core_rst_n falls, whatever its phase.
  always @(posedge core_clk) begin
    if (core_monitor_on) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        if (!core_rst_n && sym_ready[lane]) fail($sformatf("sym%0d_ready high at a core_clk edge in core reset", lane));
        if (!core_rst_n && cost_valid[lane]) fail($sformatf("cost%0d_valid high at a core_clk edge in core reset", lane));
        if (held_pending[lane] && core_rst_n) begin
          if (!cost_valid[lane]) fail($sformatf("cost%0d_valid withdrawn before cost%0d_ready", lane, lane));
          else if (cost_data[lane] !== held_data[lane]) fail($sformatf("cost%0d_data changed while waiting for ready", lane));
        end
        held_pending[lane] = core_rst_n && cost_valid[lane] && !cost_ready[lane];
        held_data[lane] = cost_data[lane];
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_monitor_on && !core_rst_n) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        if (sym_ready[lane]) fail($sformatf("sym%0d_ready high in core reset", lane));
        if (cost_valid[lane]) fail($sformatf("cost%0d_valid high in core reset", lane));
      end
    end
  end

  always @(negedge core_rst_n) begin
    for (int lane = 0; lane < Lanes; lane++) held_pending[lane] = 1'b0;
  end

  // AHB monitor
  // Every ERROR takes two cycles, and a cycle with no transfer in its data phase answers OKAY at once.
  // hreadyout stays low up to the second edge after a fabric reset release.
  bit ahb_error_first = 1'b0;
  bit ahb_data_phase = 1'b0;
  int fabric_release_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_release_edges = 0;
      if (fabric_monitor_on && ahb_hreadyout) fail("ahb_hreadyout high at a fabric_clk edge in fabric reset");
      ahb_error_first = 1'b0;
      ahb_data_phase = 1'b0;
    end else if (fabric_monitor_on) begin
      if (fabric_release_edges < 1000) fabric_release_edges++;
      if (fabric_release_edges <= 2) begin
        if (ahb_hreadyout) fail($sformatf("ahb_hreadyout high at edge %0d after fabric reset release", fabric_release_edges));
      end else begin
        if (ahb_error_first && !(ahb_hreadyout && ahb_hresp)) fail("ERROR response not completed in its second cycle");
        if (!ahb_error_first && ahb_hreadyout && ahb_hresp) fail("ERROR response without its first cycle");
        if (!ahb_data_phase && ahb_hresp) fail("ERROR response with no transfer in its data phase");
        if (!ahb_data_phase && !ahb_hreadyout) fail("wait state with no transfer in its data phase");
      end
      ahb_error_first = !ahb_hreadyout && ahb_hresp;
      if (ahb_hready) ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // ahb_hrdata holds between reads: it changes only at the edge that ends a read's address phase
  bit read_address_end = 1'b0;
  bit hrdata_known = 1'b0;
  logic [31:0] hrdata_held;

  always @(posedge fabric_clk) begin
    read_address_end = ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;
  end

  always @(negedge fabric_clk) begin
    if (fabric_monitor_on && fabric_rst_n && hrdata_known && !read_address_end && ahb_hrdata !== hrdata_held) begin
      fail($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h with no read address phase", hrdata_held, ahb_hrdata));
    end
    hrdata_held = ahb_hrdata;
    hrdata_known = fabric_rst_n && fabric_release_edges > 2;
  end

  // AHB master
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit expect_error;
    bit check_read;
    int line_number;
  } transfer_t;

  transfer_t data_phase;
  bit data_phase_busy = 1'b0;
  logic [31:0] last_read = '0;
  bit last_error = 1'b0;

  // Host drives change away from fabric_clk edges, because a process woken by an edge would otherwise
  // race the design's flops at that edge.
  task automatic align_drive();
    realtime since_edge;
    since_edge = $realtime - fabric_edge_time;
    if (since_edge < DriveDelayNs) begin
      #(DriveDelayNs - since_edge);
    end else if (since_edge > fabric_period - DriveDelayNs) begin
      @(posedge fabric_clk);
      #(DriveDelayNs);
    end
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = next_random() % 2 == 0 ? HtransIdle : HtransNonseq;
    ahb_haddr = next_random();
    ahb_hwrite = next_random() % 2;
    ahb_hsize = next_random();
  endtask

  task automatic drive_reset_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HtransIdle;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = HsizeWord;
    ahb_hwdata = '0;
  endtask

  function automatic string transfer_text(input transfer_t transfer);
    string where;
    where = transfer.line_number > 0 ? $sformatf("host line %0d", transfer.line_number) : "bench access";
    return $sformatf("%s: %s 0x%03h size %0d", where, transfer.write ? "write" : "read", transfer.address,
                     transfer.size);
  endfunction

  // A COMMAND write takes one wait state more than any other transfer.
  function automatic void complete_transfer(input transfer_t transfer, input logic response, input logic [31:0] rdata,
                                            input int cycles);
    int expected_cycles;
    if (!(transfer.select && transfer.trans[1])) begin
      if (response) fail($sformatf("%s: ERROR on a transfer that was not selected", transfer_text(transfer)));
      if (cycles != 1) fail($sformatf("%s: %0d data-phase cycles on a transfer that was not selected",
                                      transfer_text(transfer), cycles));
      return;
    end
    last_read = rdata;
    last_error = response;
    expected_cycles = (response ? 2 : 1) + (transfer.write && transfer.address == AddrCommand ? 1 : 0);
    if (response != transfer.expect_error) begin
      fail($sformatf("%s: expected %s, received %s", transfer_text(transfer), transfer.expect_error ? "ERROR" : "OKAY",
                     response ? "ERROR" : "OKAY"));
    end else if (transfer.check_read && !response && ((rdata & transfer.mask) !== transfer.data)) begin
      fail($sformatf("%s: expected 0x%08h under mask 0x%08h, read 0x%08h", transfer_text(transfer), transfer.data,
                     transfer.mask, rdata));
    end
    if (cycles != expected_cycles) begin
      fail($sformatf("%s: %s after %0d data-phase cycles, expected %0d", transfer_text(transfer),
                     response ? "ERROR" : "OKAY", cycles, expected_cycles));
    end
    if (transfer.write && transfer.address == AddrCommand && !response && transfer.data[3:0] == 4'd3) begin
      start_pending[0] = transfer.data[8];
      start_pending[1] = transfer.data[9];
    end
  endfunction

  // Puts a transfer in its address phase and returns after the edge that accepts it, which also ends the
  // previous data phase.
  task automatic ahb_issue(input transfer_t transfer);
    int cycles;
    align_drive();
    ahb_hsel = transfer.select;
    ahb_htrans = transfer.trans;
    ahb_haddr = transfer.address;
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
    end while (!ahb_hreadyout);
    if (data_phase_busy) complete_transfer(data_phase, ahb_hresp, ahb_hrdata, cycles);
    data_phase = transfer;
    data_phase_busy = 1'b1;
    #(DriveDelayNs);
    ahb_hwdata = transfer.write ? transfer.data : next_random();
  endtask

  task automatic ahb_drain();
    int cycles;
    if (!data_phase_busy) return;
    align_drive();
    drive_idle();
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
    end while (!ahb_hreadyout);
    complete_transfer(data_phase, ahb_hresp, ahb_hrdata, cycles);
    data_phase_busy = 1'b0;
    #(DriveDelayNs);
  endtask

  function automatic transfer_t word_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                              input logic [31:0] mask, input bit expect_error, input bit check_read,
                                              input int line_number);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.trans = HtransNonseq;
    transfer.write = write;
    transfer.size = HsizeWord;
    transfer.address = address;
    transfer.data = data;
    transfer.mask = mask;
    transfer.expect_error = expect_error;
    transfer.check_read = check_read;
    transfer.line_number = line_number;
    return transfer;
  endfunction


  // Reset is asserted right after an edge, just before one, or between, in turn, so that the port gating is
  // seen at every phase of a handshake.
  function automatic real assert_offset(input int step, input real period);
    case (step % 4)
      0: return 0.010;
      1: return period - 0.010;
      2: return period * 0.55;
      default: return period * 0.31;
    endcase
  endfunction

  // A stalled step holds cost ready low until the queues are full, so that the reset meets stored
  // messages. None of them may come out after the reset, which the segment check sees.
  task automatic core_reset_step_run(input int cycles);
    int waited;
    bit stalled;
    stalled = core_reset_steps == stalled_reset_step;
    if (stalled) begin
      sink_stalled = 1'b1;
      repeat (SinkStallCycles) @(posedge core_clk);
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (waited < 16 && ((sym_valid & sym_ready) | (cost_valid & cost_ready)) == 0);
    #(assert_offset(core_reset_steps, core_period));
    core_rst_n = 1'b0;
    core_reset_step = 1'b1;
    if (stalled) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        if (accept_edges[lane].size() < 2) begin
          fail($sformatf("lane %0d: stalled core reset met %0d messages outstanding, so no stored message", lane,
                         accept_edges[lane].size()));
        end
      end
    end
    $display("core reset asserted at %0.3f ns for %0d cycles, %0.3f ns after a core_clk edge (sym valid %b ready %b, cost valid %b ready %b before it, %0d and %0d messages outstanding)",
             now_ns(), cycles, assert_offset(core_reset_steps, core_period), sym_valid, sym_ready, cost_valid, cost_ready,
             accept_edges[0].size(), accept_edges[1].size());
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.43);
    core_rst_n = 1'b1;
    sink_stalled = 1'b0;
    core_reset_steps++;
    last_progress = $realtime;
  endtask

  task automatic fabric_reset_step_run(input int cycles);
    @(posedge fabric_clk);
    #(assert_offset(fabric_reset_steps, fabric_period));
    fabric_rst_n = 1'b0;
    drive_reset_idle();
    $display("fabric reset asserted at %0.3f ns for %0d cycles, %0.3f ns after a fabric_clk edge", now_ns(), cycles,
             assert_offset(fabric_reset_steps, fabric_period));
    repeat (cycles) @(posedge fabric_clk);
    #(fabric_period * 0.57);
    fabric_rst_n = 1'b1;
    fabric_reset_steps++;
    last_progress = $realtime;
  endtask

  // Bench-made accesses of the host run: sizes, addresses and transfer types that must answer ERROR or have
  // no effect. ARRAY is restored before the case's own steps start.
  task automatic run_host_prologue();
    transfer_t transfer;
    logic [31:0] saved_array;
    logic [31:0] saved_command;

    ahb_issue(word_transfer(1'b0, AddrId, IdValue, '1, 1'b0, 1'b1, 0));
    ahb_issue(word_transfer(1'b0, AddrArray, '0, '0, 1'b0, 1'b0, 0));
    ahb_drain();
    saved_array = last_read;
    ahb_issue(word_transfer(1'b0, AddrCommand, '0, '0, 1'b0, 1'b0, 0));
    ahb_drain();
    saved_command = last_read;

    // reserved bits, and a read right behind the write
    ahb_issue(word_transfer(1'b1, AddrArray, 32'hFFFF_FFFF, '0, 1'b0, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, AddrArray, 32'h0000_03FF, '1, 1'b0, 1'b1, 0));
    ahb_issue(word_transfer(1'b1, AddrArray, 32'h0000_02A5, '0, 1'b0, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, AddrArray, 32'h0000_02A5, '1, 1'b0, 1'b1, 0));

    // sizes other than word, unaligned addresses, transfers that are not selected
    for (int size = 0; size < 8; size++) begin
      if (size == HsizeWord) continue;
      transfer = word_transfer(1'b1, AddrArray, 32'h0000_015A, '0, 1'b1, 1'b0, 0);
      transfer.size = size;
      ahb_issue(transfer);
    end
    ahb_issue(word_transfer(1'b1, AddrArray + 12'h2, 32'h0000_0111, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, AddrArray + 12'h1, '0, '0, 1'b1, 1'b0, 0));
    transfer = word_transfer(1'b1, AddrArray, 32'h0000_0133, '0, 1'b0, 1'b0, 0);
    transfer.select = 1'b0;
    ahb_issue(transfer);
    transfer.select = 1'b1;
    transfer.trans = HtransIdle;
    ahb_issue(transfer);
    transfer.trans = 2'b01;
    ahb_issue(transfer);
    ahb_issue(word_transfer(1'b0, AddrArray, 32'h0000_02A5, '1, 1'b0, 1'b1, 0));

    // SEQ is served like NONSEQ
    transfer = word_transfer(1'b1, AddrArray, 32'h0000_0155, '0, 1'b0, 1'b0, 0);
    transfer.trans = 2'b11;
    ahb_issue(transfer);
    transfer = word_transfer(1'b0, AddrArray, 32'h0000_0155, '1, 1'b0, 1'b1, 0);
    transfer.trans = 2'b11;
    ahb_issue(transfer);

    // read-only registers and unmapped addresses
    ahb_issue(word_transfer(1'b1, AddrId, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, AddrStatus, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, 12'h040, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, 12'h07C, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, 12'h010, '0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, 12'h01C, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, 12'h080, 32'h0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, 12'hFFC, '0, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, AddrId, IdValue, '1, 1'b0, 1'b1, 0));

    // commands that do not exist are refused and leave COMMAND as it was
    ahb_issue(word_transfer(1'b1, AddrCommand, 32'h0000_0300, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, AddrCommand, 32'h0000_0307, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b1, AddrCommand, 32'h0000_000F, '0, 1'b1, 1'b0, 0));
    ahb_issue(word_transfer(1'b0, AddrCommand, saved_command, '1, 1'b0, 1'b1, 0));
    ahb_issue(word_transfer(1'b0, AddrStatus, 32'h0, 32'h0000_0001, 1'b0, 1'b1, 0));

    ahb_issue(word_transfer(1'b1, AddrArray, saved_array, '0, 1'b0, 1'b0, 0));
    ahb_drain();
  endtask

  // host script
  bit host_done = 1'b0;
  int host_line = 0;

  task automatic run_host_step(input host_step_t step);
    case (step.op)
      "W": ahb_issue(word_transfer(1'b1, step.address, step.data, '0, 1'b0, 1'b0, step.line_number));
      "E": ahb_issue(word_transfer(1'b1, step.address, step.data, '0, 1'b1, 1'b0, step.line_number));
      "R": ahb_issue(word_transfer(1'b0, step.address, step.data, step.mask, 1'b0, 1'b1, step.line_number));
      "P": begin
        ahb_drain();
        forever begin
          ahb_issue(word_transfer(1'b0, step.address, step.data, step.mask, 1'b0, 1'b0, step.line_number));
          ahb_drain();
          if (last_error || (last_read & step.mask) == step.data) break;
          repeat (2) @(posedge fabric_clk);
        end
      end
      "G": begin
        ahb_drain();
        symbol_release[step.lane] = step.count;
      end
      "I": ;
      "M": begin
        ahb_drain();
        while (message_next[step.lane] - message_starts[step.lane][segment] < step.count) @(posedge core_clk);
      end
      "D": begin
        ahb_drain();
        repeat (step.count) @(posedge fabric_clk);
      end
      "X": begin
        ahb_drain();
        if (step.core_domain) core_reset_step_run(step.count);
        else fabric_reset_step_run(step.count);
      end
      default: fail($sformatf("host line %0d: unknown step", step.line_number));
    endcase
  endtask

  function automatic string step_text(input host_step_t step);
    case (step.op)
      "W", "E": return $sformatf("%s %03h %08h", step.op, step.address, step.data);
      "R", "P": return $sformatf("%s %03h %08h %08h", step.op, step.address, step.data, step.mask);
      "G", "M", "I": return $sformatf("%s %0d %0d", step.op, step.lane, step.count);
      "X": return $sformatf("X %s %0d", step.core_domain ? "core" : "fabric", step.count);
      default: return $sformatf("%s %0d", step.op, step.count);
    endcase
  endfunction

  // reset, then the host script
  initial begin
    ahb_hsel = 1'b0;
    ahb_htrans = HtransIdle;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = HsizeWord;
    ahb_hwdata = '0;
    wait (clocks_started);

    // both domains in reset with their clocks running
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    @(posedge core_clk);
    core_monitor_on = 1'b1;
    @(posedge fabric_clk);
    fabric_monitor_on = 1'b1;
    repeat (8) @(posedge fabric_clk);
    for (int lane = 0; lane < Lanes; lane++) begin
      symbol_release[lane] = lane_gated[lane] ? 0 : symbol_words[lane].size();
    end
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    #(fabric_period * 0.61);
    fabric_rst_n = 1'b1;
    last_progress = $realtime;

    // The case starts on a settled block: BUSY is held for a few cycles after fabric reset, and CORE_RESET
    // until the core has run. The first poll is an access in the first cycle after the release.
    forever begin
      ahb_issue(word_transfer(1'b0, AddrStatus, '0, '0, 1'b0, 1'b0, 0));
      ahb_drain();
      if (last_error || (last_read & StatusSettleMask) == 0) break;
    end

    if (host_prologue) run_host_prologue();
    foreach (host_steps[i]) begin
      host_line = host_steps[i].line_number;
      if (trace) $display("%0.3f ns: host line %0d, %s", now_ns(), host_line, step_text(host_steps[i]));
      run_host_step(host_steps[i]);
      last_progress = $realtime;
    end
    ahb_drain();
    align_drive();
    drive_idle();
    host_done = 1'b1;
    $display("host script done at %0.3f ns", now_ns());
  end

  // end of run and figures
  function automatic bit lanes_done();
    if (segment != segment_count - 1) return 1'b0;
    for (int lane = 0; lane < Lanes; lane++) begin
      if (message_next[lane] < message_words[lane].size()) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_lanes();
    for (int lane = 0; lane < Lanes; lane++) begin
      $display("lane %0d: segment %0d, symbol %0d of %0d offered (%0d accepted), message %0d of %0d expected, at most %0d outstanding",
               lane, segment, symbol_next[lane], symbol_words[lane].size(), accepted_total[lane], message_next[lane],
               message_words[lane].size(), outstanding_max[lane]);
    end
  endtask

  task automatic report_figures();
    real rate [Lanes];
    longint bubbles [Lanes];
    real lower;
    int latency;
    bit window_ok;

    latency = latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1];
    if (!random_ready) begin
      $display("latency: largest %0d cycles (lane 0 %0d over %0d messages, lane 1 %0d over %0d messages)", latency,
               latency_max[0], latency_samples[0], latency_max[1], latency_samples[1]);
      $display("latency of tiles' first symbols: largest %0d cycles over %0d tiles", tile_start_latency_max,
               tile_start_samples);
      if (cost_width < 16) begin
        $display("two-pass latency: largest %0d cycles (lane 0 over %0d messages, lane 1 over %0d messages)",
                 two_pass_latency_max[0] > two_pass_latency_max[1] ? two_pass_latency_max[0] : two_pass_latency_max[1],
                 two_pass_samples[0], two_pass_samples[1]);
      end
    end
    if (random_drops) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        $display("lane %0d source: %0d cycles with the held word withdrawn (%0d of them with ready high), %0d with another word raised while ready is low",
                 lane, words_withdrawn[lane], words_withdrawn_ready[lane], words_changed[lane]);
        if (words_withdrawn_ready[lane] == 0 || words_changed[lane] == 0) begin
          fail($sformatf("lane %0d: the source drops were not all made", lane));
        end
      end
    end
    if (!print_figures) return;

    window_ok = 1'b1;
    for (int lane = 0; lane < Lanes; lane++) begin
      if (!window_started[lane] || !window_ended[lane] || window_end_edge[lane] - window_start_edge[lane] < 100) begin
        fail($sformatf("lane %0d: no steady window of at least 100 cycles for the throughput figure", lane));
        window_ok = 1'b0;
        rate[lane] = 0.0;
      end else begin
        rate[lane] = real'(window_end_count[lane] - window_start_count[lane])
                     / real'(window_end_edge[lane] - window_start_edge[lane] + 1);
        bubbles[lane] = window_end_bubbles[lane] - window_start_bubbles[lane];
        $display("lane %0d: %0d symbols and %0d two-pass bubbles in %0d cycles from edge %0d", lane,
                 window_end_count[lane] - window_start_count[lane], bubbles[lane],
                 window_end_edge[lane] - window_start_edge[lane] + 1, window_start_edge[lane]);

        // every cycle takes a symbol or is the bubble behind a two-pass symbol
        if (window_end_count[lane] - window_start_count[lane] + bubbles[lane]
            < window_end_edge[lane] - window_start_edge[lane] + 1) begin
          fail($sformatf("lane %0d: %0d symbols and %0d bubbles in %0d cycles, so some cycle took no symbol",
                         lane, window_end_count[lane] - window_start_count[lane], bubbles[lane],
                         window_end_edge[lane] - window_start_edge[lane] + 1));
        end
      end
    end
    lower = rate[0] < rate[1] ? rate[0] : rate[1];
    if (latency_samples[0] == 0 || latency_samples[1] == 0) fail("latency not measured on both lanes");
    $display("FIGURE lane_symbols_per_cycle %0.4f", lower);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE latency_lane0_cycles %0d", latency_max[0]);
    $display("FIGURE latency_lane1_cycles %0d", latency_max[1]);
    $display("FIGURE latency_lane0_min_cycles %0d", latency_min[0]);
    $display("FIGURE latency_lane1_min_cycles %0d", latency_min[1]);
    if (cost_width < 16) begin
      if (two_pass_samples[0] == 0 || two_pass_samples[1] == 0) fail("two-pass latency not measured on both lanes");
      $display("FIGURE latency_two_pass_cycles %0d",
               two_pass_latency_max[0] > two_pass_latency_max[1] ? two_pass_latency_max[0] : two_pass_latency_max[1]);
    end
    if (window_ok && cost_width >= 16 && lower < 1.0) fail($sformatf("throughput %0.4f symbols per cycle, below 1.0", lower));
    if (latency > MaxLatency) fail($sformatf("latency %0d cycles, above %0d", latency, MaxLatency));
  endtask

  initial begin
    wait (host_done);
    while (!lanes_done()) begin
      @(posedge core_clk);
      if ($realtime - last_progress > EndStallLimitNs) begin
        fail("expected messages still missing after the host script, with no progress");
        report_lanes();
        finish_run();
      end
    end
    end_quiet = 1'b1;
    repeat (QuietCycles) @(posedge core_clk);
    report_lanes();
    for (int lane = 0; lane < Lanes; lane++) begin
      if (symbol_next[lane] < symbol_words[lane].size()) begin
        fail($sformatf("lane %0d: %0d symbols of the last segment never accepted", lane,
                       symbol_words[lane].size() - symbol_next[lane]));
      end
    end
    report_figures();
    finish_run();
  end

  // watchdog
  initial begin
    wait (clocks_started);
    forever begin
      #1000.0;
      if ($realtime - last_progress > StallLimitNs || $realtime > RunLimitNs) begin
        fail($sformatf("watchdog: no progress since %0.3f ns, host %s", last_progress,
                       host_done ? "script done" : $sformatf("at line %0d", host_line)));
        report_lanes();
        finish_run();
      end
    end
  end

endmodule
