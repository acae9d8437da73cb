group,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw
SRAM,u_field.u_tr.u_macro,1,3.664,0.013,0.0001,3.677
SRAM,u_frame.u_tr.u_macro,1,3.664,0.006,0.0001,3.671
SRAM,u_field.u_lv0.u_macro,1,0.400,0.003,0.0002,0.403
SRAM,u_frame.u_lv1.u_macro,1,0.396,0.002,0.0002,0.398
SRAM,u_field.u_lv1.u_macro,1,0.373,0.002,0.0002,0.375
SRAM,u_frame.u_lv0.u_macro,1,0.369,0.001,0.0002,0.371
SRAM,u_frame.u_rc.u_macro,1,0.298,0.009,0.0000,0.307
SRAM,u_field.u_rc.u_macro,1,0.298,0.007,0.0000,0.305
SRAM,u_frame.u_mb1.u_macro,1,0.251,0.002,0.0001,0.253
SRAM,u_frame.u_mb0.u_macro,1,0.251,0.001,0.0001,0.253
SRAM,u_field.u_mb0.u_macro,1,0.251,0.001,0.0001,0.253
SRAM,u_field.u_mb1.u_macro,1,0.251,0.001,0.0001,0.253
clock tree,buffers and inverters,1107,4.363,5.428,0.0005,9.792
clock gate,u_input,3,0.009,0.001,0.0000,0.010
clock gate,u_field.u_cg_port,1,0.005,0.002,0.0000,0.007
clock gate,u_field.u_cg,1,0.004,0.003,0.0000,0.007
clock gate,u_frame.u_cg,1,0.004,0.003,0.0000,0.007
clock gate,u_frame.u_cg_port,1,0.005,0.002,0.0000,0.007
clock gate,u_readout,2,0.005,0.001,0.0000,0.006
clock gate,u_field.u_rc,1,0.005,0.001,0.0000,0.006
clock gate,u_frame.u_rc,1,0.005,0.001,0.0000,0.006
clock gate,u_field.u_store,1,0.003,0.001,0.0000,0.004
clock gate,u_frame.u_store,1,0.003,0.001,0.0000,0.004
clock gate,u_field.u_mb0,1,0.003,0.000,0.0000,0.004
clock gate,u_frame.u_mb1,1,0.003,0.000,0.0000,0.004
clock gate,u_frame.u_mb0,1,0.003,0.000,0.0000,0.004
clock gate,u_field.u_mb1,1,0.003,0.000,0.0000,0.004
clock gate,u_frame.u_cg_din,1,0.003,0.001,0.0000,0.003
clock gate,u_field.u_cg_din,1,0.003,0.000,0.0000,0.003
clock gate,u_field.u_lv0,1,0.002,0.000,0.0000,0.003
clock gate,u_frame.u_lv1,1,0.002,0.000,0.0000,0.003
clock gate,u_field.u_lv1,1,0.002,0.000,0.0000,0.003
clock gate,u_frame.u_lv0,1,0.002,0.000,0.0000,0.002
clock gate,u_ctrl,1,0.002,0.000,0.0000,0.002
clock gate,u_decision,1,0.002,0.000,0.0000,0.002
clock gate,u_field.u_cg_mx,1,0.002,0.000,0.0000,0.002
clock gate,u_frame.u_cg_mx,1,0.002,0.000,0.0000,0.002
clock gate,u_frame.u_tr,1,0.002,0.000,0.0000,0.002
clock gate,u_cg_mbist,1,0.002,0.000,0.0000,0.002
clock gate,u_field.u_tr,1,0.002,0.000,0.0000,0.002
flops,u_field.u_col,522,4.075,0.464,0.0004,4.539
flops,u_frame.u_col,525,4.089,0.425,0.0004,4.515
flops,u_frame.u_row,454,3.622,0.376,0.0003,3.998
flops,u_field.u_row,451,3.596,0.380,0.0003,3.977
flops,u_frame.u_count,455,2.885,0.177,0.0003,3.062
flops,u_field.u_count,436,2.788,0.181,0.0003,2.970
flops,u_frame.u_quant,157,1.042,0.072,0.0001,1.113
flops,u_field.u_quant,154,1.018,0.086,0.0001,1.105
flops,u_field.u_store,128,0.413,0.018,0.0001,0.431
flops,u_frame.u_store,128,0.402,0.015,0.0001,0.417
flops,u_readout,132,0.364,0.012,0.0001,0.377
flops,u_frame.u_reader,52,0.335,0.025,0.0000,0.360
flops,u_input,158,0.315,0.024,0.0001,0.339
flops,u_frame.u_transpose,47,0.296,0.018,0.0000,0.314
flops,u_field.u_transpose,44,0.292,0.017,0.0000,0.309
flops,u_field.u_reader,44,0.283,0.018,0.0000,0.301
flops,u_field.u_rc,70,0.162,0.022,0.0000,0.184
flops,u_frame.u_rc,70,0.147,0.036,0.0001,0.183
flops,u_field,82,0.168,0.014,0.0001,0.182
flops,u_frame,82,0.167,0.015,0.0001,0.182
flops,u_frame.u_tr,41,0.150,0.022,0.0000,0.172
flops,u_field.u_tr,41,0.157,0.015,0.0000,0.172
flops,u_ctrl,86,0.136,0.000,0.0001,0.136
flops,u_decision,699,0.108,0.001,0.0005,0.110
flops,u_field.u_lv0,73,0.090,0.007,0.0000,0.097
flops,u_frame.u_lv1,73,0.081,0.005,0.0001,0.085
flops,u_field.u_lv1,73,0.071,0.004,0.0001,0.075
flops,u_ring,84,0.073,0.001,0.0001,0.074
flops,u_frame.u_lv0,73,0.067,0.005,0.0001,0.072
flops,u_field.u_mb0,38,0.050,0.006,0.0000,0.056
flops,u_field.u_mb1,38,0.048,0.007,0.0000,0.055
flops,u_frame.u_mb1,38,0.046,0.006,0.0000,0.052
flops,u_frame.u_mb0,38,0.046,0.006,0.0000,0.052
flops,u_rst_core,2,0.014,0.000,0.0000,0.014
flops,top,1,0.006,0.000,0.0000,0.006
flops,u_rst_ring,2,0.002,0.000,0.0000,0.002
flops,u_mbist,25,0.001,0.000,0.0000,0.001
flops,spare cells,56,0.000,0.000,0.0000,0.000
logic,u_field.u_col,4092,0.913,1.749,0.0005,2.662
logic,u_frame.u_col,3993,0.892,1.583,0.0005,2.476
logic,u_field.u_row,2921,0.660,1.192,0.0004,1.853
logic,u_frame.u_row,2930,0.645,1.165,0.0004,1.811
logic,top,2739,0.127,0.524,0.0003,0.652
logic,u_frame.u_quant,3070,0.196,0.411,0.0004,0.608
logic,u_field.u_quant,3030,0.191,0.416,0.0004,0.607
logic,u_frame.u_count,1725,0.124,0.288,0.0002,0.412
logic,u_field.u_count,1606,0.116,0.243,0.0002,0.359
logic,u_readout,701,0.047,0.228,0.0001,0.276
logic,u_frame.u_store,451,0.032,0.169,0.0001,0.201
logic,u_field.u_store,404,0.018,0.077,0.0000,0.095
logic,u_frame.u_reader,188,0.013,0.079,0.0000,0.092
logic,u_field.u_reader,153,0.017,0.070,0.0000,0.088
logic,u_input,628,0.033,0.049,0.0001,0.082
logic,u_frame.u_rc,302,0.021,0.050,0.0000,0.071
logic,u_field.u_rc,285,0.019,0.049,0.0000,0.068
logic,u_field.u_tr,190,0.017,0.027,0.0000,0.044
logic,u_field.u_mb0,173,0.007,0.025,0.0000,0.032
logic,u_field.u_mb1,171,0.005,0.022,0.0000,0.027
logic,u_frame,291,0.009,0.015,0.0000,0.024
logic,u_frame.u_mb1,151,0.005,0.018,0.0000,0.023
logic,u_frame.u_mb0,164,0.005,0.018,0.0000,0.023
logic,u_frame.u_tr,188,0.012,0.008,0.0000,0.020
logic,u_field.u_transpose,120,0.008,0.011,0.0000,0.019
logic,u_field,278,0.007,0.010,0.0000,0.017
logic,u_frame.u_transpose,125,0.006,0.010,0.0000,0.016
logic,u_decision,3442,0.006,0.007,0.0004,0.014
logic,u_field.u_lv0,336,0.006,0.005,0.0000,0.012
logic,u_frame.u_lv0,351,0.005,0.003,0.0000,0.008
logic,u_field.u_lv1,306,0.005,0.002,0.0000,0.007
logic,u_ring,292,0.001,0.003,0.0000,0.004
logic,u_frame.u_lv1,323,0.002,0.002,0.0000,0.003
logic,u_ctrl,614,0.001,0.001,0.0001,0.002
logic,u_rst_core,3,0.002,0.000,0.0000,0.002
logic,u_mbist,150,0.001,0.000,0.0000,0.001
logic,u_frame.u_cg_port,3,0.000,0.000,0.0000,0.001
logic,u_field.u_cg_port,2,0.000,0.000,0.0000,0.001
logic,u_frame.u_cg_mx,2,0.000,0.000,0.0000,0.000
logic,spare cells,448,0.000,0.000,0.0000,0.000
logic,u_field.u_cg_mx,1,0.000,0.000,0.0000,0.000
logic,u_field.u_cg,5,0.000,0.000,0.0000,0.000
logic,u_frame.u_cg,4,0.000,0.000,0.0000,0.000
logic,u_rst_ring,2,0.000,0.000,0.0000,0.000
logic,u_cg_mbist,2,0.000,0.000,0.0000,0.000
physical,"fill, tap, antenna",300799,0.000,0.000,0.0000,0.000
total,,344975,46.706,16.505,0.0104,63.221
