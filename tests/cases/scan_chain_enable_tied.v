// Stitched scan chains, small case with one scan enable tied low
module scan_chain (clk,
    scan_en,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output data_out;

 wire gated_clk;
 wire chain0_in;
 wire [3:0] chain0;
 wire chain1_first;
 wire chain1_back;
 wire mix;

 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R \bank.word[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(chain0[0]));
 SDFHx1_ASAP7_75t_R \bank.word[1]$_DFF_P_  (.CLK(gated_clk),
    .D(chain0[0]),
    .SE(scan_en),
    .SI(chain0[0]),
    .QN(chain0[1]));
 SDFHx2_ASAP7_75t_L \bank.word[2]$_DFF_P_  (.CLK(gated_clk),
    .D(mix),
    .SE(scan_en),
    .SI(chain0[1]),
    .QN(chain0[2]));
 SDFHx1_ASAP7_75t_R \bank.word[3]$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(chain0[2]),
    .QN(chain0[3]));
 NAND2xp5_ASAP7_75t_R mix_gate (.A(chain0[1]),
    .B(chain1_first),
    .Y(mix));
 SDFHx1_ASAP7_75t_R \head$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_first));
 scan_chain_part part (.clk(gated_clk),
    .scan_en(scan_en),
    .lane_in({mix, chain1_first}),
    .lane_out(chain1_back));
 INVx1_ASAP7_75t_R output_inverter (scan_out[1], chain1_back);
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[0] = chain0[3];
 assign data_out = chain0[3];
endmodule

module scan_chain_part (clk,
    scan_en,
    lane_in,
    lane_out);
 input clk;
 input scan_en;
 input [1:0] lane_in;
 output lane_out;

 wire middle;
 wire middle_inverted;
 wire last;

 SDFHx1_ASAP7_75t_R \lane.flop[0]$_DFF_P_  (.CLK(clk),
    .D(lane_in[1]),
    .SE(scan_en),
    .SI(lane_in[0]),
    .QN(middle));
 INVx1_ASAP7_75t_R chain_inverter (.A(middle),
    .Y(middle_inverted));
 SDFHx1_ASAP7_75t_R \lane.flop[1]$_DFF_P_  (.CLK(clk),
    .D(middle),
    .SE(1'b0),
    .SI(middle_inverted),
    .QN(last));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(last),
    .Y(lane_out));
endmodule
