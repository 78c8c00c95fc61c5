// Unit testbench of context_copy with the saved store, the counters and two behavioural lanes
`timescale 1ns / 1ps

// Behavioural lane: flags, a copy of the lane's context store, and checks on every load and save
module lane_stub #(
  parameter int LANE = 0,
  parameter bit OPEN_DURING_RELOAD = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  // bench actions, one-cycle pulses
  input  logic         tile_end,
  input  logic [3:0]   drain_cycles,
  input  logic         close,
  input  logic         close_update,
  input  logic         close_error,
  input  logic         adapt,

  output logic         lane_open,
  output logic         lane_empty,
  output logic         reload_request,
  output logic         holds_update,
  output logic         protocol_error,
  input  logic         open_lane,
  input  logic         clear_flags,

  input  logic [3:0]   load_small_enable,
  input  logic [6:0]   load_small_row,
  input  logic [255:0] load_small_data,
  input  logic         load_large_enable,
  input  logic [6:0]   load_large_row,
  input  logic [255:0] load_large_data,
  input  logic         save_enable,
  input  logic [6:0]   save_row,
  output logic [255:0] save_small_data,
  output logic [255:0] save_large_data
);

  logic [63:0]  small_store [512];
  logic [255:0] large_store [128];
  int           drain;
  int           errors;
  int           small_writes;
  int           large_writes;
  int           first_write_cycle;
  int           empty_cycle;
  int           open_cycle;
  int           cycle;
  logic         running;
  logic         wrote_last;

  function automatic logic [63:0] adapted_small(int index);
    return {13'd0, 6'(index + LANE), 15'(index * 7 + LANE * 3), 15'(index * 5 + 1), 15'(index ^ 12'h5A5)};
  endfunction

  function automatic logic [255:0] adapted_large(int index);
    logic [255:0] word;
    word = '0;
    for (int i = 0; i < 15; i++) begin
      word[15 * i +: 15] = 15'(index * 31 + i * 1000 + LANE * 77);
    end
    word[230:225] = 6'(index + 3 * LANE);
    return word;
  endfunction

  assign running = lane_open && !reload_request;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      lane_open <= 1'b0;
      lane_empty <= 1'b1;
      reload_request <= 1'b0;
      holds_update <= 1'b0;
      protocol_error <= 1'b0;
      drain = 0;
    end else begin
      if (tile_end) begin
        reload_request <= 1'b1;
        lane_empty <= 1'b0;
        lane_open <= OPEN_DURING_RELOAD;
        drain = drain_cycles;
      end else if (drain > 0) begin
        drain = drain - 1;
        if (drain == 0) begin
          lane_empty <= 1'b1;
          empty_cycle <= cycle + 1;
        end
      end
      if (close) begin
        lane_open <= 1'b0;
        holds_update <= close_update;
        protocol_error <= close_error;
      end
      if (open_lane) begin
        lane_open <= 1'b1;
        reload_request <= 1'b0;
        open_cycle <= cycle;
      end
      if (clear_flags) begin
        holds_update <= 1'b0;
        protocol_error <= 1'b0;
      end
    end
  end

  // loads
  always @(posedge clk) begin
    if (rst_n && (load_small_enable != 4'b0000 || load_large_enable)) begin
      if (!lane_empty || running) begin
        $display("BENCH FAIL lane %0d written at cycle %0d while running or not empty", LANE, cycle);
        errors <= errors + 1;
      end
      if (!wrote_last) begin
        first_write_cycle <= cycle;
      end
    end
    wrote_last <= rst_n && (load_small_enable != 4'b0000 || load_large_enable);
    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && load_small_enable[bank]) begin
        small_store[4 * load_small_row + bank] <= load_small_data[64 * bank +: 64];
      end
    end
    if (rst_n && load_small_enable != 4'b0000) begin
      small_writes <= small_writes + 1;
    end
    if (rst_n && load_large_enable) begin
      large_store[load_large_row] <= load_large_data;
      large_writes <= large_writes + 1;
    end
    if (adapt) begin
      for (int i = 0; i < 512; i++) begin
        small_store[i] <= adapted_small(i);
      end
      for (int i = 0; i < 128; i++) begin
        large_store[i] <= adapted_large(i);
      end
    end
  end

  // saves, valid only in the cycle after the read edge
  always @(posedge clk) begin
    if (rst_n && save_enable) begin
      if (!lane_empty || lane_open) begin
        $display("BENCH FAIL lane %0d read for a save at cycle %0d while open or not empty", LANE, cycle);
        errors <= errors + 1;
      end
      save_small_data <= {small_store[4 * save_row + 3], small_store[4 * save_row + 2], small_store[4 * save_row + 1], small_store[4 * save_row]};
      save_large_data <= large_store[save_row];
    end else begin
      save_small_data <= {8{$urandom}};
      save_large_data <= {8{$urandom}};
    end
  end

  initial begin
    errors = 0;
    small_writes = 0;
    large_writes = 0;
    cycle = 0;
    first_write_cycle = 0;
    empty_cycle = 0;
    open_cycle = 0;
    wrote_last = 1'b0;
  end

endmodule

module context_copy_tb;

  localparam logic [3:0] OpTableWrite = 4'd1;
  localparam logic [3:0] OpTableRead = 4'd2;
  localparam logic [3:0] OpFrameStart = 4'd3;
  localparam logic [3:0] OpFrameEnd = 4'd4;
  localparam logic [3:0] OpSnapshot = 4'd5;
  localparam logic [3:0] OpCounterClear = 4'd6;

  logic         clk;
  logic         rst_n;
  int           cycle;
  int           failures;

  // host side
  logic         command_valid;
  logic [31:0]  command_word;
  logic [9:0]   command_array;
  logic [255:0] command_staging;
  logic         command_done;
  logic [1:0]   command_result;
  logic [255:0] command_reply;
  logic [8:0]   core_status;
  int           done_count;
  int           done_cycle;
  logic [1:0]   done_result;
  logic [255:0] done_reply;
  logic [8:0]   done_status;

  // counters
  logic [255:0] counter_values;
  logic         counter_clear;
  logic         frame_started;
  logic         frame_ended;
  logic [1:0]   event_accepted;
  logic [1:0]   event_message;
  logic [1:0]   event_invalid;
  logic [1:0]   event_tile_end;

  // lanes
  logic [1:0]   lane_open;
  logic [1:0]   lane_empty;
  logic [1:0]   reload_request;
  logic [1:0]   holds_update;
  logic [1:0]   protocol_error;
  logic [1:0]   open_lane;
  logic         clear_flags;
  logic [3:0]   load_small_enable_0;
  logic [3:0]   load_small_enable_1;
  logic [6:0]   load_small_row;
  logic [255:0] load_small_data;
  logic [1:0]   load_large_enable;
  logic [6:0]   load_large_row;
  logic [255:0] load_large_data;
  logic [1:0]   save_enable;
  logic [6:0]   save_row;
  logic [255:0] save_small_data_0;
  logic [255:0] save_large_data_0;
  logic [255:0] save_small_data_1;
  logic [255:0] save_large_data_1;
  logic [1:0]   tile_end;
  logic [3:0]   drain_cycles [2];
  logic [1:0]   close;
  logic [1:0]   close_update;
  logic [1:0]   close_error;
  logic [1:0]   adapt;
  int           clear_flags_cycle;
  int           open_cycles [2];
  int           store_writes;

  // saved store
  logic [1:0]   store_small_enable;
  logic         store_small_write;
  logic [7:0]   store_small_row;
  logic [127:0] store_small_write_data;
  logic [127:0] store_small_read_data;
  logic         store_large_enable;
  logic         store_large_write;
  logic [6:0]   store_large_row;
  logic [255:0] store_large_write_data;
  logic [255:0] store_large_read_data;

  // expected saved store
  logic [63:0]  saved_small [512];
  logic [255:0] saved_large [128];

  context_copy u_copy (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (1'b0),
    .command_valid          (command_valid),
    .command_word           (command_word),
    .command_array          (command_array),
    .command_staging        (command_staging),
    .command_done           (command_done),
    .command_result         (command_result),
    .command_reply          (command_reply),
    .core_status            (core_status),
    .counter_values         (counter_values),
    .counter_clear          (counter_clear),
    .frame_started          (frame_started),
    .frame_ended            (frame_ended),
    .lane_open              (lane_open),
    .lane_empty             (lane_empty),
    .reload_request         (reload_request),
    .holds_update           (holds_update),
    .protocol_error         (protocol_error),
    .open_lane              (open_lane),
    .clear_flags            (clear_flags),
    .load_small_enable_0    (load_small_enable_0),
    .load_small_enable_1    (load_small_enable_1),
    .load_small_row         (load_small_row),
    .load_small_data        (load_small_data),
    .load_large_enable      (load_large_enable),
    .load_large_row         (load_large_row),
    .load_large_data        (load_large_data),
    .save_enable            (save_enable),
    .save_row               (save_row),
    .save_small_data_0      (save_small_data_0),
    .save_large_data_0      (save_large_data_0),
    .save_small_data_1      (save_small_data_1),
    .save_large_data_1      (save_large_data_1),
    .store_small_enable     (store_small_enable),
    .store_small_write      (store_small_write),
    .store_small_row        (store_small_row),
    .store_small_write_data (store_small_write_data),
    .store_small_read_data  (store_small_read_data),
    .store_large_enable     (store_large_enable),
    .store_large_write      (store_large_write),
    .store_large_row        (store_large_row),
    .store_large_write_data (store_large_write_data),
    .store_large_read_data  (store_large_read_data)
  );

  saved_context_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .small_enable     (store_small_enable),
    .small_write      (store_small_write),
    .small_row        (store_small_row),
    .small_write_data (store_small_write_data),
    .small_read_data  (store_small_read_data),
    .large_enable     (store_large_enable),
    .large_write      (store_large_write),
    .large_row        (store_large_row),
    .large_write_data (store_large_write_data),
    .large_read_data  (store_large_read_data)
  );

  core_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (1'b0),
    .clear          (counter_clear),
    .event_accepted (event_accepted),
    .event_message  (event_message),
    .event_invalid  (event_invalid),
    .event_tile_end (event_tile_end),
    .protocol_error (protocol_error),
    .frame_started  (frame_started),
    .frame_ended    (frame_ended),
    .counter_values (counter_values)
  );

  // lane 1 drops lane_open while it waits for its reload, lane 0 keeps it
  lane_stub #(
    .LANE               (0),
    .OPEN_DURING_RELOAD (1'b1)
  ) u_lane0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_end          (tile_end[0]),
    .drain_cycles      (drain_cycles[0]),
    .close             (close[0]),
    .close_update      (close_update[0]),
    .close_error       (close_error[0]),
    .adapt             (adapt[0]),
    .lane_open         (lane_open[0]),
    .lane_empty        (lane_empty[0]),
    .reload_request    (reload_request[0]),
    .holds_update      (holds_update[0]),
    .protocol_error    (protocol_error[0]),
    .open_lane         (open_lane[0]),
    .clear_flags       (clear_flags),
    .load_small_enable (load_small_enable_0),
    .load_small_row    (load_small_row),
    .load_small_data   (load_small_data),
    .load_large_enable (load_large_enable[0]),
    .load_large_row    (load_large_row),
    .load_large_data   (load_large_data),
    .save_enable       (save_enable[0]),
    .save_row          (save_row),
    .save_small_data   (save_small_data_0),
    .save_large_data   (save_large_data_0)
  );

  lane_stub #(
    .LANE               (1),
    .OPEN_DURING_RELOAD (1'b0)
  ) u_lane1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_end          (tile_end[1]),
    .drain_cycles      (drain_cycles[1]),
    .close             (close[1]),
    .close_update      (close_update[1]),
    .close_error       (close_error[1]),
    .adapt             (adapt[1]),
    .lane_open         (lane_open[1]),
    .lane_empty        (lane_empty[1]),
    .reload_request    (reload_request[1]),
    .holds_update      (holds_update[1]),
    .protocol_error    (protocol_error[1]),
    .open_lane         (open_lane[1]),
    .clear_flags       (clear_flags),
    .load_small_enable (load_small_enable_1),
    .load_small_row    (load_small_row),
    .load_small_data   (load_small_data),
    .load_large_enable (load_large_enable[1]),
    .load_large_row    (load_large_row),
    .load_large_data   (load_large_data),
    .save_enable       (save_enable[1]),
    .save_row          (save_row),
    .save_small_data   (save_small_data_1),
    .save_large_data   (save_large_data_1)
  );

  // 800 MHz
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // monitors, sampled away from the active edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (command_done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
      done_result <= command_result;
      done_reply <= command_reply;
      done_status <= core_status;
    end
    if (clear_flags) begin
      clear_flags_cycle <= cycle;
    end
    if (open_lane[0]) begin
      open_cycles[0] <= cycle;
    end
    if (open_lane[1]) begin
      open_cycles[1] <= cycle;
    end
    if ((store_small_enable != 2'b00 && store_small_write) || (store_large_enable && store_large_write)) begin
      store_writes <= store_writes + 1;
    end
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // expected contents
  function automatic logic [63:0] table_small(int index, int seed);
    logic [63:0] word;
    word = {32'(index * 32'h9E3779B1 + seed), 32'(index ^ (seed * 32'h5A5A1234))};
    return word;
  endfunction

  function automatic logic [255:0] table_large(int index, int seed);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = 32'((index + 1) * (i + 3) * 32'h01000193 + seed);
    end
    return word;
  endfunction

  // A load keeps the probabilities and clears the count and the unused bits (interface
  // specification, Contexts): bits [63:45] of a four-symbol word, [255:225] of a sixteen-symbol one.
  function automatic logic [63:0] load_cleared_small(logic [63:0] word);
    word[63:45] = '0;
    return word;
  endfunction

  function automatic logic [255:0] load_cleared_large(logic [255:0] word);
    word[255:225] = '0;
    return word;
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("BENCH FAIL %s (cycle %0d)", what, cycle);
      failures++;
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic post_command(input logic [3:0] op, input logic [27:0] fields, input logic [9:0] array, input logic [255:0] staging);
    @(negedge clk);
    command_word = {fields, op};
    command_array = array;
    command_staging = staging;
    command_valid = 1'b1;
    @(negedge clk);
    command_valid = 1'b0;
  endtask

  task automatic wait_done(input int first_count, input int limit, output bit finished);
    finished = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (done_count > first_count) begin
        finished = 1'b1;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_command(input logic [3:0] op, input logic [27:0] fields, input logic [9:0] array, input logic [255:0] staging, input logic [1:0] result, input string what);
    int first_count;
    bit finished;
    first_count = done_count;
    post_command(op, fields, array, staging);
    wait_done(first_count, 2000, finished);
    check(finished, {what, ": no reply"});
    check(done_count == first_count + 1, {what, ": one reply"});
    check(done_result == result, {what, ": result"});
  endtask

  // lane actions
  localparam int ActTileEnd = 0;
  localparam int ActClose = 1;
  localparam int ActAdapt = 2;

  task automatic lane_action(input int lane, input int action, input int value);
    @(negedge clk);
    case (action)
      ActTileEnd: begin
        tile_end[lane] = 1'b1;
        drain_cycles[lane] = 4'(value);
      end
      ActClose: begin
        close[lane] = 1'b1;
        close_update[lane] = value[0];
        close_error[lane] = value[1];
      end
      default: begin
        adapt[lane] = 1'b1;
      end
    endcase
    @(negedge clk);
    tile_end[lane] = 1'b0;
    close[lane] = 1'b0;
    close_update[lane] = 1'b0;
    close_error[lane] = 1'b0;
    adapt[lane] = 1'b0;
  endtask

  task automatic check_lane_loaded(input int lane, input string what);
    int bad;
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      if (lane == 0 && u_lane0.small_store[i] !== load_cleared_small(saved_small[i])) bad++;
      if (lane == 1 && u_lane1.small_store[i] !== load_cleared_small(saved_small[i])) bad++;
    end
    for (int i = 0; i < 128; i++) begin
      if (lane == 0 && u_lane0.large_store[i] !== load_cleared_large(saved_large[i])) bad++;
      if (lane == 1 && u_lane1.large_store[i] !== load_cleared_large(saved_large[i])) bad++;
    end
    check(bad == 0, $sformatf("%s: lane %0d holds the saved probabilities, count and unused bits cleared (%0d arrays differ)", what, lane, bad));
  endtask

  task automatic check_saved_store(input string what);
    int bad;
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      if (i % 2 == 0 && u_store.u_small_even.u_macro.mem[i / 2] !== saved_small[i]) bad++;
      if (i % 2 == 1 && u_store.u_small_odd.u_macro.mem[i / 2] !== saved_small[i]) bad++;
    end
    for (int i = 0; i < 128; i++) begin
      if (i < 64 && u_store.u_large_low.u_macro.mem[i] !== saved_large[i]) bad++;
      if (i >= 64 && u_store.u_large_high.u_macro.mem[i - 64] !== saved_large[i]) bad++;
    end
    check(bad == 0, $sformatf("%s: saved store as expected (%0d arrays differ)", what, bad));
  endtask

  task automatic pulse_events(input logic [1:0] accepted, input logic [1:0] message, input logic [1:0] invalid, input logic [1:0] tile_ends);
    @(negedge clk);
    event_accepted = accepted;
    event_message = message;
    event_invalid = invalid;
    event_tile_end = tile_ends;
    @(negedge clk);
    event_accepted = 2'b00;
    event_message = 2'b00;
    event_invalid = 2'b00;
    event_tile_end = 2'b00;
  endtask

  initial begin
    int first_count;
    int start_cycle;
    int writes_before;
    int reload_cycles;
    int status_closed;
    logic [63:0] probe_small;
    logic [255:0] probe_large;
    bit finished;

    failures = 0;
    cycle = 0;
    done_count = 0;
    store_writes = 0;
    rst_n = 1'b0;
    command_valid = 1'b0;
    command_word = '0;
    command_array = '0;
    command_staging = '0;
    event_accepted = 2'b00;
    event_message = 2'b00;
    event_invalid = 2'b00;
    event_tile_end = 2'b00;
    tile_end = 2'b00;
    drain_cycles[0] = 4'd1;
    drain_cycles[1] = 4'd1;
    close = 2'b00;
    close_update = 2'b00;
    close_error = 2'b00;
    adapt = 2'b00;
    idle_cycles(6);
    rst_n = 1'b1;
    idle_cycles(3);
    check(core_status == 9'd0, "status clear after reset");

    // table writes of every array, with junk above a four-symbol word
    for (int i = 0; i < 640; i++) begin
      if (i < 512) begin
        saved_small[i] = table_small(i, 1);
        run_command(OpTableWrite, '0, 10'(i), {{6{32'hDEADBEEF}}, saved_small[i]}, 2'd0, "table write");
      end else begin
        saved_large[i - 512] = table_large(i - 512, 1);
        run_command(OpTableWrite, '0, 10'(i), saved_large[i - 512], 2'd0, "table write");
      end
    end
    check_saved_store("table writes");

    // table reads
    for (int k = 0; k < 10; k++) begin
      int index;
      index = (k < 4) ? k : ((k < 6) ? 505 + k : 500 + 12 * k);
      run_command(OpTableRead, '0, 10'(index), {8{32'h12345678}}, 2'd0, "table read");
      if (index < 512) begin
        check(done_reply == {192'd0, saved_small[index]}, $sformatf("table read %0d", index));
      end else begin
        check(done_reply == saved_large[index - 512], $sformatf("table read %0d", index));
      end
    end
    run_command(OpTableRead, '0, 10'd639, '0, 2'd0, "table read 639");
    check(done_reply == saved_large[127], "table read 639 data");

    // refused: index out of range, unknown op
    writes_before = store_writes;
    run_command(OpTableRead, '0, 10'd640, '0, 2'd1, "table read 640");
    check(done_reply == '0, "refused read answers zero");
    run_command(OpTableWrite, '0, 10'd1023, '1, 2'd1, "table write 1023");
    run_command(4'd0, '0, 10'd0, '1, 2'd1, "op 0");
    run_command(4'd7, '0, 10'd0, '1, 2'd1, "op 7");
    run_command(4'd15, '0, 10'd0, '1, 2'd1, "op 15");
    check(store_writes == writes_before, "refused commands write nothing");

    // frame start clears the flags of the last frame and loads both lanes
    lane_action(1, ActClose, 3);
    idle_cycles(3);
    check(core_status[4] && core_status[6], "lane 1 flags seen in status");
    first_count = done_count;
    start_cycle = cycle;
    post_command(OpFrameStart, 28'h030, '0, '0);
    idle_cycles(3);
    check(core_status[0], "FRAME_ACTIVE set on capture");
    wait_done(first_count, 1000, finished);
    check(finished && done_result == 2'd0, "frame start done");
    $display("frame start: %0d cycles from request to reply", done_cycle - start_cycle);
    check(done_cycle - start_cycle <= 264, "frame start load time");
    check(clear_flags_cycle > start_cycle && clear_flags_cycle < u_lane0.first_write_cycle, "flags cleared before the load");
    check(holds_update == 2'b00 && protocol_error == 2'b00, "lane flags cleared");
    check(open_cycles[0] == open_cycles[1] && open_cycles[0] + 2 == done_cycle, "both lanes opened two cycles ahead of the reply");
    check(done_status[2:1] == 2'b11, "lanes shown open in status by the reply");
    check(u_lane0.first_write_cycle == u_lane1.first_write_cycle, "lanes loaded together");
    check(u_lane0.small_writes == 256 && u_lane0.large_writes == 128, "lane 0 write count");
    check(u_lane1.small_writes == 256 && u_lane1.large_writes == 128, "lane 1 write count");
    check_lane_loaded(0, "frame start");
    check_lane_loaded(1, "frame start");
    check(lane_open == 2'b11, "both lanes open");

    // table write refused while the frame is active, table read allowed
    writes_before = store_writes;
    run_command(OpTableWrite, '0, 10'd3, '1, 2'd1, "table write during frame");
    run_command(OpTableWrite, '0, 10'd600, '1, 2'd1, "table write during frame");
    check(store_writes == writes_before, "refused table write leaves the store");
    run_command(OpTableRead, '0, 10'd3, '0, 2'd0, "table read during frame");
    check(done_reply == {192'd0, saved_small[3]}, "table read during frame data");

    // frame end posted early must let the tile reload through
    first_count = done_count;
    post_command(OpFrameEnd, 28'h100, '0, '0);
    idle_cycles(20);
    check(done_count == first_count, "frame end waits for open lanes");
    lane_action(0, ActAdapt, 0);
    lane_action(0, ActTileEnd, 6);
    wait (open_lane[0] == 1'b1);
    idle_cycles(1);
    check(u_lane0.first_write_cycle > u_lane0.empty_cycle, "reload waits for lane_empty");
    check(u_lane0.small_writes == 512, "lane 0 reloaded");
    check(u_lane1.small_writes == 256, "lane 1 left alone");
    check_lane_loaded(0, "tile reload");
    check(done_count == first_count, "frame end still waits");
    lane_action(0, ActAdapt, 0);
    lane_action(0, ActClose, 1);
    idle_cycles(5);
    check(done_count == first_count, "frame end waits for lane 1");
    lane_action(1, ActClose, 0);
    wait_done(first_count, 1000, finished);
    check(finished && done_result == 2'd0, "frame end done");
    check(done_status[0] == 1'b0, "FRAME_ACTIVE shown clear by the reply");
    idle_cycles(3);
    check(core_status[0] == 1'b0, "FRAME_ACTIVE clear after frame end");
    check(core_status[7] == 1'b0, "save not skipped");
    check(core_status[3] == 1'b1, "lane 0 holds the update");
    for (int i = 0; i < 512; i++) begin
      saved_small[i] = u_lane0.adapted_small(i);
    end
    for (int i = 0; i < 128; i++) begin
      saved_large[i] = u_lane0.adapted_large(i);
    end
    check_saved_store("frame end save from lane 0");

    // counters
    pulse_events(2'b01, 2'b10, 2'b11, 2'b00);
    pulse_events(2'b11, 2'b10, 2'b10, 2'b01);
    pulse_events(2'b01, 2'b00, 2'b00, 2'b11);
    run_command(OpSnapshot, '0, '0, '0, 2'd0, "snapshot");
    check(done_reply[31:0] == 32'd3, "COUNTER0");
    check(done_reply[63:32] == 32'd0, "COUNTER1");
    check(done_reply[95:64] == 32'd1, "COUNTER2");
    check(done_reply[127:96] == 32'd2, "COUNTER3");
    check(done_reply[159:128] == 32'h0002_0001, "COUNTER4");
    check(done_reply[191:160] == 32'h0001_0002, "COUNTER5");
    check(done_reply[223:192] == 32'h0001_0001, "COUNTER6");
    check(done_reply[255:224] == 32'h0001_0000, "COUNTER7");
    run_command(OpCounterClear, '0, '0, '0, 2'd0, "counter clear");
    run_command(OpSnapshot, '0, '0, '0, 2'd0, "snapshot after clear");
    check(done_reply == '0, "counters cleared");

    // frame start with lane 0 alone
    run_command(OpFrameStart, 28'h010, '0, '0, 2'd0, "frame start lane 0");
    check(lane_open == 2'b01, "lane 1 stays closed");
    check(u_lane1.small_writes == 256, "lane 1 not loaded");
    check_lane_loaded(0, "frame start lane 0");
    lane_action(0, ActClose, 0);
    run_command(OpFrameEnd, 28'h000, '0, '0, 2'd0, "frame end without update");

    // both lanes waiting reload together
    run_command(OpFrameStart, 28'h030, '0, '0, 2'd0, "frame start both");
    @(negedge clk);
    tile_end = 2'b11;
    drain_cycles[0] = 4'd2;
    drain_cycles[1] = 4'd5;
    @(negedge clk);
    tile_end = 2'b00;
    wait (open_lane != 2'b00);
    idle_cycles(1);
    check(open_cycles[0] == open_cycles[1], "both reloads open together");
    check(u_lane0.first_write_cycle == u_lane1.first_write_cycle, "both reloads write together");
    check(u_lane1.first_write_cycle > u_lane1.empty_cycle, "joint reload waits for the later lane");

    // a reload waiting behind a running one goes before the host command
    lane_action(1, ActTileEnd, 2);
    idle_cycles(10);
    lane_action(0, ActTileEnd, 1);
    first_count = done_count;
    post_command(OpTableRead, '0, 10'd9, '0);
    wait_done(first_count, 2000, finished);
    check(finished, "table read behind reloads");
    check(open_cycles[1] < open_cycles[0] && open_cycles[0] < done_cycle, "reload before the host command");
    check(done_reply == {192'd0, saved_small[9]}, "table read behind reloads data");

    // frame start posted while lanes run waits and lets a reload through
    first_count = done_count;
    post_command(OpFrameStart, 28'h030, '0, '0);
    idle_cycles(10);
    check(done_count == first_count, "frame start waits for open lanes");
    lane_action(1, ActTileEnd, 3);
    wait (open_lane[1] == 1'b1);
    idle_cycles(2);
    check(done_count == first_count, "frame start still waits");
    lane_action(0, ActClose, 0);
    lane_action(1, ActClose, 2);
    wait_done(first_count, 1000, finished);
    check(finished && done_result == 2'd0, "early frame start done");
    check(lane_open == 2'b11, "early frame start opened both lanes");

    // STATUS shows a lane open through its tile reload; lane 1's stub drops lane_open meanwhile,
    // as the lane does in its reloading state
    lane_action(1, ActTileEnd, 3);
    reload_cycles = 0;
    status_closed = 0;
    while (!open_lane[1] && reload_cycles < 2000) begin
      if (!core_status[2]) status_closed++;
      check(!lane_open[1] && reload_request[1], "lane 1 reloading with lane_open low");
      @(negedge clk);
      reload_cycles++;
    end
    idle_cycles(2);
    if (!core_status[2]) status_closed++;
    check(reload_cycles > 200 && reload_cycles < 2000, $sformatf("lane 1 reload ran (%0d cycles)", reload_cycles));
    check(status_closed == 0, $sformatf("STATUS lane 1 open through its reload (read closed in %0d cycles)", status_closed));

    // frame end with update enable and no update tile skips the save
    lane_action(0, ActClose, 0);
    lane_action(1, ActClose, 0);
    writes_before = store_writes;
    run_command(OpFrameEnd, 28'h100, '0, '0, 2'd0, "frame end with nothing to save");
    idle_cycles(3);
    check(core_status[7] == 1'b1, "save skipped");
    check(store_writes == writes_before, "skipped save writes nothing");
    run_command(OpFrameStart, 28'h000, '0, '0, 2'd0, "frame start no lanes");
    idle_cycles(3);
    check(core_status[7] == 1'b0, "save skipped cleared by frame start");
    check(lane_open == 2'b00, "no lane opened");
    lane_action(0, ActClose, 0);
    run_command(OpFrameEnd, 28'h000, '0, '0, 2'd0, "frame end");

    // A load clears the unused bits, so a save of arrays that the lane never updated writes them
    // back as zero: arrays 231 and 585 are written with every unused bit set.
    probe_small = table_small(231, 5);
    probe_large = table_large(73, 5);
    saved_small[231] = {13'h1FFF, 6'd21, probe_small[44:0]};
    run_command(OpTableWrite, '0, 10'd231, {192'd0, saved_small[231]}, 2'd0, "table write 231 with unused bits");
    saved_large[585 - 512] = {25'h1FF_FFFF, 6'd33, probe_large[224:0]};
    run_command(OpTableWrite, '0, 10'd585, saved_large[585 - 512], 2'd0, "table write 585 with unused bits");
    run_command(OpFrameStart, 28'h010, '0, '0, 2'd0, "frame start lane 0 for a save");
    check_lane_loaded(0, "frame start lane 0 for a save");
    lane_action(0, ActClose, 1);
    run_command(OpFrameEnd, 28'h100, '0, '0, 2'd0, "frame end saving lane 0");
    for (int i = 0; i < 512; i++) begin
      saved_small[i] = load_cleared_small(saved_small[i]);
    end
    for (int i = 0; i < 128; i++) begin
      saved_large[i] = load_cleared_large(saved_large[i]);
    end
    check_saved_store("save of a loaded lane");
    run_command(OpTableRead, '0, 10'd231, '0, 2'd0, "table read 231 after the save");
    check(done_reply[63:45] == '0 && done_reply[44:0] == probe_small[44:0],
          $sformatf("array 231 after the save: unused and count zero, probabilities kept (%016h)", done_reply[63:0]));
    run_command(OpTableRead, '0, 10'd585, '0, 2'd0, "table read 585 after the save");
    check(done_reply[255:225] == '0 && done_reply[224:0] == probe_large[224:0],
          "array 585 after the save: unused and count zero, probabilities kept");

    // core reset in the middle of a load leaves no job behind
    first_count = done_count;
    post_command(OpFrameStart, 28'h030, '0, '0);
    idle_cycles(40);
    rst_n = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(400);
    check(done_count == first_count, "no reply after core reset");
    check(core_status == 9'd0, "status clear after core reset");
    check(open_lane == 2'b00 && lane_open == 2'b00, "no lane opened after core reset");
    run_command(OpTableRead, '0, 10'd1, '0, 2'd0, "first command after core reset");
    check(done_reply == {192'd0, saved_small[1]}, "table read after core reset data");
    run_command(OpTableWrite, '0, 10'd2, {192'd0, 64'h0123_4567_89AB_CDEF}, 2'd0, "table write after core reset");
    saved_small[2] = 64'h0123_4567_89AB_CDEF;
    check_saved_store("after core reset");

    // lane checks
    check(u_lane0.errors == 0 && u_lane1.errors == 0, "lane stubs saw no illegal load or save");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
