`timescale 1ns/1ps

// Four-state check that no control output of cdf_emulator is unknown once a reset has acted
module reset_xcheck_tb;

  localparam real CorePeriod = 1.25;
  localparam real FabricPeriod = 2.5;
  localparam real FabricPhase = 0.9;
  localparam real DriveDelay = 0.2;
  localparam real RunLimitNs = 20000.0;
  // the specification's four cycles of reset and two of margin
  localparam int ResetCycles = 6;
  localparam int ReleaseCycles = 2;
  localparam int PollLimit = 400;
  localparam int MessageWaitCycles = 200;
  localparam int IdleCycles = 300;
  localparam int MaxReports = 20;

  localparam logic [1:0] HtransNonseq = 2'b10;
  localparam logic [2:0] HsizeWord = 3'd2;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCommand = 12'h004;
  localparam logic [11:0] AddrArray = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrStaging0 = 12'h020;
  localparam logic [11:0] AddrStaging1 = 12'h024;

  localparam logic [31:0] IdValue = 32'h4344_4601;
  localparam logic [31:0] CommandTableWrite = 32'h0000_0001;
  localparam logic [31:0] CommandFrameStart = 32'h0000_0303;
  localparam logic [31:0] StatusBusy = 32'h0000_0001;
  localparam logic [31:0] StatusResult = 32'h0000_0006;
  localparam logic [31:0] StatusFrameActive = 32'h0000_0008;
  localparam logic [31:0] StatusLanesOpen = 32'h0000_0030;
  localparam logic [31:0] StatusCoreReset = 32'h0000_0800;

  // array 5 holds {24576, 16384, 8192}, count 0
  localparam logic [10:0] Array = 11'd5;
  localparam logic [31:0] Staging0 = 32'h2000_6000;
  localparam logic [31:0] Staging1 = 32'h0000_0800;

  // symbol 1 of four on array 5, then the same ending the lane's last tile
  localparam logic [23:0] SymbolPlain = 24'h02_0805;
  localparam logic [23:0] SymbolLast = 24'hA2_0805;
  localparam logic [203:0] MessageFirst = {1'b0, 144'd0, 12'h20C, 12'h20C, 12'h1DF, 12'h20C, Array};
  localparam logic [203:0] MessageFirstLast = {1'b1, 144'd0, 12'h20C, 12'h20C, 12'h1DF, 12'h20C, Array};
  localparam logic [203:0] MessageSecondLast = {1'b1, 144'd0, 12'h218, 12'h218, 12'h1C5, 12'h218, Array};

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic sym0_valid;
  logic [23:0] sym0_data;
  logic sym0_ready;
  logic sym1_valid;
  logic [23:0] sym1_data;
  logic sym1_ready;
  logic cost0_valid;
  logic [203:0] cost0_data;
  logic cost0_ready;
  logic cost1_valid;
  logic [203:0] cost1_data;
  logic cost1_ready;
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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  cdf_emulator dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym0_valid    (sym0_valid),
    .sym0_data     (sym0_data),
    .sym0_ready    (sym0_ready),
    .sym1_valid    (sym1_valid),
    .sym1_data     (sym1_data),
    .sym1_ready    (sym1_ready),
    .cost0_valid   (cost0_valid),
    .cost0_data    (cost0_data),
    .cost0_ready   (cost0_ready),
    .cost1_valid   (cost1_valid),
    .cost1_data    (cost1_data),
    .cost1_ready   (cost1_ready),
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

  // clocks
  always #(CorePeriod / 2) core_clk = !core_clk;

  initial begin
    #(FabricPhase);
    forever #(FabricPeriod / 2) fabric_clk = !fabric_clk;
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string text);
    failed++;
    if (failed <= MaxReports) $display("FAIL at %t: %s", $realtime, text);
  endfunction

  function automatic void expect_true(input bit condition, input string text);
    if (condition) passed++;
    else fail(text);
  endfunction

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish(0);
  endtask

  initial begin
    #(RunLimitNs);
    fail("time-out");
    finish_run();
  end

  // output checks
  // Outputs gated by a reset synchronizer are checked from the first edge of reset. The others are
  // checked from the second, because their flops clear synchronously at the first.
  function automatic void check_output(input string name, input logic value, input bit must_be_low,
                                       input string clock_edge);
    if ($isunknown(value)) fail($sformatf("%s is %b at %s", name, value, clock_edge));
    else if (must_be_low && value) fail($sformatf("%s is high at %s while it must be low", name, clock_edge));
    else passed++;
  endfunction

  function automatic void check_scan_out(input string clock_edge);
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b at %s", scan_out, clock_edge));
    else passed++;
  endfunction

  bit core_armed = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int core_edges = 0;
  bit lanes_may_open = 1'b0;
  bit [1:0] messages_may_come = 2'b00;

  bit fabric_armed = 1'b0;
  int fabric_reset_edges = 0;
  int fabric_release_edges = 0;
  int fabric_edges = 0;

  always @(negedge core_rst_n) begin
    core_armed = 1'b1;
    core_reset_edges = 0;
    core_release_edges = 0;
    lanes_may_open = 1'b0;
    messages_may_come = 2'b00;
  end

  always @(negedge fabric_rst_n) begin
    fabric_armed = 1'b1;
    fabric_reset_edges = 0;
    fabric_release_edges = 0;
  end

  always @(posedge core_clk) begin
    bit hold;
    string clock_edge;
    core_edges++;
    clock_edge = $sformatf("core_clk edge %0d", core_edges);
    if (core_armed) begin
      if (!core_rst_n) core_reset_edges++;
      else core_release_edges++;
      hold = !core_rst_n || core_release_edges <= ReleaseCycles;
      check_output("sym0_ready", sym0_ready, hold || !lanes_may_open, clock_edge);
      check_output("sym1_ready", sym1_ready, hold || !lanes_may_open, clock_edge);
      check_output("cost0_valid", cost0_valid, hold || !messages_may_come[0], clock_edge);
      check_output("cost1_valid", cost1_valid, hold || !messages_may_come[1], clock_edge);
      if (core_rst_n || core_reset_edges >= 2) check_scan_out(clock_edge);
    end
  end

  always @(posedge fabric_clk) begin
    bit hold;
    string clock_edge;
    fabric_edges++;
    clock_edge = $sformatf("fabric_clk edge %0d", fabric_edges);
    if (fabric_armed) begin
      if (!fabric_rst_n) fabric_reset_edges++;
      else fabric_release_edges++;
      hold = !fabric_rst_n || fabric_release_edges <= ReleaseCycles;
      check_output("ahb_hreadyout", ahb_hreadyout, hold, clock_edge);
      if (fabric_rst_n || fabric_reset_edges >= 2) begin
        check_output("ahb_hresp", ahb_hresp, 1'b0, clock_edge);
        check_scan_out(clock_edge);
      end
    end
  end

  // cost sink
  logic [203:0] expected0 [$];
  logic [203:0] expected1 [$];
  int delivered [2] = '{0, 0};

  function automatic void take_message(input int lane, input logic [203:0] data);
    logic [203:0] message;
    if ((lane == 0 ? expected0.size() : expected1.size()) == 0) begin
      fail($sformatf("lane %0d delivered a message that no symbol asked for", lane));
      return;
    end
    message = lane == 0 ? expected0.pop_front() : expected1.pop_front();
    expect_true(data === message, $sformatf("lane %0d message 0x%051h, expected 0x%051h", lane, data, message));
    delivered[lane]++;
  endfunction

  always @(posedge core_clk) begin
    if (cost0_valid === 1'b1 && cost0_ready === 1'b1) take_message(0, cost0_data);
    if (cost1_valid === 1'b1 && cost1_ready === 1'b1) take_message(1, cost1_data);
  end

  // symbol source
  task automatic send_symbol(input int lane, input logic [23:0] word, input logic [203:0] message);
    @(posedge core_clk);
    #(DriveDelay);
    messages_may_come[lane] = 1'b1;
    if (lane == 0) expected0.push_back(message);
    else expected1.push_back(message);
    if (lane == 0) begin
      sym0_valid = 1'b1;
      sym0_data = word;
      do @(posedge core_clk); while (sym0_ready !== 1'b1);
      #(DriveDelay);
      sym0_valid = 1'b0;
      sym0_data = 'x;
    end else begin
      sym1_valid = 1'b1;
      sym1_data = word;
      do @(posedge core_clk); while (sym1_ready !== 1'b1);
      #(DriveDelay);
      sym1_valid = 1'b0;
      sym1_data = 'x;
    end
  endtask

  task automatic wait_messages(input int lane, input int count);
    int cycles = 0;
    while (delivered[lane] < count && cycles < MessageWaitCycles) begin
      @(posedge core_clk);
      cycles++;
    end
    expect_true(delivered[lane] >= count,
                $sformatf("lane %0d delivered %0d of %0d messages", lane, delivered[lane], count));
  endtask

  // AHB master, one transfer at a time
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 'x;
    ahb_haddr = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge fabric_clk);
    #(DriveDelay);
    ahb_hsel = 1'b1;
    ahb_htrans = HtransNonseq;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HsizeWord;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #(DriveDelay);
    ahb_idle();
    ahb_hwdata = write ? write_data : 'x;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    #(DriveDelay);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    ahb_transfer(1'b1, address, data, read_data, error);
    expect_true(error === 1'b0, $sformatf("write of 0x%03h answered %b", address, error));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 'x, data, error);
    expect_true(error === 1'b0, $sformatf("read of 0x%03h answered %b", address, error));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, output logic [31:0] status);
    int reads = 0;
    do begin
      ahb_read(AddrStatus, status);
      reads++;
    end while ((status & mask) !== value && reads < PollLimit);
    expect_true((status & mask) === value,
                $sformatf("STATUS 0x%08h under mask 0x%08h after %0d reads, expected 0x%08h", status, mask, reads,
                          value));
  endtask

  task automatic command(input logic [31:0] word);
    logic [31:0] status;
    if (word[3:0] == CommandFrameStart[3:0]) lanes_may_open = 1'b1;
    ahb_write(AddrCommand, word);
    poll_status(StatusBusy, 32'd0, status);
    expect_true((status & StatusResult) === 32'd0, $sformatf("command 0x%08h ended with STATUS 0x%08h", word, status));
  endtask

  // resets
  task automatic core_reset();
    @(posedge core_clk);
    #(DriveDelay);
    core_rst_n = 1'b0;
    repeat (ResetCycles) @(posedge core_clk);
    #(DriveDelay);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    @(posedge fabric_clk);
    #(DriveDelay);
    fabric_rst_n = 1'b0;
    repeat (ResetCycles) @(posedge fabric_clk);
    #(DriveDelay);
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;

    $timeformat(-9, 3, " ns", 0);

    // idle inputs, data unknown
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 'x;
    sym0_valid = 1'b0;
    sym0_data = 'x;
    sym1_valid = 1'b0;
    sym1_data = 'x;
    cost0_ready = 1'b1;
    cost1_ready = 1'b0;
    ahb_idle();
    ahb_hwdata = 'x;

    // both resets from power-up
    #(DriveDelay);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (ResetCycles) @(posedge core_clk);
        #(DriveDelay);
        core_rst_n = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge fabric_clk);
        #(DriveDelay);
        fabric_rst_n = 1'b1;
      end
    join

    // table and frame
    poll_status(StatusCoreReset | StatusBusy, 32'd0, value);
    ahb_read(AddrId, value);
    expect_true(value === IdValue, $sformatf("ID reads 0x%08h", value));
    ahb_write(AddrStaging0, Staging0);
    ahb_write(AddrStaging1, Staging1);
    ahb_write(AddrArray, 32'(Array));
    command(CommandTableWrite);
    command(CommandFrameStart);
    ahb_read(AddrStatus, value);
    expect_true((value & (StatusLanesOpen | StatusFrameActive)) === (StatusLanesOpen | StatusFrameActive),
                $sformatf("STATUS 0x%08h after FRAME_START", value));

    // lane 0 drains, lane 1 holds its messages
    fork
      begin
        send_symbol(0, SymbolPlain, MessageFirst);
        send_symbol(0, SymbolLast, MessageSecondLast);
      end
      begin
        send_symbol(1, SymbolPlain, MessageFirst);
        send_symbol(1, SymbolLast, MessageSecondLast);
      end
    join
    wait_messages(0, 2);
    wait (cost1_valid === 1'b1);
    repeat (4) @(posedge core_clk);

    // core reset alone with a message offered
    core_reset();
    expected1.delete();
    cost1_ready = 1'b1;
    poll_status(StatusCoreReset | StatusBusy, 32'd0, value);

    // fabric reset alone while FRAME_START loads the lanes
    lanes_may_open = 1'b1;
    ahb_write(AddrCommand, CommandFrameStart);
    repeat (4) @(posedge fabric_clk);
    fabric_reset();
    poll_status(StatusBusy, 32'd0, value);
    expect_true((value & StatusLanesOpen) === StatusLanesOpen, $sformatf("STATUS 0x%08h after fabric reset", value));

    fork
      send_symbol(0, SymbolPlain, MessageFirst);
      send_symbol(1, SymbolLast, MessageFirstLast);
    join
    wait_messages(0, 3);
    wait_messages(1, 1);

    repeat (IdleCycles) @(posedge fabric_clk);
    expect_true(expected0.size() == 0 && expected1.size() == 0, "messages still expected at the end");
    finish_run();
  end

endmodule
