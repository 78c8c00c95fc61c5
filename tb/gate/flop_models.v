// Flip-flops of the ASAP7 kit with nonblocking updates, for gate simulation under Verilator

// In Verilator the kit's sequential UDPs update at once, so data passes through a whole chain of flops
// at one clock edge. The latency run renames the netlist's flops to these models, which keep the kit's
// function (QN only, SE selects SI) and update at the edge like a real register.

module SDFHx1_ASAP7_75t_R_sim (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R_sim (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R_sim (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R_sim (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R_sim (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R_sim (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R_sim (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R_sim (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule
