group,unit,zero_delay_mw,delay_mw,difference_mw,share
SRAM,u_frame.u_tr.u_macro,4.693,4.693,+0.000,+0.0%
SRAM,u_field.u_tr.u_macro,4.693,4.693,+0.000,+0.0%
SRAM,u_frame.u_lv0.u_macro,0.658,0.676,+0.017,+2.6%
SRAM,u_field.u_lv1.u_macro,0.654,0.669,+0.015,+2.2%
SRAM,u_frame.u_lv1.u_macro,0.417,0.435,+0.017,+4.2%
SRAM,u_field.u_lv0.u_macro,0.413,0.428,+0.015,+3.6%
SRAM,u_field.u_rc.u_macro,0.374,0.375,+0.001,+0.4%
SRAM,u_frame.u_rc.u_macro,0.374,0.385,+0.012,+3.1%
SRAM,u_field.u_mb0.u_macro,0.314,0.313,-0.000,-0.1%
SRAM,u_frame.u_mb0.u_macro,0.314,0.313,-0.000,-0.1%
SRAM,u_frame.u_mb1.u_macro,0.314,0.313,-0.000,-0.1%
SRAM,u_field.u_mb1.u_macro,0.314,0.313,-0.000,-0.1%
clock gate,u_frame.u_cg,2.232,2.232,+0.000,+0.0%
clock gate,u_field.u_cg,2.181,2.181,+0.000,+0.0%
clock gate,u_readout,0.078,0.078,+0.000,+0.0%
clock gate,u_frame.u_store,0.064,0.064,+0.000,+0.0%
clock gate,u_field.u_store,0.064,0.064,+0.000,+0.0%
clock gate,u_input,0.039,0.039,+0.000,+0.0%
clock gate,u_field.u_rc,0.026,0.026,+0.000,+0.0%
clock gate,u_frame.u_rc,0.026,0.026,+0.000,+0.0%
clock gate,u_decision,0.025,0.025,+0.000,+0.1%
clock gate,u_frame.u_lv0,0.025,0.025,+0.000,+0.0%
clock gate,u_field.u_lv1,0.025,0.025,+0.000,+0.0%
clock gate,u_frame.u_cg_port,0.020,0.020,+0.000,+0.1%
clock gate,u_field.u_cg_port,0.020,0.020,+0.000,+0.1%
clock gate,u_field.u_cg_din,0.012,0.012,+0.000,+0.0%
clock gate,u_frame.u_cg_din,0.012,0.012,+0.000,+0.0%
clock gate,u_field.u_mb1,0.009,0.009,+0.000,+0.0%
clock gate,u_field.u_mb0,0.009,0.009,+0.000,+0.0%
clock gate,u_frame.u_mb1,0.009,0.009,+0.000,+0.0%
clock gate,u_frame.u_mb0,0.009,0.009,+0.000,+0.0%
clock gate,u_ctrl,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_lv0,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_tr,0.002,0.002,+0.000,+0.0%
clock gate,u_cg_mbist,0.002,0.002,+0.000,+0.0%
clock gate,u_frame.u_lv1,0.002,0.002,+0.000,+0.0%
clock gate,u_frame.u_tr,0.002,0.002,+0.000,+0.0%
clock gate,u_frame.u_cg_mx,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_cg_mx,0.002,0.002,+0.000,+0.0%
flops,u_frame.u_col,5.797,6.291,+0.494,+8.5%
flops,u_field.u_col,5.762,6.237,+0.475,+8.2%
flops,u_frame.u_row,5.036,5.406,+0.370,+7.4%
flops,u_field.u_row,5.012,5.398,+0.386,+7.7%
flops,u_frame.u_count,4.451,4.467,+0.016,+0.4%
flops,u_field.u_count,4.287,4.303,+0.016,+0.4%
flops,u_frame.u_quant,1.530,1.567,+0.037,+2.4%
flops,u_field.u_quant,1.496,1.532,+0.036,+2.4%
flops,u_frame.u_store,0.734,0.746,+0.012,+1.7%
flops,u_field.u_store,0.730,0.742,+0.012,+1.7%
flops,u_readout,0.551,0.551,+0.000,+0.1%
flops,u_frame.u_reader,0.487,0.490,+0.003,+0.6%
flops,u_frame.u_transpose,0.456,0.457,+0.001,+0.3%
flops,u_field.u_transpose,0.433,0.433,+0.000,+0.1%
flops,u_field.u_reader,0.426,0.429,+0.003,+0.8%
flops,u_input,0.422,0.443,+0.021,+4.9%
flops,u_field,0.247,0.249,+0.002,+0.8%
flops,u_frame,0.247,0.249,+0.002,+0.7%
flops,u_frame.u_rc,0.200,0.218,+0.017,+8.7%
flops,u_field.u_rc,0.198,0.215,+0.017,+8.7%
flops,u_field.u_tr,0.197,0.197,-0.000,-0.0%
flops,u_frame.u_tr,0.196,0.196,-0.000,-0.0%
flops,u_field.u_lv1,0.182,0.182,+0.000,+0.0%
flops,u_frame.u_lv0,0.181,0.181,+0.000,+0.0%
flops,u_decision,0.155,0.156,+0.001,+0.8%
flops,u_ctrl,0.126,0.126,+0.000,+0.0%
flops,u_ring,0.092,0.092,+0.000,+0.0%
flops,u_field.u_mb0,0.064,0.069,+0.005,+8.1%
flops,u_frame.u_mb0,0.063,0.070,+0.006,+9.9%
flops,u_frame.u_mb1,0.063,0.065,+0.001,+2.3%
flops,u_field.u_mb1,0.063,0.069,+0.006,+9.9%
flops,u_rst_core,0.018,0.018,+0.000,+0.0%
flops,u_frame.u_lv1,0.015,0.015,+0.000,+0.0%
flops,u_field.u_lv0,0.015,0.015,+0.000,+0.0%
flops,top,0.009,0.009,+0.000,+0.0%
flops,u_rst_ring,0.003,0.003,+0.000,+0.0%
logic,u_field.u_col,2.978,5.868,+2.890,+97.1%
logic,u_frame.u_col,2.956,5.930,+2.974,+100.6%
logic,u_frame.u_row,2.197,4.207,+2.011,+91.5%
logic,u_field.u_row,2.156,4.262,+2.106,+97.7%
logic,u_frame.u_quant,0.698,1.128,+0.430,+61.7%
logic,u_field.u_quant,0.682,1.102,+0.421,+61.7%
logic,u_frame.u_count,0.403,0.494,+0.091,+22.7%
logic,u_field.u_count,0.395,0.490,+0.095,+24.0%
logic,u_field.u_store,0.092,0.107,+0.015,+16.6%
logic,u_frame.u_store,0.078,0.093,+0.015,+19.7%
logic,u_frame.u_rc,0.076,0.096,+0.020,+26.0%
logic,u_input,0.076,0.101,+0.025,+32.9%
logic,u_field.u_rc,0.074,0.093,+0.020,+26.7%
logic,top,0.062,0.071,+0.009,+14.1%
logic,u_frame.u_reader,0.035,0.040,+0.005,+13.7%
logic,u_field.u_reader,0.034,0.039,+0.005,+15.0%
logic,u_readout,0.022,0.023,+0.000,+1.4%
logic,u_frame,0.022,0.024,+0.002,+10.1%
logic,u_frame.u_transpose,0.021,0.023,+0.002,+10.5%
logic,u_field,0.020,0.023,+0.002,+11.2%
logic,u_frame.u_mb0,0.019,0.026,+0.007,+35.7%
logic,u_field.u_mb0,0.018,0.024,+0.006,+30.2%
logic,u_field.u_mb1,0.018,0.025,+0.007,+36.9%
logic,u_frame.u_mb1,0.018,0.020,+0.002,+8.6%
logic,u_field.u_transpose,0.018,0.019,+0.001,+2.8%
logic,u_field.u_tr,0.014,0.014,-0.000,-0.0%
logic,u_frame.u_tr,0.014,0.014,-0.000,-0.0%
logic,u_decision,0.009,0.012,+0.003,+32.4%
logic,u_frame.u_lv0,0.007,0.007,+0.000,+0.2%
logic,u_field.u_lv1,0.007,0.007,+0.000,+0.5%
logic,u_field.u_cg_port,0.001,0.001,+0.000,+1.1%
logic,u_frame.u_cg_port,0.001,0.001,+0.000,+1.1%
