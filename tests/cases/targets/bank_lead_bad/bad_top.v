// Bank lead case: the bank clock branches beside the registers' leaf, so it leads by nothing
module bad_top (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire [12:0] trunk;
  wire [62:0] dummy;
  wire register_clock, bank_clock, c0, c1, c2, low, read_bit;

  assign trunk[0] = core_clk;
  BUFx4_ASAP7_75t_R trunk_0 (.A(trunk[0]), .Y(trunk[1]));
  BUFx4_ASAP7_75t_R trunk_1 (.A(trunk[1]), .Y(trunk[2]));
  BUFx4_ASAP7_75t_R trunk_2 (.A(trunk[2]), .Y(trunk[3]));
  BUFx4_ASAP7_75t_R trunk_3 (.A(trunk[3]), .Y(trunk[4]));
  BUFx4_ASAP7_75t_R trunk_4 (.A(trunk[4]), .Y(trunk[5]));
  BUFx4_ASAP7_75t_R trunk_5 (.A(trunk[5]), .Y(trunk[6]));
  BUFx4_ASAP7_75t_R trunk_6 (.A(trunk[6]), .Y(trunk[7]));
  BUFx4_ASAP7_75t_R trunk_7 (.A(trunk[7]), .Y(trunk[8]));
  BUFx4_ASAP7_75t_R trunk_8 (.A(trunk[8]), .Y(trunk[9]));
  BUFx4_ASAP7_75t_R trunk_9 (.A(trunk[9]), .Y(trunk[10]));
  BUFx4_ASAP7_75t_R trunk_10 (.A(trunk[10]), .Y(trunk[11]));
  BUFx4_ASAP7_75t_R trunk_11 (.A(trunk[11]), .Y(trunk[12]));

  BUFx4_ASAP7_75t_R register_leaf (.A(trunk[12]), .Y(register_clock));
  BUFx4_ASAP7_75t_R bank_leaf (.A(trunk[12]), .Y(bank_clock));

  DFFHQNx1_ASAP7_75t_R core_0 (.CLK(register_clock), .D(din), .QN(c0));
  DFFHQNx1_ASAP7_75t_R core_1 (.CLK(register_clock), .D(read_bit), .QN(c1));
  DFFHQNx1_ASAP7_75t_R core_2 (.CLK(register_clock), .D(c1), .QN(c2));
  DFFHQNx1_ASAP7_75t_R core_3 (.CLK(register_clock), .D(c2), .QN(dout));
  TIELOx1_ASAP7_75t_R tie (.L(low));

  fakeregfile_128x64 \u_bank0.u_ram  (
    .rclk(bank_clock),
    .wclk(bank_clock),
    .wen_in(c0),
    .ren_in(c2),
    .waddr_in({low, low, low, low, low, low, c2}),
    .raddr_in({low, low, low, low, low, low, c0}),
    .wdata_in({64{low}}),
    .wmask_in({64{low}}),
    .rdata_out({dummy, read_bit})
  );
endmodule
