// Two short scan chains with the link into flop_b tied low
module cdf_emulator (core_clk,
    fabric_clk,
    scan_enable,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input fabric_clk;
 input scan_enable;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire clknet_leaf;
 wire enable_buffered;
 wire \flop_a.q_n ;
 wire flop_a_hold;
 wire flop_b_qn;
 wire flop_b_inverted;
 wire flop_c_qn;
 wire gated_clock;
 wire flop_d_qn;
 wire flop_e_qn;
 wire flop_f_qn;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx12_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_leaf));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_enable),
    .Y(enable_buffered));
 SDFHx1_ASAP7_75t_L \flop_a$_DFF_P_  (.CLK(clknet_leaf),
    .QN(\flop_a.q_n ),
    .D(data_in),
    .SE(enable_buffered),
    .SI(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(\flop_a.q_n ),
    .Y(flop_a_hold));
 SDFHx1_ASAP7_75t_L \flop_b$_SDFF_PN0_  (.CLK(clknet_leaf),
    .QN(flop_b_qn),
    .D(\flop_a.q_n ),
    .SE(enable_buffered),
    .SI(1'b0));
 INVx1_ASAP7_75t_SL chain_inverter (.A(flop_b_qn),
    .Y(flop_b_inverted));
 SDFHx2_ASAP7_75t_R \flop_c$_DFF_P_  (.CLK(clknet_leaf),
    .QN(flop_c_qn),
    .D(flop_b_qn),
    .SE(scan_enable),
    .SI(flop_b_inverted));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(flop_c_qn),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(fabric_clk),
    .ENA(data_in),
    .SE(scan_enable),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L \flop_d$_DFF_P_  (.CLK(gated_clock),
    .QN(flop_d_qn),
    .D(data_in),
    .SE(scan_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \flop_e$_DFF_P_  (.CLK(gated_clock),
    .QN(flop_e_qn),
    .D(flop_d_qn),
    .SE(scan_enable),
    .SI(flop_d_qn));
 SDFHx1_ASAP7_75t_L \flop_f$_DFF_P_  (.CLK(gated_clock),
    .QN(flop_f_qn),
    .D(flop_e_qn),
    .SE(scan_enable),
    .SI(flop_e_qn));
 AND2x2_ASAP7_75t_R functional_and (.A(\flop_a.q_n ),
    .B(flop_f_qn),
    .Y(data_out));
 assign scan_out[1] = flop_f_qn;
endmodule
