port,direction,use,edge,x_um,y_um,layer,clock,budget_max_ns,budget_min_ns
lr_tvalid,input,signal,west,0.500,491.300,met3,clk_core,5.000,0.000
lr_tdata[0],input,signal,west,0.500,498.100,met3,clk_core,5.000,0.000
lr_tdata[1],input,signal,west,0.500,504.900,met3,clk_core,5.000,0.000
lr_tdata[2],input,signal,west,0.500,511.700,met3,clk_core,5.000,0.000
lr_tdata[3],input,signal,west,0.500,518.500,met3,clk_core,5.000,0.000
lr_tdata[4],input,signal,west,0.500,525.300,met3,clk_core,5.000,0.000
lr_tdata[5],input,signal,west,0.500,532.100,met3,clk_core,5.000,0.000
lr_tdata[6],input,signal,west,0.500,538.900,met3,clk_core,5.000,0.000
lr_tdata[7],input,signal,west,0.500,545.700,met3,clk_core,5.000,0.000
lr_tdata[8],input,signal,west,0.500,552.500,met3,clk_core,5.000,0.000
lr_tdata[9],input,signal,west,0.500,559.300,met3,clk_core,5.000,0.000
lr_tdata[10],input,signal,west,0.500,566.100,met3,clk_core,5.000,0.000
lr_tdata[11],input,signal,west,0.500,572.900,met3,clk_core,5.000,0.000
lr_tdata[12],input,signal,west,0.500,579.700,met3,clk_core,5.000,0.000
lr_tdata[13],input,signal,west,0.500,586.500,met3,clk_core,5.000,0.000
lr_tdata[14],input,signal,west,0.500,593.300,met3,clk_core,5.000,0.000
lr_tdata[15],input,signal,west,0.500,600.100,met3,clk_core,5.000,0.000
lr_tlast,input,signal,west,0.500,606.900,met3,clk_core,5.000,0.000
lr_tuser,input,signal,west,0.500,613.700,met3,clk_core,5.000,0.000
lr_tid[0],input,signal,west,0.500,620.500,met3,clk_core,5.000,0.000
lr_tid[1],input,signal,west,0.500,627.300,met3,clk_core,5.000,0.000
lr_tid[2],input,signal,west,0.500,634.100,met3,clk_core,5.000,0.000
lr_tid[3],input,signal,west,0.500,640.900,met3,clk_core,5.000,0.000
rst_core_n,input,signal,west,0.500,654.500,met3,clk_core,0.000,0.000
clk_core,input,clock,west,0.500,661.980,met3,clk_core,,
sr_tvalid,input,signal,west,0.500,684.420,met3,clk_core,6.200,0.000
sr_tready,output,signal,west,0.500,687.820,met3,clk_core,6.200,0.000
sr_tdata[0],input,signal,west,0.500,691.220,met3,clk_core,6.200,0.000
sr_tdata[1],input,signal,west,0.500,694.620,met3,clk_core,6.200,0.000
sr_tdata[2],input,signal,west,0.500,698.020,met3,clk_core,6.200,0.000
sr_tdata[3],input,signal,west,0.500,701.420,met3,clk_core,6.200,0.000
sr_tdata[4],input,signal,west,0.500,704.820,met3,clk_core,6.200,0.000
sr_tdata[5],input,signal,west,0.500,708.220,met3,clk_core,6.200,0.000
sr_tdata[6],input,signal,west,0.500,711.620,met3,clk_core,6.200,0.000
sr_tdata[7],input,signal,west,0.500,715.020,met3,clk_core,6.200,0.000
sr_tdata[8],input,signal,west,0.500,718.420,met3,clk_core,6.200,0.000
sr_tdata[9],input,signal,west,0.500,721.820,met3,clk_core,6.200,0.000
sr_tdata[10],input,signal,west,0.500,725.220,met3,clk_core,6.200,0.000
sr_tdata[11],input,signal,west,0.500,728.620,met3,clk_core,6.200,0.000
sr_tdata[12],input,signal,west,0.500,732.020,met3,clk_core,6.200,0.000
sr_tdata[13],input,signal,west,0.500,735.420,met3,clk_core,6.200,0.000
sr_tdata[14],input,signal,west,0.500,738.820,met3,clk_core,6.200,0.000
sr_tdata[15],input,signal,west,0.500,742.220,met3,clk_core,6.200,0.000
sr_tdata[16],input,signal,west,0.500,745.620,met3,clk_core,6.200,0.000
sr_tdata[17],input,signal,west,0.500,749.020,met3,clk_core,6.200,0.000
sr_tdata[18],input,signal,west,0.500,752.420,met3,clk_core,6.200,0.000
sr_tdata[19],input,signal,west,0.500,755.820,met3,clk_core,6.200,0.000
sr_tdata[20],input,signal,west,0.500,759.220,met3,clk_core,6.200,0.000
sr_tdata[21],input,signal,west,0.500,762.620,met3,clk_core,6.200,0.000
sr_tdata[22],input,signal,west,0.500,766.020,met3,clk_core,6.200,0.000
sr_tdata[23],input,signal,west,0.500,769.420,met3,clk_core,6.200,0.000
sr_tdata[24],input,signal,west,0.500,772.820,met3,clk_core,6.200,0.000
sr_tdata[25],input,signal,west,0.500,776.220,met3,clk_core,6.200,0.000
sr_tdata[26],input,signal,west,0.500,779.620,met3,clk_core,6.200,0.000
sr_tdata[27],input,signal,west,0.500,783.020,met3,clk_core,6.200,0.000
sr_tdata[28],input,signal,west,0.500,786.420,met3,clk_core,6.200,0.000
sr_tdata[29],input,signal,west,0.500,789.820,met3,clk_core,6.200,0.000
sr_tdata[30],input,signal,west,0.500,793.220,met3,clk_core,6.200,0.000
sr_tdata[31],input,signal,west,0.500,796.620,met3,clk_core,6.200,0.000
sr_tlast,input,signal,west,0.500,800.020,met3,clk_core,6.200,0.000
sr_tuser,input,signal,west,0.500,803.420,met3,clk_core,6.200,0.000
sr_tid[0],input,signal,west,0.500,806.820,met3,clk_core,6.200,0.000
sr_tid[1],input,signal,west,0.500,810.220,met3,clk_core,6.200,0.000
sr_tid[2],input,signal,west,0.500,813.620,met3,clk_core,6.200,0.000
sr_tid[3],input,signal,west,0.500,817.020,met3,clk_core,6.200,0.000
out_tvalid,output,signal,east,2632.460,531.420,met3,clk_core,5.600,0.000
out_tdata[0],output,signal,east,2632.460,538.900,met3,clk_core,5.600,0.000
out_tdata[1],output,signal,east,2632.460,546.380,met3,clk_core,5.600,0.000
out_tdata[2],output,signal,east,2632.460,553.860,met3,clk_core,5.600,0.000
out_tdata[3],output,signal,east,2632.460,561.340,met3,clk_core,5.600,0.000
out_tdata[4],output,signal,east,2632.460,568.820,met3,clk_core,5.600,0.000
out_tdata[5],output,signal,east,2632.460,576.300,met3,clk_core,5.600,0.000
out_tdata[6],output,signal,east,2632.460,583.780,met3,clk_core,5.600,0.000
out_tdata[7],output,signal,east,2632.460,591.260,met3,clk_core,5.600,0.000
out_tdata[8],output,signal,east,2632.460,598.740,met3,clk_core,5.600,0.000
out_tdata[9],output,signal,east,2632.460,606.220,met3,clk_core,5.600,0.000
out_tdata[10],output,signal,east,2632.460,613.700,met3,clk_core,5.600,0.000
out_tdata[11],output,signal,east,2632.460,621.180,met3,clk_core,5.600,0.000
out_tdata[12],output,signal,east,2632.460,628.660,met3,clk_core,5.600,0.000
out_tdata[13],output,signal,east,2632.460,636.140,met3,clk_core,5.600,0.000
out_tdata[14],output,signal,east,2632.460,643.620,met3,clk_core,5.600,0.000
out_tdata[15],output,signal,east,2632.460,651.100,met3,clk_core,5.600,0.000
out_tdata[16],output,signal,east,2632.460,658.580,met3,clk_core,5.600,0.000
out_tdata[17],output,signal,east,2632.460,666.060,met3,clk_core,5.600,0.000
out_tdata[18],output,signal,east,2632.460,673.540,met3,clk_core,5.600,0.000
out_tdata[19],output,signal,east,2632.460,681.020,met3,clk_core,5.600,0.000
out_tdata[20],output,signal,east,2632.460,688.500,met3,clk_core,5.600,0.000
out_tdata[21],output,signal,east,2632.460,695.980,met3,clk_core,5.600,0.000
out_tdata[22],output,signal,east,2632.460,703.460,met3,clk_core,5.600,0.000
out_tdata[23],output,signal,east,2632.460,710.940,met3,clk_core,5.600,0.000
out_tdata[24],output,signal,east,2632.460,718.420,met3,clk_core,5.600,0.000
out_tdata[25],output,signal,east,2632.460,725.900,met3,clk_core,5.600,0.000
out_tdata[26],output,signal,east,2632.460,733.380,met3,clk_core,5.600,0.000
out_tdata[27],output,signal,east,2632.460,740.860,met3,clk_core,5.600,0.000
out_tdata[28],output,signal,east,2632.460,748.340,met3,clk_core,5.600,0.000
out_tdata[29],output,signal,east,2632.460,755.820,met3,clk_core,5.600,0.000
out_tdata[30],output,signal,east,2632.460,763.300,met3,clk_core,5.600,0.000
out_tdata[31],output,signal,east,2632.460,770.780,met3,clk_core,5.600,0.000
out_tlast,output,signal,east,2632.460,778.260,met3,clk_core,5.600,0.000
out_tuser,output,signal,east,2632.460,785.740,met3,clk_core,5.600,0.000
scan_in[0],input,signal,south,20.470,0.500,met2,clk_core,3.125,0.000
scan_in[1],input,signal,south,21.850,0.500,met2,clk_core,3.125,0.000
scan_in[2],input,signal,south,23.230,0.500,met2,clk_core,3.125,0.000
scan_in[3],input,signal,south,24.610,0.500,met2,clk_core,3.125,0.000
scan_in[4],input,signal,south,25.990,0.500,met2,clk_core,3.125,0.000
scan_in[5],input,signal,south,27.370,0.500,met2,clk_core,3.125,0.000
scan_in[6],input,signal,south,28.750,0.500,met2,clk_core,3.125,0.000
scan_in[7],input,signal,south,30.130,0.500,met2,clk_reg,12.500,0.000
scan_en,input,signal,south,31.510,0.500,met2,clk_core,3.125,0.000
scan_mode,input,signal,south,32.890,0.500,met2,clk_core,3.125,0.000
rst_reg_n,input,signal,south,522.790,0.500,met2,clk_reg,0.000,0.000
clk_reg,input,clock,south,524.170,0.500,met2,clk_reg,,
reg_req,input,signal,south,525.550,0.500,met2,clk_reg,20.000,0.000
reg_we,input,signal,south,526.930,0.500,met2,clk_reg,20.000,0.000
reg_ack,output,signal,south,528.310,0.500,met2,clk_reg,20.000,0.000
reg_irq,output,signal,south,529.690,0.500,met2,clk_reg,20.000,0.000
reg_addr[0],input,signal,south,531.070,0.500,met2,clk_reg,20.000,0.000
reg_addr[1],input,signal,south,532.450,0.500,met2,clk_reg,20.000,0.000
reg_addr[2],input,signal,south,533.830,0.500,met2,clk_reg,20.000,0.000
reg_addr[3],input,signal,south,535.210,0.500,met2,clk_reg,20.000,0.000
reg_addr[4],input,signal,south,536.590,0.500,met2,clk_reg,20.000,0.000
reg_addr[5],input,signal,south,537.970,0.500,met2,clk_reg,20.000,0.000
reg_addr[6],input,signal,south,539.350,0.500,met2,clk_reg,20.000,0.000
reg_addr[7],input,signal,south,540.730,0.500,met2,clk_reg,20.000,0.000
reg_addr[8],input,signal,south,542.110,0.500,met2,clk_reg,20.000,0.000
reg_addr[9],input,signal,south,543.490,0.500,met2,clk_reg,20.000,0.000
reg_addr[10],input,signal,south,544.870,0.500,met2,clk_reg,20.000,0.000
reg_addr[11],input,signal,south,546.250,0.500,met2,clk_reg,20.000,0.000
reg_addr[12],input,signal,south,547.630,0.500,met2,clk_reg,20.000,0.000
reg_addr[13],input,signal,south,549.010,0.500,met2,clk_reg,20.000,0.000
reg_addr[14],input,signal,south,550.390,0.500,met2,clk_reg,20.000,0.000
reg_addr[15],input,signal,south,1042.590,0.500,met2,clk_reg,20.000,0.000
reg_wdata[0],input,signal,south,1043.970,0.500,met2,clk_reg,20.000,0.000
reg_wdata[1],input,signal,south,1045.350,0.500,met2,clk_reg,20.000,0.000
reg_wdata[2],input,signal,south,1046.730,0.500,met2,clk_reg,20.000,0.000
reg_wdata[3],input,signal,south,1048.110,0.500,met2,clk_reg,20.000,0.000
reg_wdata[4],input,signal,south,1049.490,0.500,met2,clk_reg,20.000,0.000
reg_wdata[5],input,signal,south,1050.870,0.500,met2,clk_reg,20.000,0.000
reg_wdata[6],input,signal,south,1052.250,0.500,met2,clk_reg,20.000,0.000
reg_wdata[7],input,signal,south,1053.630,0.500,met2,clk_reg,20.000,0.000
reg_wdata[8],input,signal,south,1055.010,0.500,met2,clk_reg,20.000,0.000
reg_wdata[9],input,signal,south,1056.390,0.500,met2,clk_reg,20.000,0.000
reg_wdata[10],input,signal,south,1057.770,0.500,met2,clk_reg,20.000,0.000
reg_wdata[11],input,signal,south,1059.150,0.500,met2,clk_reg,20.000,0.000
reg_wdata[12],input,signal,south,1060.530,0.500,met2,clk_reg,20.000,0.000
reg_wdata[13],input,signal,south,1061.910,0.500,met2,clk_reg,20.000,0.000
reg_wdata[14],input,signal,south,1063.290,0.500,met2,clk_reg,20.000,0.000
reg_wdata[15],input,signal,south,1064.670,0.500,met2,clk_reg,20.000,0.000
reg_wdata[16],input,signal,south,1066.050,0.500,met2,clk_reg,20.000,0.000
reg_wdata[17],input,signal,south,1067.430,0.500,met2,clk_reg,20.000,0.000
reg_wdata[18],input,signal,south,1068.810,0.500,met2,clk_reg,20.000,0.000
reg_wdata[19],input,signal,south,1070.190,0.500,met2,clk_reg,20.000,0.000
reg_wdata[20],input,signal,south,1562.390,0.500,met2,clk_reg,20.000,0.000
reg_wdata[21],input,signal,south,1563.770,0.500,met2,clk_reg,20.000,0.000
reg_wdata[22],input,signal,south,1565.150,0.500,met2,clk_reg,20.000,0.000
reg_wdata[23],input,signal,south,1566.530,0.500,met2,clk_reg,20.000,0.000
reg_wdata[24],input,signal,south,1567.910,0.500,met2,clk_reg,20.000,0.000
reg_wdata[25],input,signal,south,1569.290,0.500,met2,clk_reg,20.000,0.000
reg_wdata[26],input,signal,south,1570.670,0.500,met2,clk_reg,20.000,0.000
reg_wdata[27],input,signal,south,1572.050,0.500,met2,clk_reg,20.000,0.000
reg_wdata[28],input,signal,south,1573.430,0.500,met2,clk_reg,20.000,0.000
reg_wdata[29],input,signal,south,1574.810,0.500,met2,clk_reg,20.000,0.000
reg_wdata[30],input,signal,south,1576.190,0.500,met2,clk_reg,20.000,0.000
reg_wdata[31],input,signal,south,1577.570,0.500,met2,clk_reg,20.000,0.000
reg_rdata[0],output,signal,south,1578.950,0.500,met2,clk_reg,20.000,0.000
reg_rdata[1],output,signal,south,1580.330,0.500,met2,clk_reg,20.000,0.000
reg_rdata[2],output,signal,south,1581.710,0.500,met2,clk_reg,20.000,0.000
reg_rdata[3],output,signal,south,1583.090,0.500,met2,clk_reg,20.000,0.000
reg_rdata[4],output,signal,south,1584.470,0.500,met2,clk_reg,20.000,0.000
reg_rdata[5],output,signal,south,1585.850,0.500,met2,clk_reg,20.000,0.000
reg_rdata[6],output,signal,south,1587.230,0.500,met2,clk_reg,20.000,0.000
reg_rdata[7],output,signal,south,1588.610,0.500,met2,clk_reg,20.000,0.000
reg_rdata[8],output,signal,south,1589.990,0.500,met2,clk_reg,20.000,0.000
reg_rdata[9],output,signal,south,2082.190,0.500,met2,clk_reg,20.000,0.000
reg_rdata[10],output,signal,south,2083.570,0.500,met2,clk_reg,20.000,0.000
reg_rdata[11],output,signal,south,2084.950,0.500,met2,clk_reg,20.000,0.000
reg_rdata[12],output,signal,south,2086.330,0.500,met2,clk_reg,20.000,0.000
reg_rdata[13],output,signal,south,2087.710,0.500,met2,clk_reg,20.000,0.000
reg_rdata[14],output,signal,south,2089.090,0.500,met2,clk_reg,20.000,0.000
reg_rdata[15],output,signal,south,2090.470,0.500,met2,clk_reg,20.000,0.000
reg_rdata[16],output,signal,south,2091.850,0.500,met2,clk_reg,20.000,0.000
reg_rdata[17],output,signal,south,2093.230,0.500,met2,clk_reg,20.000,0.000
reg_rdata[18],output,signal,south,2094.610,0.500,met2,clk_reg,20.000,0.000
reg_rdata[19],output,signal,south,2095.990,0.500,met2,clk_reg,20.000,0.000
reg_rdata[20],output,signal,south,2097.370,0.500,met2,clk_reg,20.000,0.000
reg_rdata[21],output,signal,south,2098.750,0.500,met2,clk_reg,20.000,0.000
reg_rdata[22],output,signal,south,2100.130,0.500,met2,clk_reg,20.000,0.000
reg_rdata[23],output,signal,south,2101.510,0.500,met2,clk_reg,20.000,0.000
reg_rdata[24],output,signal,south,2102.890,0.500,met2,clk_reg,20.000,0.000
reg_rdata[25],output,signal,south,2104.270,0.500,met2,clk_reg,20.000,0.000
reg_rdata[26],output,signal,south,2105.650,0.500,met2,clk_reg,20.000,0.000
reg_rdata[27],output,signal,south,2107.030,0.500,met2,clk_reg,20.000,0.000
reg_rdata[28],output,signal,south,2108.410,0.500,met2,clk_reg,20.000,0.000
reg_rdata[29],output,signal,south,2109.790,0.500,met2,clk_reg,20.000,0.000
reg_rdata[30],output,signal,south,2599.690,0.500,met2,clk_reg,20.000,0.000
reg_rdata[31],output,signal,south,2601.070,0.500,met2,clk_reg,20.000,0.000
scan_out[0],output,signal,south,2602.450,0.500,met2,clk_core,3.125,0.000
scan_out[1],output,signal,south,2603.830,0.500,met2,clk_core,3.125,0.000
scan_out[2],output,signal,south,2605.210,0.500,met2,clk_core,3.125,0.000
scan_out[3],output,signal,south,2606.590,0.500,met2,clk_core,3.125,0.000
scan_out[4],output,signal,south,2607.970,0.500,met2,clk_core,3.125,0.000
scan_out[5],output,signal,south,2609.350,0.500,met2,clk_core,3.125,0.000
scan_out[6],output,signal,south,2610.730,0.500,met2,clk_core,3.125,0.000
scan_out[7],output,signal,south,2612.110,0.500,met2,clk_reg,12.500,0.000
VGND,inout,ground,,,,met4,,,
VPWR,inout,power,,,,met4,,,
