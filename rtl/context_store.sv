// Lane context store: four banks of four-symbol arrays and four macros side by side for sixteen-symbol arrays
module context_store
  import cdf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [3:0]             read_small_enable,
  input  logic                   read_large_enable,
  input  logic [6:0]             read_small_row,
  input  logic [6:0]             read_large_row,
  output logic [ContextBits-1:0] read_context,

  input  logic [3:0]             write_small_enable,
  input  logic                   write_large_enable,
  input  logic [6:0]             write_small_row,
  input  logic [6:0]             write_large_row,
  input  logic [ContextBits-1:0] write_context,

  input  logic [3:0]             load_small_enable,
  input  logic [6:0]             load_small_row,
  input  logic [255:0]           load_small_data,
  input  logic                   load_large_enable,
  input  logic [6:0]             load_large_row,
  input  logic [255:0]           load_large_data,

  input  logic                   save_enable,
  input  logic [6:0]             save_row,
  output logic [255:0]           save_small_data,
  output logic [255:0]           save_large_data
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
  logic [3:0] small_selected;
  logic       large_selected;

  always_ff @(posedge clk) begin
    small_selected <= read_small_enable;
    large_selected <= read_large_enable;
  end

  always_comb begin
    read_context = {ContextBits{large_selected}} & large_read_data[ContextBits-1:0];
    for (int b = 0; b < 4; b++) begin
      read_context[SmallCountLsb-1:0] |= {SmallCountLsb{small_selected[b]}} & small_read_data[b][SmallCountLsb-1:0];
      read_context[LargeCountLsb +: CountBits] |= {CountBits{small_selected[b]}} & small_read_data[b][SmallCountLsb +: CountBits];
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
