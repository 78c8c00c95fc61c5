module cdf_emulator #(
  parameter int COST_WIDTH = 16
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         sym0_valid,
  input  logic [23:0]  sym0_data,
  output logic         sym0_ready,
  input  logic         sym1_valid,
  input  logic [23:0]  sym1_data,
  output logic         sym1_ready,
  output logic         cost0_valid,
  output logic [203:0] cost0_data,
  input  logic         cost0_ready,
  output logic         cost1_valid,
  output logic [203:0] cost1_data,
  input  logic         cost1_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
