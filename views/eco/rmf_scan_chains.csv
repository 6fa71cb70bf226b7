chain,clock,scan_in,scan_out,length
0,clk_core,scan_in[0],scan_out[0],837
1,clk_core,scan_in[1],scan_out[1],838
2,clk_core,scan_in[2],scan_out[2],838
3,clk_core,scan_in[3],scan_out[3],838
4,clk_core,scan_in[4],scan_out[4],838
5,clk_core,scan_in[5],scan_out[5],837
6,clk_core,scan_in[6],scan_out[6],836
7,clk_reg,scan_in[7],scan_out[7],87
