// Saved-context store: four-symbol arrays in two 256x64 macros, sixteen-symbol arrays in two 64x256
// Four-symbol array i sits in macro i[0] at row i[8:1]. Sixteen-symbol array 512 + j sits in macro j[6]
// at row j[5:0]. Read data is valid only in the cycle after the read edge.
module saved_context_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   small_enable,
  input  logic         small_write,
  input  logic [7:0]   small_row,
  input  logic [127:0] small_write_data,
  output logic [127:0] small_read_data,

  input  logic         large_enable,
  input  logic         large_write,
  input  logic [6:0]   large_row,
  input  logic [255:0] large_write_data,
  output logic [255:0] large_read_data
);

  logic [255:0] large_read_low;
  logic [255:0] large_read_high;
  logic         large_read_select;

  // four-symbol arrays, even and odd indexes
  sram_256x64 u_small_even (
    .clk          (clk),
    .enable       (small_enable[0]),
    .write_enable (small_write),
    .row          (small_row),
    .write_data   (small_write_data[63:0]),
    .read_data    (small_read_data[63:0])
  );

  sram_256x64 u_small_odd (
    .clk          (clk),
    .enable       (small_enable[1]),
    .write_enable (small_write),
    .row          (small_row),
    .write_data   (small_write_data[127:64]),
    .read_data    (small_read_data[127:64])
  );

  // sixteen-symbol arrays, 512 to 575 and 576 to 639
  sram_64x256 u_large_low (
    .clk          (clk),
    .enable       (large_enable && !large_row[6]),
    .write_enable (large_write),
    .row          (large_row[5:0]),
    .write_data   (large_write_data),
    .read_data    (large_read_low)
  );

  sram_64x256 u_large_high (
    .clk          (clk),
    .enable       (large_enable && large_row[6]),
    .write_enable (large_write),
    .row          (large_row[5:0]),
    .write_data   (large_write_data),
    .read_data    (large_read_high)
  );

  // read data select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      large_read_select <= 1'b0;
    end else if (large_enable) begin
      large_read_select <= large_row[6];
    end
  end

  assign large_read_data = large_read_select ? large_read_high : large_read_low;

endmodule
