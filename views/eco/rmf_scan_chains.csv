chain,clock,scan_in,scan_out,length
0,clk_core,scan_in[0],scan_out[0],838
1,clk_core,scan_in[1],scan_out[1],838
2,clk_core,scan_in[2],scan_out[2],839
3,clk_core,scan_in[3],scan_out[3],839
4,clk_core,scan_in[4],scan_out[4],840
5,clk_core,scan_in[5],scan_out[5],839
6,clk_core,scan_in[6],scan_out[6],838
7,clk_reg,scan_in[7],scan_out[7],87
