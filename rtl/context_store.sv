// Lane context store: four banks of four-symbol arrays and four macros side by side for sixteen-symbol arrays
module context_store
  import cdf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0]                 read_small_enable,
  input  logic                       read_large_enable,
  input  logic [6:0]                 read_small_row,
  input  logic [6:0]                 read_large_row,
  input  logic                       read_forwarded,
  output logic [ContextBits-1:0]     read_context,
  output logic [LargeProbs-1:0][1:0] read_count_high,

  input  logic [3:0]                 write_small_enable,
  input  logic                       write_large_enable,
  input  logic [6:0]                 write_small_row,
  input  logic [6:0]                 write_large_row,
  input  logic [ContextBits-1:0]     write_context,

  input  logic [3:0]                 load_small_enable,
  input  logic [6:0]                 load_small_row,
  input  logic [255:0]               load_small_data,
  input  logic                       load_large_enable,
  input  logic [6:0]                 load_large_row,
  input  logic [255:0]               load_large_data,

  input  logic                       save_enable,
  input  logic [6:0]                 save_row,
  output logic [255:0]               save_small_data,
  output logic [255:0]               save_large_data
);

  // port selection
  logic [3:0]   small_read_enable;
  logic         large_read_enable;
  logic [6:0]   small_read_row;
  logic [6:0]   large_read_row;
  logic [3:0]   small_write_enable;
  logic         large_write_enable;
  logic [6:0]   small_write_row;
  logic [6:0]   large_write_row;
  logic [63:0]  small_update_word;
  logic [255:0] large_update_word;

  assign small_read_enable = read_small_enable | {4{save_enable}};
  assign large_read_enable = read_large_enable || save_enable;
  assign small_read_row = save_enable ? save_row : read_small_row;
  assign large_read_row = save_enable ? save_row : read_large_row;

  assign small_write_enable = write_small_enable | load_small_enable;
  assign large_write_enable = write_large_enable || load_large_enable;
  assign small_write_row = |load_small_enable ? load_small_row : write_small_row;
  assign large_write_row = load_large_enable ? load_large_row : write_large_row;

  assign small_update_word = {{(64 - SmallCountLsb - CountBits){1'b0}},
                              write_context[LargeCountLsb +: CountBits],
                              write_context[SmallCountLsb-1:0]};
  assign large_update_word = {{(256 - ContextBits){1'b0}}, write_context};

  // macros
  logic [63:0]  small_read_data [4];
  logic [255:0] large_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_small
    logic [63:0] write_word;

    assign write_word = load_small_enable[b] ? load_small_data[64*b +: 64] : small_update_word;

    regfile_128x64 u_bank (
      .clk          (clk),
      .read_enable  (small_read_enable[b]),
      .read_row     (small_read_row),
      .read_data    (small_read_data[b]),
      .write_enable (small_write_enable[b]),
      .write_row    (small_write_row),
      .write_data   (write_word)
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_large
    logic [63:0] write_word;

    assign write_word = load_large_enable ? load_large_data[64*j +: 64] : large_update_word[64*j +: 64];

    regfile_128x64 u_slice (
      .clk          (clk),
      .read_enable  (large_read_enable),
      .read_row     (large_read_row),
      .read_data    (large_read_data[64*j +: 64]),
      .write_enable (large_write_enable),
      .write_row    (large_write_row),
      .write_data   (write_word)
    );
  end

  // read select, registered with the read address
  // Each select has one copy for every probability and one for the count, so that no copy drives more
  // than sixteen loads and each can sit beside its bits. The copies carry keep, or synthesis merges them.
  // A forwarded context selects no macro and reads as zero, so that the adaptation can OR in its own
  // sources.
  logic [SmallProbs:0][3:0] small_selected;
  logic [LargeProbs:0]      large_selected;
  logic [4*SmallProbs+3:0]  small_selected_bits;

  assign small_selected_bits = small_selected;

  for (genvar g = 0; g <= SmallProbs; g++) begin : g_small_select
    (* keep *)
    always_ff @(posedge clk) begin
      small_selected[g] <= read_small_enable & {4{!read_forwarded}};
    end
  end

  for (genvar g = 0; g <= LargeProbs; g++) begin : g_large_select
    (* keep *)
    always_ff @(posedge clk) begin
      large_selected[g] <= read_large_enable && !read_forwarded;
    end
  end

  always_comb begin
    for (int i = 0; i < LargeProbs; i++) begin
      read_context[i*ProbBits +: ProbBits] = {ProbBits{large_selected[i]}} & large_read_data[i*ProbBits +: ProbBits];
    end
    read_context[LargeCountLsb +: CountBits] = {CountBits{large_selected[LargeProbs]}} & large_read_data[LargeCountLsb +: CountBits];
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < SmallProbs; i++) begin
        read_context[i*ProbBits +: ProbBits] |= {ProbBits{small_selected_bits[4*i + b]}} & small_read_data[b][i*ProbBits +: ProbBits];
      end
      read_context[LargeCountLsb +: CountBits] |= {CountBits{small_selected[SmallProbs][b]}} & small_read_data[b][SmallCountLsb +: CountBits];
    end
  end

  // Every probability gets its own copy of count[5:4] through its own selects, so that the rate of a
  // macro context is decoded beside each adder instead of being fanned out from one place. Entries from
  // 3 up are only adapted in sixteen-symbol arrays.
  always_comb begin
    for (int i = 0; i < LargeProbs; i++) begin
      read_count_high[i] = {2{large_selected[i]}} & large_read_data[LargeCountLsb + 4 +: 2];
    end
    for (int i = 0; i < SmallProbs; i++) begin
      for (int b = 0; b < 4; b++) begin
        read_count_high[i] |= {2{small_selected_bits[4*i + b]}} & small_read_data[b][SmallCountLsb + 4 +: 2];
      end
    end
  end

  assign save_small_data = {small_read_data[3], small_read_data[2], small_read_data[1], small_read_data[0]};
  assign save_large_data = large_read_data;

  // an update write and a load never meet on the write port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((|write_small_enable || write_large_enable) && (|load_small_enable || load_large_enable)));
    end
  end

endmodule
