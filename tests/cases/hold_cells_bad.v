module hold_small (clk,
    scan_en,
    data_in,
    scan_in,
    data_out,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 input scan_in;
 output data_out;
 output scan_out;

 wire first_q_n;
 wire second_q_n;
 wire port_net;
 wire gate_net;
 wire input_delay_net;
 wire scan_delay_net;
 wire output_delay_net;
 wire register_delay_net;
 wire out_net;

 SDFHx1_ASAP7_75t_R \first_q[0]  (.CLK(clk),
    .QN(first_q_n),
    .D(register_delay_net),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \second_q[0]  (.CLK(clk),
    .QN(second_q_n),
    .D(input_delay_net),
    .SE(scan_en),
    .SI(scan_delay_net));
 BUFx3_ASAP7_75t_L input1 (.A(data_in[0]),
    .Y(port_net));
 NAND2xp5_ASAP7_75t_R _1_ (.A(data_in[1]),
    .B(first_q_n),
    .Y(gate_net));
 HB1xp67_ASAP7_75t_R hold1 (.A(first_q_n),
    .Y(scan_delay_net));
 HB2xp67_ASAP7_75t_R hold2 (.A(port_net),
    .Y(input_delay_net);
 HB3xp67_ASAP7_75t_R hold3 (.A(second_q_n),
    .Y(output_delay_net));
 HB4xp67_ASAP7_75t_R hold4 (.A(gate_net),
    .Y(register_delay_net));
 BUFx2_ASAP7_75t_R output2 (.A(output_delay_net),
    .Y(out_net));
 assign data_out = out_net;
 assign scan_out = second_q_n;
endmodule
