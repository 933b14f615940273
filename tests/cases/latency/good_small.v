// ------------------------------------------------------------------
// good_small.v  Main path of 37 stages, LMS loop of 7, readback of 2
// ------------------------------------------------------------------

module fordyce_dpd (clk_bb, s_tx_tdata, m_dac_tdata, s_obs_tdata, m_sts_tdata);
  input clk_bb;
  input [1:0] s_tx_tdata;
  output [1:0] m_dac_tdata;
  input [1:0] s_obs_tdata;
  output [1:0] m_sts_tdata;

  wire x_d, x, correction, y_d, y, head, delay_1, delay_2;
  wire delay_3, delay_4, delay_5, delay_6, delay_7, delay_8, delay_9, delay_10;
  wire delay_11, delay_12, delay_13, delay_14, delay_15, delay_16, delay_17, delay_18;
  wire delay_19, delay_20, delay_21, delay_22, delay_23, delay_24, delay_25, delay_26;
  wire delay_27, delay_28, delay_29, delay_30, delay_31, delay_32, delay_33, delay_34;
  wire lms_increment, lms_low, lms_p, lms_r, lms_high, lms_shifted, lms_acc;
  wire sts_address, sts_second, sts_next, sts_head;

  AND2x2_ASAP7_75t_L \u_tx_in.in_and  (.A(s_tx_tdata[0]), .B(s_tx_tdata[1]), .Y(x_d));
  DFFHQNx1_ASAP7_75t_L \u_tx_in.x[0]$_DFF_P_  (.CLK(clk_bb), .D(x_d), .QN(x));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[1][0]$_DFF_P_  (.CLK(clk_bb), .D(x), .QN(delay_1));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[2][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_1), .QN(delay_2));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[3][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_2), .QN(delay_3));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[4][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_3), .QN(delay_4));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[5][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_4), .QN(delay_5));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[6][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_5), .QN(delay_6));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[7][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_6), .QN(delay_7));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[8][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_7), .QN(delay_8));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[9][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_8), .QN(delay_9));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[10][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_9), .QN(delay_10));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[11][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_10), .QN(delay_11));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[12][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_11), .QN(delay_12));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[13][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_12), .QN(delay_13));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[14][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_13), .QN(delay_14));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[15][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_14), .QN(delay_15));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[16][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_15), .QN(delay_16));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[17][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_16), .QN(delay_17));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[18][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_17), .QN(delay_18));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[19][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_18), .QN(delay_19));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[20][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_19), .QN(delay_20));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[21][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_20), .QN(delay_21));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[22][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_21), .QN(delay_22));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[23][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_22), .QN(delay_23));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[24][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_23), .QN(delay_24));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[25][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_24), .QN(delay_25));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[26][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_25), .QN(delay_26));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[27][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_26), .QN(delay_27));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[28][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_27), .QN(delay_28));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[29][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_28), .QN(delay_29));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[30][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_29), .QN(delay_30));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[31][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_30), .QN(delay_31));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[32][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_31), .QN(delay_32));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[33][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_32), .QN(delay_33));
  DFFHQNx1_ASAP7_75t_L \u_main_delay.delay_line[34][0]$_DFF_P_  (.CLK(clk_bb), .D(delay_33), .QN(delay_34));
  DFFHQNx1_ASAP7_75t_L \u_actuator.correction[0]$_DFF_P_  (.CLK(clk_bb), .D(x), .QN(correction));
  XOR2x1_ASAP7_75t_L \u_actuator.sum  (.A(delay_34), .B(correction), .Y(y_d));
  DFFHQNx1_ASAP7_75t_L \u_actuator.y_i[0]$_DFF_P_  (.CLK(clk_bb), .D(y_d), .QN(y));
  DFFHQNx1_ASAP7_75t_L \u_dac_out.head[0]$_DFF_P_  (.CLK(clk_bb), .D(y), .QN(head));
  BUFx2_ASAP7_75t_L \u_dac_out.out_0  (.A(head), .Y(m_dac_tdata[0]));
  BUFx2_ASAP7_75t_L \u_dac_out.out_1  (.A(head), .Y(m_dac_tdata[1]));

  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_term[0].g_subband[0].u_increment.increment_i_n[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_acc), .QN(lms_increment));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_single.g_term[0].u_term.low_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_increment), .QN(lms_low));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_single.g_term[0].u_term.p_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_low), .QN(lms_p));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.r_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_p), .QN(lms_r));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_single.g_term[0].u_term.high_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_r), .QN(lms_high));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_single.g_term[0].u_term.shifted_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_high), .QN(lms_shifted));
  DFFHQNx1_ASAP7_75t_L \u_lms.u_update.g_term[0].g_subband[0].u_increment.acc_i[0]$_DFF_P_  (.CLK(clk_bb), .D(lms_shifted), .QN(lms_acc));

  DFFHQNx1_ASAP7_75t_L \u_packet.packet_address[0]$_DFF_P_  (.CLK(clk_bb), .D(s_obs_tdata[0]), .QN(sts_address));
  DFFHQNx1_ASAP7_75t_L \u_packet.u_status_fifo.g_entry[1].word[0]$_DFF_P_  (.CLK(clk_bb), .D(sts_address), .QN(sts_second));
  OR2x2_ASAP7_75t_L \u_packet.u_status_fifo.head_next  (.A(sts_address), .B(sts_second), .Y(sts_next));
  DFFHQNx1_ASAP7_75t_L \u_packet.u_status_fifo.g_entry[0].word[0]$_DFF_P_  (.CLK(clk_bb), .D(sts_next), .QN(sts_head));
  BUFx2_ASAP7_75t_L \u_packet.out_0  (.A(sts_head), .Y(m_sts_tdata[0]));
  BUFx2_ASAP7_75t_L \u_packet.out_1  (.A(sts_head), .Y(m_sts_tdata[1]));

endmodule
