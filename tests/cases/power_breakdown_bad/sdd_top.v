// Top netlist for the planted power table: one lane, one bank and two registers
module sdd_top (core_clk,
    lane_clk0,
    lane0_valid,
    scan_en,
    llr_valid);
 input core_clk;
 input lane_clk0;
 input lane0_valid;
 input scan_en;
 output llr_valid;

 wire core_leaf;
 wire lane_leaf;
 wire valid_held;
 wire valid_next;
 wire fifo_q;
 wire seq_q;
 wire lane_valid;
 wire [1:0] rdata;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(core_leaf));
 BUFx4_ASAP7_75t_R clkbuf_0_lane_clk0 (.A(lane_clk0),
    .Y(lane_leaf));
 SDFHx1_ASAP7_75t_R \u_fifo0.rd_valid$_DFF_P_  (.CLK(lane_leaf),
    .QN(fifo_q),
    .D(valid_held),
    .SE(scan_en),
    .SI(seq_q));
 SDFHx1_ASAP7_75t_R \u_seq.llr_valid$_DFF_P_  (.CLK(core_leaf),
    .QN(seq_q),
    .D(valid_next),
    .SE(scan_en),
    .SI(rdata[0]));
 INVx1_ASAP7_75t_R _001_ (.A(fifo_q),
    .Y(valid_next));
 BUFx2_ASAP7_75t_R hold1 (.A(lane0_valid),
    .Y(valid_held));
 BUFx2_ASAP7_75t_R output1 (.A(seq_q),
    .Y(llr_valid));
 fakeregfile_128x64 \u_bank0.u_ram  (.rclk(core_leaf),
    .wclk(core_leaf),
    .wen_in(seq_q),
    .rdata_out({rdata[1],
    rdata[0]}));
 sdd_lane u_lane0 (.lane_clk(lane_leaf),
    .sym_valid(valid_held),
    .llr_valid(lane_valid));
endmodule
