// Unit testbench of the AHB slave and the fabric-to-core bridge, with a core-side command responder
`timescale 1ns/1ps

module fabric_tb;

  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressCommand = 12'h004;
  localparam logic [11:0] AddressArray = 12'h008;
  localparam logic [11:0] AddressStatus = 12'h00C;
  localparam logic [11:0] AddressStaging = 12'h020;
  localparam logic [11:0] AddressReadData = 12'h040;
  localparam logic [11:0] AddressCounter = 12'h060;

  localparam logic [3:0] OpTableWrite = 4'd1;
  localparam logic [3:0] OpTableRead = 4'd2;
  localparam logic [3:0] OpFrameStart = 4'd3;
  localparam logic [3:0] OpFrameEnd = 4'd4;
  localparam logic [3:0] OpSnapshot = 4'd5;
  localparam logic [3:0] OpCounterClear = 4'd6;

  localparam int ResultOk = 0;
  localparam int ResultRefused = 1;
  localparam int ResultAborted = 2;

  // clocks
  // The fabric period is 2.502 ns, so its phase against core_clk drifts by 2 ps a cycle.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #1.251 fabric_clk = ~fabric_clk;

  // resets
  logic core_rst_port = 1'b0;
  logic fabric_rst_port = 1'b0;
  logic core_rst_sync;
  logic fabric_rst_sync;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_port),
    .scan_mode (1'b0),
    .rst_n_out (fabric_rst_sync)
  );

  // bus
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // bridge
  logic         f_command_start;
  logic [31:0]  f_command_word;
  logic [9:0]   f_array;
  logic [255:0] f_staging;
  logic         f_busy;
  logic         f_done;
  logic [1:0]   f_result;
  logic [255:0] f_reply;
  logic [8:0]   f_core_status;
  logic         f_core_in_reset;
  logic         c_command_valid;
  logic [31:0]  c_command_word;
  logic [9:0]   c_array;
  logic [255:0] c_staging;
  logic         c_command_done = 1'b0;
  logic [1:0]   c_result = '0;
  logic [255:0] c_reply = '0;
  logic [8:0]   c_status = '0;

  ahb_slave u_slave (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_sync),
    .port_enable     (fabric_rst_sync),
    .scan_enable     (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .f_command_start (f_command_start),
    .f_command_word  (f_command_word),
    .f_array         (f_array),
    .f_staging       (f_staging),
    .f_busy          (f_busy),
    .f_done          (f_done),
    .f_result        (f_result),
    .f_reply         (f_reply),
    .f_core_status   (f_core_status[7:0]),
    .f_core_in_reset (f_core_in_reset)
  );

  fabric_core_bridge u_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_sync),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync),
    .scan_enable     (1'b0),
    .f_command_start (f_command_start),
    .f_command_word  (f_command_word),
    .f_array         (f_array),
    .f_staging       (f_staging),
    .f_busy          (f_busy),
    .f_done          (f_done),
    .f_result        (f_result),
    .f_reply         (f_reply),
    .f_core_status   (f_core_status),
    .f_core_in_reset (f_core_in_reset),
    .c_command_valid (c_command_valid),
    .c_command_word  (c_command_word),
    .c_array         (c_array),
    .c_staging       (c_staging),
    .c_command_done  (c_command_done),
    .c_result        (c_result),
    .c_reply         (c_reply),
    .c_status        (c_status)
  );

  // check bookkeeping
  int checks = 0;
  int failures = 0;
  string test_name = "start";

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL [%s] %0t ps: %s", test_name, $time, what);
      if (failures >= 40) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  // host-side model of the fabric registers
  logic [31:0] staging_model [8];
  logic [9:0]  array_model = '0;
  logic [31:0] read_data_model [8];
  logic [31:0] counter_model [8];

  // issued commands, seen at f_command_start
  int          issued = 0;
  int          outstanding = 0;
  logic [31:0] expected_word;
  logic [9:0]  expected_array;
  logic [255:0] expected_staging;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_sync) begin
      outstanding <= 0;
    end else begin
      if (f_command_start) begin
        issued <= issued + 1;
        expected_word <= f_command_word;
        expected_array <= f_array;
        expected_staging <= f_staging;
        check(!f_busy, "f_command_start while the bridge is busy");
        check(f_array == array_model, "f_array differs from the written ARRAY");
        for (int word = 0; word < 8; word++) begin
          check(f_staging[32 * word +: 32] == staging_model[word], $sformatf("f_staging word %0d differs from the written STAGING", word));
        end
      end
      if (f_done) begin
        check(outstanding + (f_command_start ? 1 : 0) > 0, "f_done with no command outstanding");
        if (f_result != 2'(ResultAborted)) begin
          check(captured_issue == issued, "a reply for a command that the core never took");
        end
        // A reply that has arrived wins over a core reset seen in the same cycle.
        if (u_bridge.ack_seen) begin
          check(f_result == u_bridge.reply_result, "an arrived reply reported as ABORTED");
        end
      end
      outstanding <= outstanding + (f_command_start ? 1 : 0) - (f_done ? 1 : 0);
    end
  end

  // ARRAY, STAGING, READ_DATA and COUNTER reset with the fabric logic
  always @(negedge fabric_rst_sync) begin
    array_model = '0;
    for (int word = 0; word < 8; word++) begin
      staging_model[word] = '0;
      read_data_model[word] = '0;
      counter_model[word] = '0;
    end
  end

  // hreadyout held low while the fabric logic is in reset
  always @(posedge fabric_clk) begin
    if (!fabric_rst_sync) begin
      check(!hreadyout, "hreadyout high while the fabric reset synchronizer is cleared");
    end
  end

  always @(negedge fabric_rst_port) begin
    #0.01;
    check(!hreadyout, "hreadyout still high just after the fabric reset asserted");
  end

  // core-side responder
  // It takes a command on c_command_valid, checks the held data against the issued command and keeps
  // checking it for stability, and answers after job_length core cycles unless job_hold is set.
  logic         job_active = 1'b0;
  int           job_wait = 0;
  bit           job_hold = 1'b0;
  int           job_length = 3;
  bit           refuse_next = 1'b0;
  logic [31:0]  job_word;
  logic [9:0]   job_array;
  logic [255:0] job_staging;
  logic         frame_active = 1'b0;
  logic [6:0]   lane_flags = '0;
  logic         spare_flag = 1'b0;
  logic         hide_frame = 1'b0;
  logic [15:0]  snapshot_serial = '0;
  logic [255:0] table_store [1024];
  int           captures = 0;
  int           captured_issue = 0;
  int           dead_issue = 0;
  int           completions = 0;

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [255:0] snapshot_value(input logic [15:0] serial);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = {serial, 8'(word), 8'hA5} ^ 32'h1234_0000;
    end
    return value;
  endfunction

  // Reply and result are valid only with c_command_done and hold random values otherwise.
  always @(posedge core_clk) begin
    c_status <= {spare_flag, lane_flags, frame_active && !hide_frame};
    c_result <= 2'($urandom);
    c_reply <= random_wide();
    if (!core_rst_sync) begin
      job_active <= 1'b0;
      c_command_done <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      c_command_done <= 1'b0;
      if (c_command_valid) begin
        captures++;
        check(!job_active, "c_command_valid while a job runs");
        check(issued > captured_issue, "c_command_valid with no new command issued");
        check(issued > dead_issue, "c_command_valid for a command issued before a core reset");
        captured_issue = issued;
        check(c_command_word == expected_word, "captured command word differs from the issued one");
        check(c_array == expected_array, "captured array differs from the issued one");
        check(c_staging == expected_staging, "captured staging differs from the issued one");
        job_active <= 1'b1;
        job_word <= c_command_word;
        job_array <= c_array;
        job_staging <= c_staging;
        job_wait <= job_length;
        if (c_command_word[3:0] == OpFrameStart) begin
          frame_active <= 1'b1;
        end
      end else if (job_active) begin
        check(c_command_word == job_word, "held command word changed during the job");
        check(c_array == job_array, "held array changed during the job");
        check(c_staging == job_staging, "held staging changed during the job");
        if (!job_hold && job_wait > 0) begin
          job_wait <= job_wait - 1;
        end
        if (!job_hold && job_wait == 0) begin
          job_active <= 1'b0;
          c_command_done <= 1'b1;
          completions++;
          c_result <= 2'(ResultOk);
          c_reply <= {8{32'hDEAD_BEEF}};
          if (refuse_next || (job_word[3:0] == OpTableWrite && frame_active)) begin
            c_result <= 2'(ResultRefused);
            refuse_next <= 1'b0;
          end else begin
            case (job_word[3:0])
              OpTableWrite: table_store[c_array] <= c_staging;
              OpTableRead: c_reply <= table_store[c_array];
              OpFrameEnd: frame_active <= 1'b0;
              OpSnapshot: begin
                c_reply <= snapshot_value(snapshot_serial);
                snapshot_serial <= snapshot_serial + 16'd1;
              end
              OpCounterClear: snapshot_serial <= '0;
              default: ;
            endcase
          end
        end
      end
    end
  end

  // AHB master
  typedef struct {
    bit          select;
    bit [1:0]    trans;
    bit          write;
    bit [11:0]   address;
    bit [2:0]    size;
    bit [31:0]   data;
  } transfer_t;

  typedef struct {
    bit          response;
    bit [31:0]   read_data;
    int          waits;
    int          error_waits;
    bit          skipped;
    bit          aborted;
  } outcome_t;

  function automatic transfer_t word_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.address = address;
    transfer.size = 3'b010;
    transfer.data = data;
    return transfer;
  endfunction

  task automatic put_address(input transfer_t transfer);
    hsel = transfer.select;
    htrans = transfer.trans;
    hwrite = transfer.write;
    haddr = transfer.address;
    hsize = transfer.size;
  endtask

  task automatic put_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // Transfers are pipelined as AHB-Lite allows: the next address phase overlaps the data phase.
  // Inputs are sampled as they stood just before each rising edge and driven 200 ps after it, to
  // avoid a race with the design's flops. A fabric reset abandons the rest.
  task automatic run_transfers(input transfer_t list[$], output outcome_t outcomes[$]);
    int present_index;
    bit data_active;
    bit ready;
    bit response;
    bit bus_reset;
    logic [31:0] read_data;
    outcome_t current;
    outcome_t empty;
    empty = '{default: 0};
    outcomes = {};
    present_index = 0;
    data_active = 1'b0;
    current = empty;
    @(posedge fabric_clk);
    #0.2;
    if (list.size() > 0) begin
      put_address(list[0]);
    end
    forever begin
      @(posedge fabric_clk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      bus_reset = !fabric_rst_port;
      #0.2;
      if (bus_reset) begin
        if (data_active) begin
          current.aborted = 1'b1;
          outcomes.push_back(current);
        end
        while (outcomes.size() < list.size()) begin
          current = empty;
          current.aborted = 1'b1;
          outcomes.push_back(current);
        end
        put_idle();
        return;
      end
      if (data_active) begin
        if (!ready) begin
          current.waits++;
          if (response) begin
            current.error_waits++;
          end
        end else begin
          current.response = response;
          current.read_data = read_data;
          outcomes.push_back(current);
          data_active = 1'b0;
        end
      end
      if (ready) begin
        if (present_index < list.size()) begin
          if (list[present_index].select && list[present_index].trans[1]) begin
            data_active = 1'b1;
            current = empty;
            hwdata = list[present_index].data;
          end else begin
            current = empty;
            current.skipped = 1'b1;
            outcomes.push_back(current);
          end
          present_index++;
          if (present_index < list.size()) begin
            put_address(list[present_index]);
          end else begin
            put_idle();
          end
        end
        if (!data_active && present_index >= list.size()) begin
          return;
        end
      end
    end
  endtask

  // single transfers with their expected response shape
  task automatic expect_shape(input outcome_t outcome, input bit error, input bit command, input string what);
    if (outcome.aborted) begin
      check(1'b0, {what, ": transfer abandoned"});
      return;
    end
    check(outcome.response == error, $sformatf("%s: response %0d, expected %0d", what, outcome.response, error));
    if (!error) begin
      check(outcome.waits == (command ? 1 : 0), $sformatf("%s: %0d wait states", what, outcome.waits));
      check(outcome.error_waits == 0, $sformatf("%s: hresp high before OKAY", what));
    end else begin
      check(outcome.waits == (command ? 2 : 1), $sformatf("%s: ERROR took %0d low cycles", what, outcome.waits));
      check(outcome.error_waits == 1, $sformatf("%s: first ERROR cycle seen %0d times", what, outcome.error_waits));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input bit error = 1'b0, input bit allow_abort = 1'b0);
    transfer_t list[$];
    outcome_t outcomes[$];
    list.push_back(word_transfer(1'b1, address, data));
    run_transfers(list, outcomes);
    if (!(allow_abort && outcomes[0].aborted)) begin
      expect_shape(outcomes[0], error, address == AddressCommand, $sformatf("write 0x%03h", address));
    end
    if (!error && !outcomes[0].aborted) begin
      note_write(address, data);
    end
  endtask

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (address == AddressArray) begin
      array_model = data[9:0];
    end
    if (address >= AddressStaging && address < AddressReadData) begin
      staging_model[address[4:2]] = data;
    end
  endfunction

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input bit error = 1'b0);
    transfer_t list[$];
    outcome_t outcomes[$];
    list.push_back(word_transfer(1'b0, address, '0));
    run_transfers(list, outcomes);
    expect_shape(outcomes[0], error, 1'b0, $sformatf("read 0x%03h", address));
    data = outcomes[0].read_data;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_word(address, data);
    check((data & mask) == (expected & mask), $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  function automatic logic [31:0] expected_register(input logic [11:0] address);
    if (address == AddressArray) begin
      return {22'd0, array_model};
    end
    if (address >= AddressStaging && address < AddressReadData) begin
      return staging_model[address[4:2]];
    end
    if (address >= AddressReadData && address < AddressCounter) begin
      return read_data_model[address[4:2]];
    end
    if (address >= AddressCounter && address < 12'h080) begin
      return counter_model[address[4:2]];
    end
    return 32'h4344_4601;
  endfunction

  // STATUS polling
  task automatic wait_idle(output logic [31:0] status, input int limit = 4000);
    int polls;
    polls = 0;
    read_word(AddressStatus, status);
    while (status[0] && polls < limit) begin
      read_word(AddressStatus, status);
      polls++;
    end
    check(!status[0], "STATUS.BUSY never cleared");
  endtask

  task automatic wait_core_ready(input int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_word(AddressStatus, status);
    while ((status[0] || status[11]) && polls < limit) begin
      read_word(AddressStatus, status);
      polls++;
    end
    check(!status[0] && !status[11], "STATUS.BUSY or CORE_RESET never cleared");
  endtask

  // command with its expected result
  task automatic run_command(input logic [31:0] word, input int result);
    logic [31:0] status;
    write_word(AddressCommand, word);
    wait_idle(status);
    check(status[2:1] == 2'(result), $sformatf("command 0x%03h: RESULT %0d, expected %0d", word, status[2:1], result));
  endtask

  task automatic load_staging(input logic [9:0] array, input logic [255:0] data);
    transfer_t list[$];
    outcome_t outcomes[$];
    for (int word = 0; word < 8; word++) begin
      list.push_back(word_transfer(1'b1, AddressStaging + 12'(4 * word), data[32 * word +: 32]));
    end
    list.push_back(word_transfer(1'b1, AddressArray, {22'd0, array}));
    run_transfers(list, outcomes);
    for (int index = 0; index < list.size(); index++) begin
      expect_shape(outcomes[index], 1'b0, 1'b0, "staging load");
      note_write(list[index].address, list[index].data);
    end
  endtask

  task automatic table_read_check(input logic [9:0] array, input logic [255:0] expected);
    write_word(AddressArray, {22'd0, array});
    run_command({28'd0, OpTableRead}, ResultOk);
    for (int word = 0; word < 8; word++) begin
      read_data_model[word] = expected[32 * word +: 32];
      read_check(AddressReadData + 12'(4 * word), expected[32 * word +: 32]);
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for a handshake event and then for the clock edge that ends its cycle. The short delay after
  // the event keeps the following clock wait out of the time step in which the event rose.
  task automatic wait_event(input int kind, input int cycles);
    case (kind)
      0: begin
        @(posedge f_command_start);
        #0.1;
        fabric_cycles(cycles + 1);
      end
      1: begin
        @(posedge c_command_valid);
        #0.1;
        core_cycles(cycles + 1);
      end
      2: begin
        @(posedge c_command_done);
        #0.1;
        core_cycles(cycles + 1);
      end
      default: begin
        @(posedge f_done);
        #0.1;
        fabric_cycles(cycles + 1);
      end
    endcase
  endtask

  // resets at an arbitrary point of the cycle
  task automatic pulse_fabric_reset(input int cycles);
    #($urandom_range(10, 2400) * 0.001);
    fabric_rst_port = 1'b0;
    fabric_cycles(cycles);
    #($urandom_range(10, 2400) * 0.001);
    fabric_rst_port = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    #($urandom_range(10, 1200) * 0.001);
    dead_issue = issued;
    core_rst_port = 1'b0;
    core_cycles(cycles);
    #($urandom_range(10, 1200) * 0.001);
    core_rst_port = 1'b1;
  endtask

  // handshake phases: 0 command start, 1 capture, 2 core done, 3 reply taken, 4 one cycle later,
  // 5 a few cycles after the start
  task automatic fabric_reset_after(input int phase, input int round);
    case (phase)
      0: wait_event(0, 0);
      1: wait_event(1, 0);
      2: wait_event(2, 0);
      3: wait_event(3, 0);
      4: wait_event(3, 1);
      default: wait_event(0, round);
    endcase
    pulse_fabric_reset($urandom_range(1, 4));
  endtask

  task automatic core_reset_after(input int phase, input int round, input int cycles, input int completions_before, output bit finished_first);
    case (phase)
      0: wait_event(0, 0);
      1: wait_event(1, 20);
      2: wait_event(1, round);
      3: wait_event(2, 0);
      4: wait_event(3, 0);
      default: wait_event(0, round);
    endcase
    finished_first = (completions > completions_before);
    pulse_core_reset(cycles);
  endtask

  // a port reset shorter than one fabric cycle
  task automatic short_fabric_reset_after(input int cycles);
    wait_event(0, cycles);
    #($urandom_range(10, 2400) * 0.001);
    fabric_rst_port = 1'b0;
    #($urandom_range(100, 2400) * 0.001);
    fabric_rst_port = 1'b1;
  endtask

  // A fresh table write and read-back shows that the crossing is usable and captures exactly once.
  task automatic crossing_usable(input string what);
    logic [9:0] array;
    logic [255:0] data;
    int captures_before;
    array = 10'($urandom_range(0, 1023));
    data = random_wide();
    wait_core_ready();
    load_staging(array, data);
    captures_before = captures;
    run_command({28'd0, OpTableWrite}, ResultOk);
    check(captures == captures_before + 1, $sformatf("%s: table write captured %0d times", what, captures - captures_before));
    table_read_check(array, data);
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    transfer_t list[$];
    outcome_t outcomes[$];
    test_name = "registers";

    read_check(AddressId, 32'h4344_4601);
    read_check(AddressCommand, 32'd0);
    read_check(AddressArray, 32'd0);
    read_check(AddressStatus, 32'd0);

    write_word(AddressArray, 32'hFFFF_FFFF);
    read_check(AddressArray, 32'h0000_03FF);
    write_word(AddressArray, 32'h0000_0155);
    read_check(AddressArray, 32'h0000_0155);
    for (int word = 0; word < 8; word++) begin
      write_word(AddressStaging + 12'(4 * word), $urandom);
    end
    for (int word = 0; word < 8; word++) begin
      read_check(AddressStaging + 12'(4 * word), staging_model[word]);
    end

    // pipelined write then read of the same register and of another one
    for (int round = 0; round < 16; round++) begin
      logic [11:0] first;
      logic [11:0] second;
      logic [31:0] value;
      first = (round % 4 == 0) ? AddressArray : AddressStaging + 12'(4 * $urandom_range(0, 7));
      second = (round % 2 == 0) ? first : AddressStaging + 12'(4 * $urandom_range(0, 7));
      value = $urandom;
      list = {};
      list.push_back(word_transfer(1'b1, first, value));
      list.push_back(word_transfer(1'b0, second, '0));
      list.push_back(word_transfer(1'b0, first, '0));
      run_transfers(list, outcomes);
      expect_shape(outcomes[0], 1'b0, 1'b0, "pipelined write");
      note_write(first, value);
      expect_shape(outcomes[1], 1'b0, 1'b0, "pipelined read");
      expect_shape(outcomes[2], 1'b0, 1'b0, "pipelined read");
      check(outcomes[1].read_data == expected_register(second), $sformatf("read 0x%03h right after a write gave 0x%08h", second, outcomes[1].read_data));
      check(outcomes[2].read_data == expected_register(first), $sformatf("read 0x%03h after a write gave 0x%08h", first, outcomes[2].read_data));
    end

    // IDLE, BUSY and unselected transfers have no effect
    list = {};
    list.push_back(word_transfer(1'b1, AddressStaging, 32'hAAAA_0001));
    list[0].select = 1'b0;
    list.push_back(word_transfer(1'b1, AddressStaging, 32'hAAAA_0002));
    list[1].trans = 2'b00;
    list.push_back(word_transfer(1'b1, AddressStaging, 32'hAAAA_0003));
    list[2].trans = 2'b01;
    list.push_back(word_transfer(1'b1, AddressId, 32'hAAAA_0004));
    list[3].select = 1'b0;
    list.push_back(word_transfer(1'b0, AddressStaging, '0));
    run_transfers(list, outcomes);
    for (int index = 0; index < 4; index++) begin
      check(outcomes[index].skipped, "an idle transfer was given a data phase");
    end
    expect_shape(outcomes[4], 1'b0, 1'b0, "read after idle transfers");
    check(outcomes[4].read_data == staging_model[0], "an idle or unselected transfer wrote STAGING0");
    read_check(AddressId, 32'h4344_4601);

    // status levels from the core
    lane_flags = 7'h55;
    spare_flag = 1'b1;
    fabric_cycles(8);
    read_check(AddressStatus, {20'd0, 1'b0, 7'h55, 1'b0, 3'b000});
    lane_flags = 7'h2A;
    spare_flag = 1'b0;
    fabric_cycles(8);
    read_check(AddressStatus, {20'd0, 1'b0, 7'h2A, 1'b0, 3'b000});
    lane_flags = 7'h00;
    fabric_cycles(8);
    read_word(AddressStatus, data);
    check(data == 32'd0, $sformatf("STATUS 0x%08h with the core idle", data));
  endtask

  task automatic test_errors();
    logic [31:0] previous;
    logic [31:0] data;
    test_name = "errors";

    // sizes
    for (int size = 0; size < 8; size++) begin
      transfer_t list[$];
      outcome_t outcomes[$];
      if (size == 2) begin
        continue;
      end
      previous = staging_model[1];
      list.push_back(word_transfer(1'b1, AddressStaging + 12'd4, ~previous));
      list[0].size = 3'(size);
      list.push_back(word_transfer(1'b0, AddressStaging + 12'd4, '0));
      list[1].size = 3'(size);
      list.push_back(word_transfer(1'b0, AddressStaging + 12'd4, '0));
      run_transfers(list, outcomes);
      expect_shape(outcomes[0], 1'b1, 1'b0, $sformatf("write of size %0d", size));
      expect_shape(outcomes[1], 1'b1, 1'b0, $sformatf("read of size %0d", size));
      expect_shape(outcomes[2], 1'b0, 1'b0, "word read after errors");
      check(outcomes[2].read_data == previous, $sformatf("write of size %0d changed STAGING1", size));
    end

    // alignment
    for (int offset = 1; offset < 4; offset++) begin
      previous = staging_model[2];
      write_word(AddressStaging + 12'd8 + 12'(offset), ~previous, 1'b1);
      read_word(AddressStaging + 12'd8 + 12'(offset), data, 1'b1);
      read_check(AddressStaging + 12'd8, previous);
    end

    // unmapped
    for (int index = 0; index < 8; index++) begin
      logic [11:0] address;
      address = (index < 4) ? 12'h010 + 12'(4 * index) : (index == 4) ? 12'h080 : (index == 5) ? 12'h120 : (index == 6) ? 12'h820 : 12'hFFC;
      write_word(address, 32'h0000_0001, 1'b1);
      read_word(address, data, 1'b1);
    end

    // read-only registers
    write_word(AddressId, 32'h0, 1'b1);
    read_check(AddressId, 32'h4344_4601);
    write_word(AddressStatus, 32'hFFFF_FFFF, 1'b1);
    read_check(AddressStatus, 32'd0);
    for (int word = 0; word < 8; word++) begin
      write_word(AddressReadData + 12'(4 * word), 32'h0BAD_0000, 1'b1);
      write_word(AddressCounter + 12'(4 * word), 32'h0BAD_0000, 1'b1);
    end

    // unknown operations
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 6) begin
        continue;
      end
      read_word(AddressCommand, previous);
      write_word(AddressCommand, 32'(op) | 32'h1300, 1'b1);
      read_check(AddressCommand, previous);
      read_check(AddressStatus, 32'd0, 32'h0000_0001);
    end
  endtask

  task automatic test_commands();
    logic [255:0] data;
    logic [31:0] status;
    transfer_t list[$];
    outcome_t outcomes[$];
    test_name = "commands";
    job_length = 5;

    // table write and read
    data = random_wide();
    load_staging(10'd17, data);
    run_command({28'd0, OpTableWrite}, ResultOk);
    read_check(AddressCommand, 32'd1);
    data = random_wide();
    load_staging(10'd640, data);
    run_command(32'hFFFF_F3F1, ResultOk);
    read_check(AddressCommand, 32'h0000_1301);
    table_read_check(10'd640, data);
    read_check(AddressCommand, 32'd2);

    // STATUS read right behind the command write shows BUSY
    job_length = 20;
    list = {};
    list.push_back(word_transfer(1'b1, AddressCommand, {28'd0, OpCounterClear}));
    list.push_back(word_transfer(1'b0, AddressStatus, '0));
    list.push_back(word_transfer(1'b1, AddressCommand, {28'd0, OpCounterClear}));
    run_transfers(list, outcomes);
    expect_shape(outcomes[0], 1'b0, 1'b1, "command write");
    expect_shape(outcomes[1], 1'b0, 1'b0, "status read behind a command");
    check(outcomes[1].read_data[0], "STATUS.BUSY low right after a command write");
    expect_shape(outcomes[2], 1'b1, 1'b1, "command while busy");
    wait_idle(status);
    check(status[2:1] == 2'(ResultOk), "counter clear result");

    // snapshots land in COUNTER only
    job_length = 3;
    run_command({28'd0, OpSnapshot}, ResultOk);
    data = snapshot_value(16'd0);
    for (int word = 0; word < 8; word++) begin
      counter_model[word] = data[32 * word +: 32];
      read_check(AddressCounter + 12'(4 * word), counter_model[word]);
      read_check(AddressReadData + 12'(4 * word), read_data_model[word]);
    end
    run_command({28'd0, OpSnapshot}, ResultOk);
    data = snapshot_value(16'd1);
    for (int word = 0; word < 8; word++) begin
      counter_model[word] = data[32 * word +: 32];
      read_check(AddressCounter + 12'(4 * word), counter_model[word]);
    end

    // a refused read leaves READ_DATA alone
    refuse_next = 1'b1;
    write_word(AddressArray, 32'd17);
    run_command({28'd0, OpTableRead}, ResultRefused);
    for (int word = 0; word < 8; word++) begin
      read_check(AddressReadData + 12'(4 * word), read_data_model[word]);
    end
    run_command({28'd0, OpTableRead}, ResultOk);
    data = table_store[17];
    for (int word = 0; word < 8; word++) begin
      read_data_model[word] = data[32 * word +: 32];
      read_check(AddressReadData + 12'(4 * word), read_data_model[word]);
    end

    // command while busy
    job_hold = 1'b1;
    write_word(AddressCommand, {28'd0, OpSnapshot});
    fabric_cycles(20);
    read_check(AddressStatus, 32'd1, 32'd1);
    write_word(AddressCommand, {28'd0, OpCounterClear}, 1'b1);
    read_check(AddressCommand, {28'd0, OpSnapshot});
    job_hold = 1'b0;
    wait_idle(status);

    // frames: TABLE_WRITE is refused while FRAME_ACTIVE
    run_command(32'h0000_0303, ResultOk);
    read_check(AddressStatus, 32'h0000_0008, 32'h0000_0009);
    write_word(AddressCommand, {28'd0, OpTableWrite}, 1'b1);
    read_check(AddressCommand, 32'h0000_0303);
    run_command({28'd0, OpTableRead}, ResultOk);
    // a TABLE_WRITE that reaches the core inside a frame is refused there
    hide_frame = 1'b1;
    fabric_cycles(8);
    read_check(AddressStatus, 32'h0000_0000, 32'h0000_0009);
    run_command({28'd0, OpTableWrite}, ResultRefused);
    hide_frame = 1'b0;
    run_command(32'h0000_1004, ResultOk);
    read_check(AddressStatus, 32'h0000_0000, 32'h0000_0009);
    run_command({28'd0, OpTableWrite}, ResultOk);
  endtask

  // the host rewrites staging at once behind each table write
  task automatic test_back_to_back();
    logic [255:0] written [16];
    logic [9:0] arrays [16];
    logic [31:0] status;
    test_name = "back-to-back";
    for (int index = 0; index < 16; index++) begin
      arrays[index] = 10'(index * 37 + 3);
      written[index] = random_wide();
    end
    load_staging(arrays[0], written[0]);
    for (int index = 0; index < 16; index++) begin
      job_length = $urandom_range(0, 60);
      write_word(AddressCommand, {28'd0, OpTableWrite});
      if (index < 15) begin
        load_staging(arrays[index + 1], written[index + 1]);
      end
      wait_idle(status);
      check(status[2:1] == 2'(ResultOk), "back-to-back table write result");
    end
    job_length = 2;
    for (int index = 0; index < 16; index++) begin
      table_read_check(arrays[index], written[index]);
    end
  endtask

  // fabric reset at each phase of a handshake
  task automatic test_fabric_reset();
    logic [31:0] status;
    logic [31:0] data;
    int captures_before;
    int completions_before;
    test_name = "fabric reset";

    for (int phase = 0; phase < 6; phase++) begin
      for (int round = 0; round < 6; round++) begin
        job_length = (phase == 1) ? 40 : $urandom_range(0, 12);
        job_hold = 1'b0;
        load_staging(10'($urandom_range(0, 1023)), random_wide());
        wait_core_ready();
        refuse_next = 1'b1;
        captures_before = captures;
        completions_before = completions;
        fork
          write_word(AddressCommand, {28'd0, OpTableWrite});
          fabric_reset_after(phase, round);
        join
        // The first host access after the reset is issued at once and must be waited, not lost.
        read_word(AddressStatus, status);
        check(status[2:1] == 2'(ResultOk), "RESULT not cleared by the fabric reset");
        wait_idle(status);
        check(captures - captures_before <= 1, "a command was captured twice around a fabric reset");
        check(!job_active, "core-side job still running after BUSY cleared");
        check(captures - captures_before == completions - completions_before, "a captured job did not finish");
        refuse_next = 1'b0;
        read_check(AddressArray, 32'd0);
        crossing_usable($sformatf("fabric reset phase %0d", phase));
      end
    end

    // A reset right behind the command start, then the next command at once: a job that the core took
    // from the dropped request must not answer for the new one.
    for (int round = 0; round < 48; round++) begin
      transfer_t list[$];
      outcome_t outcomes[$];
      int tries;
      job_length = $urandom_range(10, 40);
      load_staging(10'($urandom_range(0, 1023)), random_wide());
      wait_core_ready();
      fork
        write_word(AddressCommand, {28'd0, OpTableWrite});
        short_fabric_reset_after(round % 3);
      join
      tries = 0;
      do begin
        list = {};
        list.push_back(word_transfer(1'b1, AddressCommand, {28'd0, OpSnapshot}));
        run_transfers(list, outcomes);
        tries++;
      end while (outcomes[0].response && tries < 200);
      check(!outcomes[0].response, "command never accepted after a short fabric reset");
      wait_idle(status);
      check(status[2:1] == 2'(ResultOk), "command after a short fabric reset did not complete");
      check(captured_issue == issued, "command after a short fabric reset was never taken by the core");
    end

    // a reset in the wait state of a command write
    job_length = 3;
    fork
      write_word(AddressCommand, {28'd0, OpCounterClear}, 1'b0, 1'b1);
      begin
        wait (hsel && hwrite && haddr == AddressCommand);
        @(posedge fabric_clk);
        fabric_cycles(1);
        pulse_fabric_reset(2);
      end
    join
    wait_idle(status);
    crossing_usable("reset in a command wait state");

    // accesses in the first cycle after the fabric reset ends
    for (int round = 0; round < 24; round++) begin
      logic [31:0] value;
      value = $urandom;
      #($urandom_range(10, 2400) * 0.001);
      fabric_rst_port = 1'b0;
      fabric_cycles($urandom_range(1, 3));
      #($urandom_range(10, 2400) * 0.001);
      fabric_rst_port = 1'b1;
      case (round % 3)
        0: write_word(AddressStaging + 12'd12, value);
        1: write_word(AddressArray, value);
        default: begin
          read_check(AddressId, 32'h4344_4601);
          write_word(AddressStaging + 12'd12, value);
        end
      endcase
      read_check(AddressStaging + 12'd12, staging_model[3]);
      read_check(AddressArray, {22'd0, array_model});
    end

    // a command in the first cycle after reset answers ERROR while BUSY holds, then runs
    #1.3;
    fabric_rst_port = 1'b0;
    fabric_cycles(2);
    fabric_rst_port = 1'b1;
    write_word(AddressCommand, {28'd0, OpCounterClear}, 1'b1);
    read_word(AddressStatus, data);
    check(data[0], "STATUS.BUSY low inside the settle window after a fabric reset");
    wait_idle(status);
    run_command({28'd0, OpCounterClear}, ResultOk);
  endtask

  // core reset with a command outstanding
  task automatic test_core_reset();
    logic [31:0] status;
    int captures_before;
    int completions_before;
    bit finished_first;
    test_name = "core reset";

    for (int phase = 0; phase < 6; phase++) begin
      for (int round = 0; round < 6; round++) begin
        int reset_cycles;
        reset_cycles = (round == 0) ? 1 : (round == 1) ? 2 : $urandom_range(3, 40);
        job_length = 30;
        job_hold = (phase == 1);
        wait_core_ready();
        captures_before = captures;
        completions_before = completions;
        finished_first = 1'b0;
        fork
          write_word(AddressCommand, (phase == 1) ? 32'h0000_0303 : {28'd0, OpSnapshot});
          core_reset_after(phase, round, reset_cycles, completions_before, finished_first);
        join
        job_hold = 1'b0;
        wait_idle(status);
        if (!finished_first) begin
          check(status[2:1] == 2'(ResultAborted), $sformatf("phase %0d: RESULT %0d after a core reset, expected ABORTED", phase, status[2:1]));
        end else begin
          check(status[2:1] == 2'(ResultOk) || status[2:1] == 2'(ResultAborted), "RESULT after a core reset at completion");
        end
        check(captures - captures_before <= 1, "a command was captured twice around a core reset");
        // the stale request must not start a job once the core is out of reset
        core_cycles(40);
        check(!job_active, "a job runs after a core reset with no new command");
        crossing_usable($sformatf("core reset phase %0d", phase));
      end
    end

    // COMMAND while the core is in reset answers ERROR
    core_rst_port = 1'b0;
    dead_issue = issued;
    fabric_cycles(6);
    read_check(AddressStatus, 32'h0000_0800, 32'h0000_0801);
    write_word(AddressCommand, {28'd0, OpSnapshot}, 1'b1);
    core_rst_port = 1'b1;
    wait_core_ready();

    // a command in the first fabric cycle after the core reset ends: ERROR, or OKAY and it runs
    for (int round = 0; round < 12; round++) begin
      transfer_t list[$];
      outcome_t outcomes[$];
      core_rst_port = 1'b0;
      dead_issue = issued;
      core_cycles($urandom_range(1, 6));
      #($urandom_range(10, 1200) * 0.001);
      core_rst_port = 1'b1;
      completions_before = completions;
      list.push_back(word_transfer(1'b1, AddressCommand, {28'd0, OpCounterClear}));
      run_transfers(list, outcomes);
      check(!outcomes[0].aborted && outcomes[0].waits >= 1, "command after a core reset: bad response");
      wait_idle(status);
      if (!outcomes[0].response) begin
        // A command that meets the core's reset is either taken once and run, or withdrawn as ABORTED.
        if (status[2:1] == 2'(ResultOk)) begin
          check(completions == completions_before + 1, "command accepted after a core reset reported OK but never ran");
        end else begin
          check(status[2:1] == 2'(ResultAborted), "command accepted after a core reset: bad RESULT");
          check(completions == completions_before, "command reported ABORTED but ran");
        end
      end else begin
        check(completions == completions_before, "a refused command ran");
      end
    end
    wait_core_ready();
    crossing_usable("after the core reset round");
  endtask

  // watchdog
  initial begin
    #2_000_000;
    $display("FAIL watchdog: the bench ran past 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int index = 0; index < 1024; index++) begin
      table_store[index] = '0;
    end
    for (int word = 0; word < 8; word++) begin
      staging_model[word] = 'x;
      read_data_model[word] = 'x;
      counter_model[word] = 'x;
    end
    fabric_cycles(4);
    core_rst_port = 1'b1;
    fabric_rst_port = 1'b1;
    fabric_cycles(12);

    test_registers();
    test_errors();
    test_commands();
    test_back_to_back();
    test_fabric_reset();
    test_core_reset();

    $display("fabric_tb: %0d checks, %0d failed, %0d commands issued, %0d captured", checks, failures, issued, captures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
