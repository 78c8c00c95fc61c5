// AV1 symbol adaptation with one-cycle forwarding
// A symbol takes its array's context from the update register when the previous symbol updated the
// same array, from the write-stage copy when the symbol two ahead did (its macro read met that write),
// and otherwise from the macro read data. The source, the direction of every probability and the rate
// of a forwarded context are registered a cycle early. A context read from the macro brings its count
// in the update cycle, so each probability decodes its own copy of count[5:4] into its shift select.
module context_adapt
  import cdf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  input  logic                              intake_valid,
  input  logic [SymbolBits-1:0]             intake_word,

  output logic [3:0]                        read_small_enable,
  output logic                              read_large_enable,
  output logic [6:0]                        read_small_row,
  output logic [6:0]                        read_large_row,
  output logic                              read_forwarded,
  input  logic [ContextBits-1:0]            read_context,
  input  logic [LargeProbs-1:0][1:0]        read_count_high,

  output logic [3:0]                        write_small_enable,
  output logic                              write_large_enable,
  output logic [6:0]                        write_small_row,
  output logic [6:0]                        write_large_row,
  output logic [ContextBits-1:0]            write_context,

  output logic                              update_valid,
  output logic [IndexBits-1:0]              update_index,
  output logic                              update_last,
  output logic                              update_large,
  output logic [CostSlots-1:0]              update_live,
  output logic [CostSlots-1:0]              update_end,
  output logic [LargeProbs*ProbBits-1:0]    update_probs,

  output logic                              busy,
  output logic                              invalid_event
);

  // rate one-hot: bit k selects a shift of 4 + k
  function automatic logic [3:0] rate_select(input logic wide, input logic [1:0] count_high);
    logic [1:0] steps;
    steps = count_high[1] ? 2'd2 : {1'b0, count_high[0]};
    rate_select = 4'b0001 << (steps + {1'b0, wide});
  endfunction

  // intake word fields
  logic [IndexBits-1:0] in_index;
  logic [3:0]           in_symbol;
  logic [4:0]           in_alphabet;
  logic                 in_small;
  logic                 in_large;
  logic                 in_legal;
  logic                 in_writer;
  logic                 in_wide;
  logic [3:0]           in_bank;

  assign in_index = intake_word[IndexBits-1:0];
  assign in_symbol = intake_word[SymbolLsb +: 4];
  assign in_alphabet = intake_word[AlphabetLsb +: 5];
  assign in_small = in_index[10:9] == 2'b00;
  assign in_large = in_index[10:7] == 4'b0100;
  assign in_legal = (in_small || in_large)
                 && in_alphabet >= 5'd2
                 && in_alphabet <= 5'd16
                 && !(in_small && in_alphabet > 5'd4)
                 && {1'b0, in_symbol} < in_alphabet;
  assign in_writer = intake_valid && in_legal;
  assign in_wide = in_alphabet >= 5'd4;
  assign in_bank = 4'b0001 << in_index[1:0];

  // macro read request
  assign read_small_enable = {4{in_writer && in_small}} & in_bank;
  assign read_large_enable = in_writer && in_large;
  assign read_small_row = in_index[8:2];
  assign read_large_row = in_index[6:0];

  // read stage registers
  localparam int Groups = LargeProbs + 1;

  logic                  read_valid;
  logic                  read_writer;
  logic [IndexBits-1:0]  read_index;
  logic                  read_large;
  logic [3:0]            read_bank;
  logic                  read_last;
  logic [4:0]            read_alphabet;
  logic                  read_wide;
  logic [Groups-1:0]     take_update;
  logic [Groups-1:0]     take_copy;
  logic [LargeProbs-1:0] take_macro;
  logic [3:0]            forward_rate;
  logic [LargeProbs-1:0] adapted;
  logic [LargeProbs-1:0] fall;

  // update stage registers
  logic                  update_writer;
  logic [3:0]            update_bank;
  logic [5:0]            update_count;
  logic [LargeProbs*ProbBits-1:0] loop_probs;
  logic [5:0]            loop_count;
  logic [LargeProbs*ProbBits-1:0] copy_probs;
  logic [5:0]            copy_count;

  // forwarding decisions for the incoming symbol
  logic       match_update;
  logic       match_copy;
  logic [5:0] count_next;
  logic [3:0] forward_rate_next;

  assign match_update = read_writer && read_index == in_index;
  assign match_copy = update_writer && update_index == in_index;
  assign read_forwarded = match_update || match_copy;

  always_comb begin
    forward_rate_next = 4'b0000;
    if (match_update) begin
      forward_rate_next = rate_select(in_wide, count_next[5:4]);
    end else if (match_copy) begin
      forward_rate_next = rate_select(in_wide, update_count[5:4]);
    end
  end

  // direction of each probability
  logic [LargeProbs-1:0] adapted_next;
  logic [LargeProbs-1:0] fall_next;

  always_comb begin
    for (int i = 0; i < LargeProbs; i++) begin
      adapted_next[i] = i + 1 < int'(in_alphabet);
      fall_next[i] = i >= int'(in_symbol);
    end
  end

  // read stage
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (intake_valid),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_writer <= 1'b0;
    end else begin
      read_valid <= intake_valid;
      read_writer <= in_writer;
    end
  end

  always_ff @(posedge read_clk) begin
    read_index <= in_index;
    read_large <= in_large;
    read_bank <= in_bank;
    read_last <= intake_word[TileEndBit];
    read_alphabet <= in_alphabet;
    read_wide <= in_wide;
    forward_rate <= forward_rate_next;
    adapted <= adapted_next;
    fall <= fall_next;
  end

  // One copy of each forwarding select for every probability and one for the count, kept apart as the
  // macro read selects are.
  for (genvar g = 0; g < Groups; g++) begin : g_take
    (* keep *)
    always_ff @(posedge read_clk) begin
      take_update[g] <= match_update;
      take_copy[g] <= match_copy && !match_update;
    end
  end

  for (genvar g = 0; g < LargeProbs; g++) begin : g_take_macro
    (* keep *)
    always_ff @(posedge read_clk) begin
      take_macro[g] <= !read_forwarded;
    end
  end

  // context source
  // The macro read data is zero for a forwarded context, so the sources simply add up.
  logic [5:0] current_count;

  assign current_count = ({6{take_update[LargeProbs]}} & loop_count)
                       | ({6{take_copy[LargeProbs]}} & copy_count)
                       | read_context[LargeCountLsb +: CountBits];

  assign count_next = current_count[5] ? 6'd32 : current_count + 6'd1;

  // probability update
  // Rising, p + ((32768 - p) >> r) is p + (~p >> r), plus one when the r low bits of p are zero.
  // Falling, p - (p >> r) is p + ~(p >> r) + 1. Both addends are ~p shifted right and filled with the
  // fall flag, so one adder serves both directions. The carry enters as the low bit of a wider add:
  // written as a three-term sum it is built as a ripple of full adders, not as a prefix adder.
  logic [LargeProbs*ProbBits-1:0] probs_next;

  for (genvar i = 0; i < LargeProbs; i++) begin : g_prob
    logic [ProbBits-1:0]   current;
    logic [2*ProbBits-1:0] extended;
    logic [3:0]            shift_select;
    logic [ProbBits-1:0]   addend;
    logic                  carry;
    logic [ProbBits:0]     sum;

    assign current = ({ProbBits{take_update[i]}} & loop_probs[i*ProbBits +: ProbBits])
                   | ({ProbBits{take_copy[i]}} & copy_probs[i*ProbBits +: ProbBits])
                   | read_context[i*ProbBits +: ProbBits];

    assign extended = {{ProbBits{fall[i]}}, ~current};

    assign shift_select = ({4{take_macro[i]}} & rate_select(read_wide, read_count_high[i])) | forward_rate;

    always_comb begin
      addend = '0;
      carry = fall[i];
      for (int k = 0; k < 4; k++) begin
        addend |= {ProbBits{shift_select[k]}} & extended[4 + k +: ProbBits];
        carry |= shift_select[k] && (current & ((15'd1 << (4 + k)) - 15'd1)) == '0;
      end
    end

    assign sum = {current, 1'b1} + {addend, carry};

    assign probs_next[i*ProbBits +: ProbBits] = adapted[i] ? sum[ProbBits:1] : current;
  end

  // cost slot masks
  logic [CostSlots-1:0] live_next;
  logic [CostSlots-1:0] end_next;

  always_comb begin
    for (int k = 0; k < CostSlots; k++) begin
      live_next[k] = read_writer && k < int'(read_alphabet);
      end_next[k] = k + 1 == int'(read_alphabet);
    end
  end

  // update stage
  logic info_clk;
  logic update_clk;
  logic copy_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clk   (info_clk)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (read_writer),
    .test_enable (scan_enable),
    .gated_clk   (update_clk)
  );

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (update_writer),
    .test_enable (scan_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_writer <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_writer <= read_writer;
    end
  end

  always_ff @(posedge info_clk) begin
    update_index <= read_index;
    update_last <= read_last;
    update_large <= read_large;
    update_bank <= read_bank;
    update_live <= live_next;
    update_end <= end_next;
  end

  // The update register has two copies. The loop copy feeds only the next symbol's context select, so
  // that the placer can keep it beside the adders. The other copy drives the macro write, the write-stage
  // copy and the cost generator, which pull it east.
  (* keep *)
  always_ff @(posedge update_clk) begin
    loop_probs <= probs_next;
    loop_count <= count_next;
  end

  (* keep *)
  always_ff @(posedge update_clk) begin
    update_probs <= probs_next;
    update_count <= count_next;
  end

  always_ff @(posedge copy_clk) begin
    copy_probs <= update_probs;
    copy_count <= update_count;
  end

  // macro write of the update
  assign write_small_enable = {4{update_writer && !update_large}} & update_bank;
  assign write_large_enable = update_writer && update_large;
  assign write_small_row = update_index[8:2];
  assign write_large_row = update_index[6:0];
  assign write_context = {update_count, update_probs};

  assign busy = read_valid || update_valid;
  assign invalid_event = read_valid && !read_writer;

endmodule
