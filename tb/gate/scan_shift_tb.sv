`timescale 1ns/1ps

// Scan shift through every chain of a cdf_emulator gate netlist
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Extra = 32;
  localparam real PeriodNs = 10.0;
  localparam int MaxPattern = 16384;
  localparam logic [31:0] Head = 32'b111111_0_11111111_00000000_1_00000000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  wire sym0_ready;
  wire sym1_ready;
  wire cost0_valid;
  wire cost1_valid;
  wire [203:0] cost0_data;
  wire [203:0] cost1_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // shift mode, resets released, functional ports idle
  cdf_emulator dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_mode     (1'b1),
    .scan_enable   (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym0_valid    (1'b0),
    .sym0_data     (24'h0),
    .sym0_ready    (sym0_ready),
    .sym1_valid    (1'b0),
    .sym1_data     (24'h0),
    .sym1_ready    (sym1_ready),
    .cost0_valid   (cost0_valid),
    .cost0_data    (cost0_data),
    .cost0_ready   (1'b0),
    .cost1_valid   (cost1_valid),
    .cost1_data    (cost1_data),
    .cost1_ready   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Both clocks rise together, since each chain stays in its own domain.
  always #(PeriodNs / 2.0) core_clk = ~core_clk;
  always #(PeriodNs / 2.0) fabric_clk = ~fabric_clk;

  int length [Chains];
  bit inverting [Chains];
  bit pattern [Chains][MaxPattern];
  int checked [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int known_early [Chains];

  // chain table from the netlist tracer
  task automatic read_table(input string path);
    int file;
    string line;
    string extra;
    logic [31:0] chain;
    logic [31:0] chain_length;
    logic [31:0] chain_inverting;
    bit seen [Chains];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %d %d %s", chain, chain_length, chain_inverting, extra) != 3
          || $isunknown({chain, chain_length, chain_inverting}) || chain >= Chains || chain_length < 1
          || chain_length + Extra > MaxPattern || chain_inverting > 1 || seen[chain]) begin
        $display("SCAN SHIFT FAIL: bad line in %s: %s", path, line);
        $finish;
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    $fclose(file);
    foreach (seen[index]) begin
      if (!seen[index]) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", index, path);
        $finish;
      end
    end
  endtask

  // Each pattern opens with a lone one, a zero stretch, a one stretch and a lone zero,
  // and goes on with PRBS15 from a seed of its own, for length + 32 bits in all.
  task automatic make_patterns();
    logic [14:0] state;
    for (int chain = 0; chain < Chains; chain++) begin
      state = 15'h1 + 15'(chain * 7919);
      for (int i = 0; i < length[chain] + Extra; i++) begin
        if (i < 32) begin
          pattern[chain][i] = Head[i];
        end else begin
          pattern[chain][i] = state[14];
          state = {state[13:0], state[14] ^ state[13]};
        end
      end
    end
  endtask

  initial begin
    string table_path;
    int last_edge;
    int failed;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    read_table(table_path);
    make_patterns();
    last_edge = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      known_early[chain] = 0;
      scan_in[chain] = pattern[chain][0];
      if (length[chain] + Extra > last_edge) last_edge = length[chain] + Extra;
    end

    // shift
    // Every flop starts unknown in this four-state simulation, so a chain of n flops shows X
    // until edge n, and then pattern bit e - n after edge e, inverted when the chain inverts.
    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      @(posedge core_clk);
      #(PeriodNs / 2.0);
      for (int chain = 0; chain < Chains; chain++) begin
        int bit_index;
        bit_index = edge_index - length[chain];
        if (bit_index < 0) begin
          if (!$isunknown(scan_out[chain])) known_early[chain]++;
        end else if (bit_index < length[chain] + Extra) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = bit_index;
          end
        end
        scan_in[chain] = edge_index < length[chain] + Extra ? pattern[chain][edge_index] : 1'b0;
      end
    end

    // report
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string parity;
      string first;
      bit pass;
      pass = mismatches[chain] == 0 && known_early[chain] == 0 && checked[chain] >= Extra;
      if (!pass) failed++;
      parity = "not inverting";
      if (inverting[chain]) parity = "inverting";
      first = "";
      if (first_mismatch[chain] >= 0) first = $sformatf(" (first at bit %0d)", first_mismatch[chain]);
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d mismatches%s, %0d edges known before its length, %s",
               chain, length[chain], parity, checked[chain], mismatches[chain], first, known_early[chain],
               pass ? "PASS" : "FAIL");
    end
    $display("shift of %0d edges at %0.1f ns ended at %0.1f ns", last_edge, PeriodNs, $realtime);
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, Chains);
    $finish;
  end

endmodule
