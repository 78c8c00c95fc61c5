// Eight three-flop chains behind the block's ports, chain 1 inverting, for the scan shift testbench's own tests
module cdf_emulator (
  input core_clk,
  input fabric_clk,
  input core_rst_n,
  input fabric_rst_n,
  input scan_mode,
  input scan_enable,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input sym0_valid,
  input [23:0] sym0_data,
  output sym0_ready,
  input sym1_valid,
  input [23:0] sym1_data,
  output sym1_ready,
  output cost0_valid,
  output [203:0] cost0_data,
  input cost0_ready,
  output cost1_valid,
  output [203:0] cost1_data,
  input cost1_ready,
  input ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output ahb_hresp,
  output [31:0] ahb_hrdata
);

  reg [7:0] first;
  reg [7:0] second;
  reg [7:0] third;

  always @(posedge core_clk) begin
    first <= scan_in;
    second <= first;
    third <= second;
  end

  assign scan_out = third ^ 8'b0000_0010;

endmodule
