// Hold cell classes: one or two hold cells on each kind of path

module hold_case (core_clk, rx_clk, scan_en, scan_in, in_data, out_data);
  input core_clk;
  input rx_clk;
  input scan_en;
  input scan_in;
  input in_data;
  output out_data;

  wire a_q, b_q, c_q, d_q, e_q, r_q, s_q, lock_q;
  wire a_and_c, h1, h2, h3, h4, h5, h6, h7, h8, h9;

  // registers on core_clk
  SDFHx1_ASAP7_75t_R reg_a (.CLK(core_clk), .D(b_q), .SI(scan_in), .SE(scan_en), .QN(a_q));
  SDFHx1_ASAP7_75t_R reg_b (.CLK(core_clk), .D(a_q), .SI(h1), .SE(scan_en), .QN(b_q));
  SDFHx1_ASAP7_75t_R reg_c (.CLK(core_clk), .D(h2), .SI(b_q), .SE(scan_en), .QN(c_q));
  SDFHx1_ASAP7_75t_R reg_d (.CLK(core_clk), .D(h4), .SI(c_q), .SE(scan_en), .QN(d_q));
  SDFHx1_ASAP7_75t_R reg_e (.CLK(core_clk), .D(h5), .SI(d_q), .SE(scan_en), .QN(e_q));

  // register on rx_clk and a synchronizer into core_clk
  DFFHQNx1_ASAP7_75t_R reg_r (.CLK(rx_clk), .D(e_q), .QN(r_q));
  DFFHQNx1_ASAP7_75t_R u_sync_first_stage_0 (.CLK(core_clk), .D(h3), .QN(s_q));

  // lockup latch on a scan hop
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(core_clk), .D(h8), .Q(lock_q));

  // SRAM
  fakeram_256x64 u_sram (.clk(core_clk), .ce_in(h6), .we_in(1'b0));

  // logic before a hold cell
  AND2x2_ASAP7_75t_R u_and (.A(a_q), .B(c_q), .Y(a_and_c));

  // hold cells
  HB1xp67_ASAP7_75t_R hold1 (.A(a_q), .Y(h1));
  HB1xp67_ASAP7_75t_R hold2 (.A(in_data), .Y(h2));
  HB1xp67_ASAP7_75t_R hold3 (.A(r_q), .Y(h3));
  HB2xp67_ASAP7_75t_R hold4 (.A(r_q), .Y(h4));
  HB1xp67_ASAP7_75t_R hold5 (.A(a_and_c), .Y(h5));
  HB3xp67_ASAP7_75t_R hold6 (.A(e_q), .Y(h6));
  HB1xp67_ASAP7_75t_R hold7 (.A(c_q), .Y(h7));
  HB4xp67_ASAP7_75t_R hold8 (.A(h7), .Y(h8));
  HB1xp67_ASAP7_75t_R hold9 (.A(d_q), .Y(out_data));
endmodule
