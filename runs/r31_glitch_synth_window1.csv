group,unit,zero_delay_mw,delay_mw,difference_mw,share
SRAM,u_field.u_tr.u_macro,4.692,4.692,+0.000,+0.0%
SRAM,u_frame.u_tr.u_macro,4.692,4.692,+0.000,+0.0%
SRAM,u_frame.u_lv1.u_macro,0.656,0.674,+0.018,+2.7%
SRAM,u_frame.u_lv0.u_macro,0.656,0.674,+0.018,+2.7%
SRAM,u_field.u_lv1.u_macro,0.413,0.428,+0.015,+3.5%
SRAM,u_field.u_lv0.u_macro,0.413,0.428,+0.015,+3.5%
SRAM,u_field.u_rc.u_macro,0.374,0.375,+0.001,+0.4%
SRAM,u_frame.u_rc.u_macro,0.374,0.385,+0.012,+3.1%
SRAM,u_frame.u_mb1.u_macro,0.314,0.314,-0.000,-0.1%
SRAM,u_field.u_mb1.u_macro,0.314,0.314,-0.000,-0.1%
SRAM,u_field.u_mb0.u_macro,0.314,0.314,-0.000,-0.1%
SRAM,u_frame.u_mb0.u_macro,0.314,0.314,-0.000,-0.1%
clock gate,u_frame.u_cg,2.232,2.232,+0.000,+0.0%
clock gate,u_field.u_cg,2.181,2.181,+0.000,+0.0%
clock gate,u_readout,0.078,0.078,+0.000,+0.0%
clock gate,u_frame.u_store,0.064,0.064,+0.000,+0.0%
clock gate,u_field.u_store,0.064,0.064,+0.000,+0.0%
clock gate,u_input,0.039,0.039,+0.000,+0.0%
clock gate,u_field.u_rc,0.026,0.026,+0.000,+0.0%
clock gate,u_frame.u_rc,0.026,0.026,+0.000,+0.0%
clock gate,u_decision,0.025,0.025,+0.000,+0.1%
clock gate,u_frame.u_lv1,0.025,0.025,+0.000,+0.0%
clock gate,u_frame.u_lv0,0.025,0.025,+0.000,+0.0%
clock gate,u_frame.u_cg_port,0.020,0.020,+0.000,+0.1%
clock gate,u_field.u_cg_port,0.020,0.020,+0.000,+0.1%
clock gate,u_field.u_cg_din,0.012,0.012,+0.000,+0.0%
clock gate,u_frame.u_cg_din,0.012,0.012,+0.000,+0.0%
clock gate,u_field.u_mb0,0.009,0.009,+0.000,+0.0%
clock gate,u_field.u_mb1,0.009,0.009,+0.000,+0.0%
clock gate,u_frame.u_mb1,0.009,0.009,+0.000,+0.0%
clock gate,u_frame.u_mb0,0.009,0.009,+0.000,+0.0%
clock gate,u_ctrl,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_cg_mx,0.002,0.002,+0.000,+0.0%
clock gate,u_frame.u_tr,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_lv0,0.002,0.002,+0.000,+0.0%
clock gate,u_cg_mbist,0.002,0.002,+0.000,+0.0%
clock gate,u_frame.u_cg_mx,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_tr,0.002,0.002,+0.000,+0.0%
clock gate,u_field.u_lv1,0.002,0.002,+0.000,+0.0%
flops,u_frame.u_col,5.793,6.291,+0.498,+8.6%
flops,u_field.u_col,5.768,6.245,+0.477,+8.3%
flops,u_frame.u_row,5.031,5.399,+0.369,+7.3%
flops,u_field.u_row,5.011,5.396,+0.385,+7.7%
flops,u_frame.u_count,4.440,4.456,+0.016,+0.4%
flops,u_field.u_count,4.285,4.300,+0.015,+0.4%
flops,u_frame.u_quant,1.530,1.567,+0.037,+2.4%
flops,u_field.u_quant,1.500,1.537,+0.037,+2.5%
flops,u_frame.u_store,0.733,0.746,+0.012,+1.7%
flops,u_field.u_store,0.729,0.741,+0.012,+1.6%
flops,u_readout,0.547,0.547,+0.000,+0.1%
flops,u_frame.u_reader,0.487,0.490,+0.003,+0.6%
flops,u_frame.u_transpose,0.454,0.455,+0.001,+0.3%
flops,u_field.u_transpose,0.432,0.432,+0.000,+0.1%
flops,u_field.u_reader,0.426,0.429,+0.003,+0.7%
flops,u_input,0.421,0.442,+0.021,+5.0%
flops,u_field,0.247,0.249,+0.002,+0.8%
flops,u_frame,0.247,0.249,+0.002,+0.7%
flops,u_frame.u_rc,0.200,0.218,+0.017,+8.7%
flops,u_frame.u_tr,0.198,0.198,-0.000,-0.0%
flops,u_field.u_rc,0.198,0.215,+0.017,+8.7%
flops,u_field.u_tr,0.197,0.197,-0.000,-0.0%
flops,u_frame.u_lv1,0.182,0.182,+0.000,+0.0%
flops,u_frame.u_lv0,0.179,0.179,+0.000,+0.0%
flops,u_decision,0.154,0.155,+0.001,+0.7%
flops,u_ctrl,0.126,0.126,+0.000,+0.0%
flops,u_ring,0.092,0.092,+0.000,+0.0%
flops,u_frame.u_mb1,0.063,0.065,+0.001,+2.2%
flops,u_field.u_mb1,0.063,0.069,+0.006,+9.8%
flops,u_field.u_mb0,0.063,0.068,+0.005,+8.2%
flops,u_frame.u_mb0,0.062,0.069,+0.006,+10.3%
flops,u_rst_core,0.018,0.018,+0.000,+0.0%
flops,u_field.u_lv1,0.015,0.015,+0.000,+0.0%
flops,u_field.u_lv0,0.015,0.015,+0.000,+0.0%
flops,top,0.009,0.009,+0.000,+0.0%
flops,u_rst_ring,0.003,0.003,+0.000,+0.0%
logic,u_field.u_col,2.976,5.874,+2.898,+97.4%
logic,u_frame.u_col,2.972,5.977,+3.005,+101.1%
logic,u_frame.u_row,2.196,4.194,+1.997,+90.9%
logic,u_field.u_row,2.159,4.257,+2.098,+97.2%
logic,u_frame.u_quant,0.701,1.130,+0.429,+61.2%
logic,u_field.u_quant,0.685,1.119,+0.434,+63.4%
logic,u_frame.u_count,0.399,0.490,+0.090,+22.6%
logic,u_field.u_count,0.396,0.490,+0.094,+23.7%
logic,u_field.u_store,0.092,0.107,+0.015,+16.2%
logic,u_frame.u_store,0.077,0.092,+0.015,+19.5%
logic,u_input,0.076,0.102,+0.026,+33.5%
logic,u_frame.u_rc,0.076,0.096,+0.020,+26.0%
logic,u_field.u_rc,0.074,0.093,+0.020,+26.7%
logic,top,0.061,0.070,+0.009,+14.8%
logic,u_frame.u_reader,0.036,0.040,+0.005,+13.1%
logic,u_field.u_reader,0.034,0.039,+0.005,+14.1%
logic,u_frame,0.022,0.024,+0.002,+10.0%
logic,u_readout,0.021,0.022,+0.000,+1.6%
logic,u_field,0.021,0.023,+0.002,+11.1%
logic,u_frame.u_transpose,0.021,0.023,+0.002,+10.5%
logic,u_frame.u_mb0,0.019,0.026,+0.007,+36.8%
logic,u_frame.u_mb1,0.018,0.020,+0.001,+8.0%
logic,u_field.u_mb1,0.018,0.025,+0.007,+36.4%
logic,u_field.u_mb0,0.018,0.024,+0.006,+30.7%
logic,u_field.u_transpose,0.018,0.019,+0.001,+2.8%
logic,u_frame.u_tr,0.014,0.014,-0.000,-0.0%
logic,u_field.u_tr,0.014,0.014,-0.000,-0.0%
logic,u_decision,0.009,0.012,+0.003,+27.9%
logic,u_frame.u_lv0,0.007,0.007,+0.000,+0.2%
logic,u_frame.u_lv1,0.007,0.007,+0.000,+0.1%
logic,u_field.u_cg_port,0.001,0.001,+0.000,+1.1%
logic,u_frame.u_cg_port,0.001,0.001,+0.000,+1.1%
