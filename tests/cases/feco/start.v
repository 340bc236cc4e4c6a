// Small stand-in for the start netlist, for the bad cases of the functional ECO's checks
module bosham_bas (ba_tlast,
    core_clk,
    reg_clk,
    reg_write,
    scan_en,
    scan_in,
    scan_out,
    ul_last,
    ul_valid);
 output ba_tlast;
 input core_clk;
 input reg_clk;
 input reg_write;
 input scan_en;
 input scan_in;
 output scan_out;
 input ul_last;
 input ul_valid;

 wire n_d0;
 wire n_d1;
 wire n_d2;
 wire q0_n;
 wire q1_n;
 wire q2_n;

 AND2x2_ASAP7_75t_L \u_cmd._101_  (.A(ul_valid),
    .B(ul_last),
    .Y(n_d0));
 OR2x2_ASAP7_75t_L \u_cmd._102_  (.A(ul_last),
    .B(reg_write),
    .Y(n_d1));
 XOR2xp5_ASAP7_75t_L \u_map._201_  (.A(q0_n),
    .B(q1_n),
    .Y(n_d2));
 SDFHx1_ASAP7_75t_L \u_cmd.state[0]$_DFF_P_  (.CLK(core_clk),
    .QN(q0_n),
    .D(n_d0),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_cmd.state[1]$_DFF_P_  (.CLK(core_clk),
    .QN(q1_n),
    .D(n_d1),
    .SE(scan_en),
    .SI(q0_n));
 SDFHx1_ASAP7_75t_L \u_map.count$_DFF_P_  (.CLK(core_clk),
    .QN(q2_n),
    .D(n_d2),
    .SE(scan_en),
    .SI(q1_n));
 INVx1_ASAP7_75t_L \u_map._202_  (.A(q2_n),
    .Y(ba_tlast));
 BUFx2_ASAP7_75t_L output1 (.A(q2_n),
    .Y(scan_out));
endmodule
