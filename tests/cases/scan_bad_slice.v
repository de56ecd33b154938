// A stitched slice with a fault on each chain, for the scan check's own test
module lc_slice (clk_core,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_qn;
 wire middle_qn;
 wire enable_low;
 wire other_qn;

 // chain 0: the middle flop's scan enable is tied low
 SDFHx1_ASAP7_75t_L first (.CLK(clk_core),
    .D(rst_n),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 TIELOx1_ASAP7_75t_L tie (.L(enable_low));
 SDFHx1_ASAP7_75t_L middle (.CLK(clk_core),
    .D(rst_n),
    .QN(middle_qn),
    .SE(enable_low),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_L last (.CLK(clk_core),
    .D(rst_n),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(middle_qn));

 // chain 1: the scan output leaves through a gate
 SDFHx1_ASAP7_75t_L other (.CLK(clk_core),
    .D(rst_n),
    .QN(other_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 NAND2xp5_ASAP7_75t_L gate (.A(other_qn),
    .B(scan_en),
    .Y(scan_out[1]));
endmodule
