// Small clocked netlist for the clock layer ECO's verify case

module eqm_link (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire data_mid;

  BUFx4_ASAP7_75t_L clkbuf (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_leaf), .D(data_in), .QN(data_mid));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_leaf), .D(data_mid), .QN(data_out));
endmodule
