group,unit,cells,internal_mw,switching_mw,leakage_mw,total_mw
SRAM,u_frame.u_rc.u_macro,1,4.359,0.016,0.0000,4.375
SRAM,u_field.u_rc.u_macro,1,4.359,0.016,0.0000,4.374
SRAM,u_field.u_tr.u_macro,1,3.664,0.015,0.0001,3.680
SRAM,u_frame.u_tr.u_macro,1,3.664,0.007,0.0001,3.671
SRAM,u_field.u_lv0.u_macro,1,2.160,0.003,0.0002,2.163
SRAM,u_frame.u_lv1.u_macro,1,2.156,0.003,0.0002,2.159
SRAM,u_field.u_lv1.u_macro,1,2.132,0.002,0.0002,2.134
SRAM,u_frame.u_lv0.u_macro,1,2.129,0.002,0.0002,2.131
SRAM,u_frame.u_mb0.u_macro,1,0.251,0.002,0.0001,0.253
SRAM,u_frame.u_mb1.u_macro,1,0.251,0.002,0.0001,0.253
SRAM,u_field.u_mb0.u_macro,1,0.251,0.001,0.0001,0.253
SRAM,u_field.u_mb1.u_macro,1,0.251,0.001,0.0001,0.253
clock tree,buffers and inverters,1223,6.176,7.338,0.0005,13.515
clock gate,u_field.u_cg,1,0.004,0.003,0.0000,0.007
clock gate,u_frame.u_cg,1,0.004,0.003,0.0000,0.007
clock gate,u_cg_mbist,1,0.002,0.000,0.0000,0.002
flops,u_field.u_col,522,4.075,0.479,0.0004,4.554
flops,u_frame.u_col,525,4.084,0.427,0.0004,4.511
flops,u_frame.u_row,454,3.632,0.379,0.0003,4.011
flops,u_field.u_row,451,3.611,0.383,0.0003,3.994
flops,u_decision,699,3.665,0.001,0.0005,3.667
flops,u_frame.u_count,455,2.882,0.174,0.0003,3.057
flops,u_field.u_count,436,2.791,0.179,0.0003,2.970
flops,u_frame.u_quant,154,1.006,0.078,0.0001,1.084
flops,u_field.u_quant,151,0.996,0.079,0.0001,1.076
flops,u_input,158,0.885,0.021,0.0001,0.906
flops,u_readout,130,0.769,0.021,0.0001,0.790
flops,u_frame,82,0.488,0.039,0.0001,0.526
flops,u_field,82,0.478,0.023,0.0001,0.501
flops,u_ctrl,81,0.482,0.000,0.0001,0.483
flops,u_field.u_lv0,73,0.426,0.012,0.0000,0.438
flops,u_field.u_lv1,73,0.423,0.010,0.0001,0.433
flops,u_frame.u_lv1,73,0.418,0.006,0.0001,0.424
flops,u_frame.u_lv0,73,0.419,0.004,0.0001,0.423
flops,u_frame.u_reader,52,0.324,0.032,0.0000,0.356
flops,u_frame.u_rc,38,0.268,0.081,0.0000,0.349
flops,u_field.u_rc,38,0.273,0.048,0.0000,0.322
flops,u_field.u_reader,44,0.285,0.033,0.0000,0.318
flops,u_frame.u_transpose,47,0.299,0.018,0.0000,0.317
flops,u_field.u_tr,41,0.297,0.015,0.0000,0.313
flops,u_frame.u_tr,41,0.288,0.021,0.0000,0.309
flops,u_field.u_transpose,44,0.284,0.015,0.0000,0.299
flops,u_field.u_store,35,0.227,0.023,0.0000,0.250
flops,u_frame.u_store,35,0.218,0.031,0.0000,0.248
flops,u_field.u_mb0,38,0.204,0.005,0.0000,0.210
flops,u_frame.u_mb1,38,0.203,0.006,0.0000,0.209
flops,u_field.u_mb1,38,0.203,0.006,0.0000,0.208
flops,u_frame.u_mb0,38,0.202,0.006,0.0000,0.208
flops,u_ring,84,0.073,0.001,0.0001,0.074
flops,eco_u_ctrl,3,0.019,0.000,0.0000,0.019
flops,u_rst_core,2,0.012,0.000,0.0000,0.012
flops,top,1,0.006,0.000,0.0000,0.006
flops,spare cells,52,0.006,0.000,0.0000,0.006
flops,u_rst_ring,2,0.002,0.000,0.0000,0.002
flops,u_mbist,25,0.000,0.000,0.0000,0.000
logic,u_field.u_col,3946,0.849,1.606,0.0005,2.455
logic,u_frame.u_col,3879,0.849,1.524,0.0005,2.374
logic,u_field.u_row,2875,0.635,1.217,0.0004,1.852
logic,u_frame.u_row,2837,0.648,1.183,0.0004,1.832
logic,top,2228,0.145,0.600,0.0002,0.746
logic,u_frame.u_quant,2992,0.183,0.405,0.0004,0.589
logic,u_field.u_quant,3000,0.173,0.385,0.0004,0.558
logic,u_frame.u_count,1626,0.110,0.261,0.0002,0.371
logic,u_field.u_count,1567,0.107,0.228,0.0002,0.335
logic,u_readout,450,0.019,0.210,0.0001,0.229
logic,u_frame.u_rc,177,0.020,0.080,0.0000,0.100
logic,u_frame.u_reader,182,0.014,0.066,0.0000,0.080
logic,u_input,566,0.022,0.048,0.0001,0.070
logic,u_field.u_reader,131,0.014,0.052,0.0000,0.066
logic,u_field.u_rc,171,0.017,0.028,0.0000,0.045
logic,u_field.u_tr,182,0.010,0.024,0.0000,0.034
logic,u_frame,250,0.006,0.016,0.0000,0.022
logic,u_field.u_mb1,161,0.005,0.017,0.0000,0.021
logic,u_frame.u_transpose,128,0.008,0.014,0.0000,0.021
logic,u_field,258,0.006,0.014,0.0000,0.020
logic,u_field.u_transpose,120,0.007,0.013,0.0000,0.019
logic,u_field.u_lv1,348,0.003,0.015,0.0000,0.018
logic,u_frame.u_mb1,134,0.003,0.013,0.0000,0.016
logic,u_field.u_mb0,145,0.004,0.011,0.0000,0.015
logic,u_frame.u_mb0,143,0.003,0.010,0.0000,0.014
logic,u_field.u_store,72,0.005,0.007,0.0000,0.012
logic,u_frame.u_tr,174,0.006,0.005,0.0000,0.011
logic,u_decision,3545,0.004,0.006,0.0004,0.011
logic,u_frame.u_store,62,0.003,0.006,0.0000,0.009
logic,u_ctrl,510,0.001,0.004,0.0001,0.006
logic,u_frame.u_lv1,294,0.002,0.002,0.0000,0.003
logic,u_field.u_lv0,291,0.002,0.002,0.0000,0.003
logic,u_ring,268,0.001,0.002,0.0000,0.003
logic,u_frame.u_lv0,321,0.001,0.001,0.0000,0.003
logic,u_frame.u_cg,4,0.000,0.000,0.0000,0.000
logic,spare cells,414,0.000,0.000,0.0000,0.000
logic,u_mbist,153,0.000,0.000,0.0000,0.000
logic,eco_u_ctrl,11,0.000,0.000,0.0000,0.000
logic,u_field.u_cg,3,0.000,0.000,0.0000,0.000
logic,u_cg_mbist,4,0.000,0.000,0.0000,0.000
logic,u_rst_core,4,0.000,0.000,0.0000,0.000
logic,u_rst_ring,1,0.000,0.000,0.0000,0.000
physical,"fill, tap, antenna",313060,-0.000,0.000,0.0000,0.000
total,,354333,70.924,18.142,0.0097,89.076
