* noise thresholds of receiving pins on clock, reset and scan-enable nets
.lib @MODELS@ @CORNER@
.include @CELLS@
.temp @TEMP@
.param vdd=@VDD@

* supply and constant levels
vsupply vdd 0 {vdd}
vlow low 0 0
vhigh high 0 {vdd}
@PULSES@
vfirst_rise first_rise 0 PWL(0 0 0.3n 0 0.35n {vdd} 0.8n {vdd} 0.85n 0)
vfirst_rise_hold first_rise_hold 0 PWL(0 0 0.3n 0 0.35n {vdd})
vfirst_fall first_fall 0 PWL(0 {vdd} 0.3n {vdd} 0.35n 0 0.8n 0 0.85n {vdd})
vfirst_fall_hold first_fall_hold 0 PWL(0 {vdd} 0.3n {vdd} 0.35n 0)
vstep_up step_up 0 PWL(0 0 1.2n 0 1.25n {vdd})

* receiving pins
xr0_buf_1_a_low noise_low 0 0 vdd vdd o_r0_buf_1_a_low sky130_fd_sc_hd__buf_1
xr1_buf_1_a_high noise_high 0 0 vdd vdd o_r1_buf_1_a_high sky130_fd_sc_hd__buf_1
xr2_buf_2_a_low noise_low 0 0 vdd vdd o_r2_buf_2_a_low sky130_fd_sc_hd__buf_2
xr3_buf_2_a_high noise_high 0 0 vdd vdd o_r3_buf_2_a_high sky130_fd_sc_hd__buf_2
xr4_buf_4_a_low noise_low 0 0 vdd vdd o_r4_buf_4_a_low sky130_fd_sc_hd__buf_4
xr5_buf_4_a_high noise_high 0 0 vdd vdd o_r5_buf_4_a_high sky130_fd_sc_hd__buf_4
xr6_buf_6_a_low noise_low 0 0 vdd vdd o_r6_buf_6_a_low sky130_fd_sc_hd__buf_6
xr7_buf_6_a_high noise_high 0 0 vdd vdd o_r7_buf_6_a_high sky130_fd_sc_hd__buf_6
xr8_buf_8_a_low noise_low 0 0 vdd vdd o_r8_buf_8_a_low sky130_fd_sc_hd__buf_8
xr9_buf_8_a_high noise_high 0 0 vdd vdd o_r9_buf_8_a_high sky130_fd_sc_hd__buf_8
xr10_buf_12_a_low noise_low 0 0 vdd vdd o_r10_buf_12_a_low sky130_fd_sc_hd__buf_12
xr11_buf_12_a_high noise_high 0 0 vdd vdd o_r11_buf_12_a_high sky130_fd_sc_hd__buf_12
xr12_buf_16_a_low noise_low 0 0 vdd vdd o_r12_buf_16_a_low sky130_fd_sc_hd__buf_16
xr13_buf_16_a_high noise_high 0 0 vdd vdd o_r13_buf_16_a_high sky130_fd_sc_hd__buf_16
xr14_bufbuf_16_a_low noise_low 0 0 vdd vdd o_r14_bufbuf_16_a_low sky130_fd_sc_hd__bufbuf_16
xr15_bufbuf_16_a_high noise_high 0 0 vdd vdd o_r15_bufbuf_16_a_high sky130_fd_sc_hd__bufbuf_16
xr16_clkbuf_1_a_low noise_low 0 0 vdd vdd o_r16_clkbuf_1_a_low sky130_fd_sc_hd__clkbuf_1
xr17_clkbuf_1_a_high noise_high 0 0 vdd vdd o_r17_clkbuf_1_a_high sky130_fd_sc_hd__clkbuf_1
xr18_clkbuf_2_a_low noise_low 0 0 vdd vdd o_r18_clkbuf_2_a_low sky130_fd_sc_hd__clkbuf_2
xr19_clkbuf_2_a_high noise_high 0 0 vdd vdd o_r19_clkbuf_2_a_high sky130_fd_sc_hd__clkbuf_2
xr20_clkbuf_4_a_low noise_low 0 0 vdd vdd o_r20_clkbuf_4_a_low sky130_fd_sc_hd__clkbuf_4
xr21_clkbuf_4_a_high noise_high 0 0 vdd vdd o_r21_clkbuf_4_a_high sky130_fd_sc_hd__clkbuf_4
xr22_clkbuf_8_a_low noise_low 0 0 vdd vdd o_r22_clkbuf_8_a_low sky130_fd_sc_hd__clkbuf_8
xr23_clkbuf_8_a_high noise_high 0 0 vdd vdd o_r23_clkbuf_8_a_high sky130_fd_sc_hd__clkbuf_8
xr24_clkbuf_16_a_low noise_low 0 0 vdd vdd o_r24_clkbuf_16_a_low sky130_fd_sc_hd__clkbuf_16
xr25_clkbuf_16_a_high noise_high 0 0 vdd vdd o_r25_clkbuf_16_a_high sky130_fd_sc_hd__clkbuf_16
xr26_inv_1_a_low noise_low 0 0 vdd vdd o_r26_inv_1_a_low sky130_fd_sc_hd__inv_1
xr27_inv_1_a_high noise_high 0 0 vdd vdd o_r27_inv_1_a_high sky130_fd_sc_hd__inv_1
xr28_inv_2_a_low noise_low 0 0 vdd vdd o_r28_inv_2_a_low sky130_fd_sc_hd__inv_2
xr29_inv_2_a_high noise_high 0 0 vdd vdd o_r29_inv_2_a_high sky130_fd_sc_hd__inv_2
xr30_inv_4_a_low noise_low 0 0 vdd vdd o_r30_inv_4_a_low sky130_fd_sc_hd__inv_4
xr31_inv_4_a_high noise_high 0 0 vdd vdd o_r31_inv_4_a_high sky130_fd_sc_hd__inv_4
xr32_inv_6_a_low noise_low 0 0 vdd vdd o_r32_inv_6_a_low sky130_fd_sc_hd__inv_6
xr33_inv_6_a_high noise_high 0 0 vdd vdd o_r33_inv_6_a_high sky130_fd_sc_hd__inv_6
xr34_inv_8_a_low noise_low 0 0 vdd vdd o_r34_inv_8_a_low sky130_fd_sc_hd__inv_8
xr35_inv_8_a_high noise_high 0 0 vdd vdd o_r35_inv_8_a_high sky130_fd_sc_hd__inv_8
xr36_inv_12_a_low noise_low 0 0 vdd vdd o_r36_inv_12_a_low sky130_fd_sc_hd__inv_12
xr37_inv_12_a_high noise_high 0 0 vdd vdd o_r37_inv_12_a_high sky130_fd_sc_hd__inv_12
xr38_clkinv_8_a_low noise_low 0 0 vdd vdd o_r38_clkinv_8_a_low sky130_fd_sc_hd__clkinv_8
xr39_clkinv_8_a_high noise_high 0 0 vdd vdd o_r39_clkinv_8_a_high sky130_fd_sc_hd__clkinv_8
xr40_clkinv_16_a_low noise_low 0 0 vdd vdd o_r40_clkinv_16_a_low sky130_fd_sc_hd__clkinv_16
xr41_clkinv_16_a_high noise_high 0 0 vdd vdd o_r41_clkinv_16_a_high sky130_fd_sc_hd__clkinv_16
xr42_mux2_1_s_low high low noise_low 0 0 vdd vdd o_r42_mux2_1_s_low sky130_fd_sc_hd__mux2_1
xr43_mux2_1_a0_low noise_low high low 0 0 vdd vdd o_r43_mux2_1_a0_low sky130_fd_sc_hd__mux2_1
xr44_mux2_1_a1_low high noise_low high 0 0 vdd vdd o_r44_mux2_1_a1_low sky130_fd_sc_hd__mux2_1
xr45_mux2_1_s_high high low noise_high 0 0 vdd vdd o_r45_mux2_1_s_high sky130_fd_sc_hd__mux2_1
xr46_mux2_1_a0_high noise_high low low 0 0 vdd vdd o_r46_mux2_1_a0_high sky130_fd_sc_hd__mux2_1
xr47_mux2_1_a1_high low noise_high high 0 0 vdd vdd o_r47_mux2_1_a1_high sky130_fd_sc_hd__mux2_1
xr48_mux2_2_s_low high low noise_low 0 0 vdd vdd o_r48_mux2_2_s_low sky130_fd_sc_hd__mux2_2
xr49_mux2_2_a0_low noise_low high low 0 0 vdd vdd o_r49_mux2_2_a0_low sky130_fd_sc_hd__mux2_2
xr50_mux2_2_a1_low high noise_low high 0 0 vdd vdd o_r50_mux2_2_a1_low sky130_fd_sc_hd__mux2_2
xr51_mux2_2_s_high high low noise_high 0 0 vdd vdd o_r51_mux2_2_s_high sky130_fd_sc_hd__mux2_2
xr52_mux2_2_a0_high noise_high low low 0 0 vdd vdd o_r52_mux2_2_a0_high sky130_fd_sc_hd__mux2_2
xr53_mux2_2_a1_high low noise_high high 0 0 vdd vdd o_r53_mux2_2_a1_high sky130_fd_sc_hd__mux2_2
xr54_mux2_4_s_low high low noise_low 0 0 vdd vdd o_r54_mux2_4_s_low sky130_fd_sc_hd__mux2_4
xr55_mux2_4_a0_low noise_low high low 0 0 vdd vdd o_r55_mux2_4_a0_low sky130_fd_sc_hd__mux2_4
xr56_mux2_4_a1_low high noise_low high 0 0 vdd vdd o_r56_mux2_4_a1_low sky130_fd_sc_hd__mux2_4
xr57_mux2_4_s_high high low noise_high 0 0 vdd vdd o_r57_mux2_4_s_high sky130_fd_sc_hd__mux2_4
xr58_mux2_4_a0_high noise_high low low 0 0 vdd vdd o_r58_mux2_4_a0_high sky130_fd_sc_hd__mux2_4
xr59_mux2_4_a1_high low noise_high high 0 0 vdd vdd o_r59_mux2_4_a1_high sky130_fd_sc_hd__mux2_4
xr60_mux2_8_s_low high low noise_low 0 0 vdd vdd o_r60_mux2_8_s_low sky130_fd_sc_hd__mux2_8
xr61_mux2_8_a0_low noise_low high low 0 0 vdd vdd o_r61_mux2_8_a0_low sky130_fd_sc_hd__mux2_8
xr62_mux2_8_a1_low high noise_low high 0 0 vdd vdd o_r62_mux2_8_a1_low sky130_fd_sc_hd__mux2_8
xr63_mux2_8_s_high high low noise_high 0 0 vdd vdd o_r63_mux2_8_s_high sky130_fd_sc_hd__mux2_8
xr64_mux2_8_a0_high noise_high low low 0 0 vdd vdd o_r64_mux2_8_a0_high sky130_fd_sc_hd__mux2_8
xr65_mux2_8_a1_high low noise_high high 0 0 vdd vdd o_r65_mux2_8_a1_high sky130_fd_sc_hd__mux2_8
xr66_mux2i_2_s_low high low noise_low 0 0 vdd vdd o_r66_mux2i_2_s_low sky130_fd_sc_hd__mux2i_2
xr67_mux2i_2_a0_low noise_low high low 0 0 vdd vdd o_r67_mux2i_2_a0_low sky130_fd_sc_hd__mux2i_2
xr68_mux2i_2_a1_low high noise_low high 0 0 vdd vdd o_r68_mux2i_2_a1_low sky130_fd_sc_hd__mux2i_2
xr69_mux2i_2_s_high high low noise_high 0 0 vdd vdd o_r69_mux2i_2_s_high sky130_fd_sc_hd__mux2i_2
xr70_mux2i_2_a0_high noise_high low low 0 0 vdd vdd o_r70_mux2i_2_a0_high sky130_fd_sc_hd__mux2i_2
xr71_mux2i_2_a1_high low noise_high high 0 0 vdd vdd o_r71_mux2i_2_a1_high sky130_fd_sc_hd__mux2i_2
xr72_and2_1_a_low noise_low high 0 0 vdd vdd o_r72_and2_1_a_low sky130_fd_sc_hd__and2_1
xr73_and2_1_a_high noise_high high 0 0 vdd vdd o_r73_and2_1_a_high sky130_fd_sc_hd__and2_1
xr74_and2_1_b_low high noise_low 0 0 vdd vdd o_r74_and2_1_b_low sky130_fd_sc_hd__and2_1
xr75_and2_1_b_high high noise_high 0 0 vdd vdd o_r75_and2_1_b_high sky130_fd_sc_hd__and2_1
xr76_nand2_1_a_low noise_low high 0 0 vdd vdd o_r76_nand2_1_a_low sky130_fd_sc_hd__nand2_1
xr77_nand2_1_a_high noise_high high 0 0 vdd vdd o_r77_nand2_1_a_high sky130_fd_sc_hd__nand2_1
xr78_nand2_1_b_low high noise_low 0 0 vdd vdd o_r78_nand2_1_b_low sky130_fd_sc_hd__nand2_1
xr79_nand2_1_b_high high noise_high 0 0 vdd vdd o_r79_nand2_1_b_high sky130_fd_sc_hd__nand2_1
xr80_nand2_2_a_low noise_low high 0 0 vdd vdd o_r80_nand2_2_a_low sky130_fd_sc_hd__nand2_2
xr81_nand2_2_a_high noise_high high 0 0 vdd vdd o_r81_nand2_2_a_high sky130_fd_sc_hd__nand2_2
xr82_nand2_2_b_low high noise_low 0 0 vdd vdd o_r82_nand2_2_b_low sky130_fd_sc_hd__nand2_2
xr83_nand2_2_b_high high noise_high 0 0 vdd vdd o_r83_nand2_2_b_high sky130_fd_sc_hd__nand2_2
xr84_o21ai_0_b1_low high low noise_low 0 0 vdd vdd o_r84_o21ai_0_b1_low sky130_fd_sc_hd__o21ai_0
xr85_o21ai_0_b1_high high low noise_high 0 0 vdd vdd o_r85_o21ai_0_b1_high sky130_fd_sc_hd__o21ai_0
xr86_o21ai_1_b1_low high low noise_low 0 0 vdd vdd o_r86_o21ai_1_b1_low sky130_fd_sc_hd__o21ai_1
xr87_o21ai_1_b1_high high low noise_high 0 0 vdd vdd o_r87_o21ai_1_b1_high sky130_fd_sc_hd__o21ai_1
xr88_o221a_4_b1_low high low noise_low low high 0 0 vdd vdd o_r88_o221a_4_b1_low sky130_fd_sc_hd__o221a_4
xr89_o221a_4_b1_high high low noise_high low high 0 0 vdd vdd o_r89_o221a_4_b1_high sky130_fd_sc_hd__o221a_4
xr90_sdfxtp_1_clk_low noise_rise_low step_up step_up low 0 0 vdd vdd o_r90_sdfxtp_1_clk_low sky130_fd_sc_hd__sdfxtp_1
xr91_sdfxtp_1_clk_high noise_rise_high step_up step_up low 0 0 vdd vdd o_r91_sdfxtp_1_clk_high sky130_fd_sc_hd__sdfxtp_1
xr92_sdfxtp_1_sce_low clock_rise low high noise_low 0 0 vdd vdd o_r92_sdfxtp_1_sce_low sky130_fd_sc_hd__sdfxtp_1
xr93_sdfxtp_1_sce_high clock_rise high low noise_high 0 0 vdd vdd o_r93_sdfxtp_1_sce_high sky130_fd_sc_hd__sdfxtp_1
xr94_sdfxtp_2_clk_low noise_rise_low step_up step_up low 0 0 vdd vdd o_r94_sdfxtp_2_clk_low sky130_fd_sc_hd__sdfxtp_2
xr95_sdfxtp_2_clk_high noise_rise_high step_up step_up low 0 0 vdd vdd o_r95_sdfxtp_2_clk_high sky130_fd_sc_hd__sdfxtp_2
xr96_sdfxtp_2_sce_low clock_rise low high noise_low 0 0 vdd vdd o_r96_sdfxtp_2_sce_low sky130_fd_sc_hd__sdfxtp_2
xr97_sdfxtp_2_sce_high clock_rise high low noise_high 0 0 vdd vdd o_r97_sdfxtp_2_sce_high sky130_fd_sc_hd__sdfxtp_2
xr98_sdfxtp_4_clk_low noise_rise_low step_up step_up low 0 0 vdd vdd o_r98_sdfxtp_4_clk_low sky130_fd_sc_hd__sdfxtp_4
xr99_sdfxtp_4_clk_high noise_rise_high step_up step_up low 0 0 vdd vdd o_r99_sdfxtp_4_clk_high sky130_fd_sc_hd__sdfxtp_4
xr100_sdfxtp_4_sce_low clock_rise low high noise_low 0 0 vdd vdd o_r100_sdfxtp_4_sce_low sky130_fd_sc_hd__sdfxtp_4
xr101_sdfxtp_4_sce_high clock_rise high low noise_high 0 0 vdd vdd o_r101_sdfxtp_4_sce_high sky130_fd_sc_hd__sdfxtp_4
xr102_sdfrtp_1_clk_low noise_rise_low step_up high step_up low 0 0 vdd vdd o_r102_sdfrtp_1_clk_low sky130_fd_sc_hd__sdfrtp_1
xr103_sdfrtp_1_clk_high noise_rise_high step_up high step_up low 0 0 vdd vdd o_r103_sdfrtp_1_clk_high sky130_fd_sc_hd__sdfrtp_1
xr104_sdfrtp_1_sce_low clock_rise low high high noise_low 0 0 vdd vdd o_r104_sdfrtp_1_sce_low sky130_fd_sc_hd__sdfrtp_1
xr105_sdfrtp_1_sce_high clock_rise high high low noise_high 0 0 vdd vdd o_r105_sdfrtp_1_sce_high sky130_fd_sc_hd__sdfrtp_1
xr106_sdfrtp_1_reset_b_high first_rise high noise_high high low 0 0 vdd vdd o_r106_sdfrtp_1_reset_b_high sky130_fd_sc_hd__sdfrtp_1
xr107_sdfrtp_2_clk_low noise_rise_low step_up high step_up low 0 0 vdd vdd o_r107_sdfrtp_2_clk_low sky130_fd_sc_hd__sdfrtp_2
xr108_sdfrtp_2_clk_high noise_rise_high step_up high step_up low 0 0 vdd vdd o_r108_sdfrtp_2_clk_high sky130_fd_sc_hd__sdfrtp_2
xr109_sdfrtp_2_sce_low clock_rise low high high noise_low 0 0 vdd vdd o_r109_sdfrtp_2_sce_low sky130_fd_sc_hd__sdfrtp_2
xr110_sdfrtp_2_sce_high clock_rise high high low noise_high 0 0 vdd vdd o_r110_sdfrtp_2_sce_high sky130_fd_sc_hd__sdfrtp_2
xr111_sdfrtp_2_reset_b_high first_rise high noise_high high low 0 0 vdd vdd o_r111_sdfrtp_2_reset_b_high sky130_fd_sc_hd__sdfrtp_2
xr112_sdfrtp_4_clk_low noise_rise_low step_up high step_up low 0 0 vdd vdd o_r112_sdfrtp_4_clk_low sky130_fd_sc_hd__sdfrtp_4
xr113_sdfrtp_4_clk_high noise_rise_high step_up high step_up low 0 0 vdd vdd o_r113_sdfrtp_4_clk_high sky130_fd_sc_hd__sdfrtp_4
xr114_sdfrtp_4_sce_low clock_rise low high high noise_low 0 0 vdd vdd o_r114_sdfrtp_4_sce_low sky130_fd_sc_hd__sdfrtp_4
xr115_sdfrtp_4_sce_high clock_rise high high low noise_high 0 0 vdd vdd o_r115_sdfrtp_4_sce_high sky130_fd_sc_hd__sdfrtp_4
xr116_sdfrtp_4_reset_b_high first_rise high noise_high high low 0 0 vdd vdd o_r116_sdfrtp_4_reset_b_high sky130_fd_sc_hd__sdfrtp_4
xr117_sdfstp_1_clk_low noise_rise_low step_up step_up low high 0 0 vdd vdd o_r117_sdfstp_1_clk_low sky130_fd_sc_hd__sdfstp_1
xr118_sdfstp_1_clk_high noise_rise_high step_up step_up low high 0 0 vdd vdd o_r118_sdfstp_1_clk_high sky130_fd_sc_hd__sdfstp_1
xr119_sdfstp_1_sce_low clock_rise low high noise_low high 0 0 vdd vdd o_r119_sdfstp_1_sce_low sky130_fd_sc_hd__sdfstp_1
xr120_sdfstp_1_sce_high clock_rise high low noise_high high 0 0 vdd vdd o_r120_sdfstp_1_sce_high sky130_fd_sc_hd__sdfstp_1
xr121_sdfstp_1_set_b_high first_rise low low low noise_high 0 0 vdd vdd o_r121_sdfstp_1_set_b_high sky130_fd_sc_hd__sdfstp_1
xr122_sdfstp_2_clk_low noise_rise_low step_up step_up low high 0 0 vdd vdd o_r122_sdfstp_2_clk_low sky130_fd_sc_hd__sdfstp_2
xr123_sdfstp_2_clk_high noise_rise_high step_up step_up low high 0 0 vdd vdd o_r123_sdfstp_2_clk_high sky130_fd_sc_hd__sdfstp_2
xr124_sdfstp_2_sce_low clock_rise low high noise_low high 0 0 vdd vdd o_r124_sdfstp_2_sce_low sky130_fd_sc_hd__sdfstp_2
xr125_sdfstp_2_sce_high clock_rise high low noise_high high 0 0 vdd vdd o_r125_sdfstp_2_sce_high sky130_fd_sc_hd__sdfstp_2
xr126_sdfstp_2_set_b_high first_rise low low low noise_high 0 0 vdd vdd o_r126_sdfstp_2_set_b_high sky130_fd_sc_hd__sdfstp_2
xr127_sdfstp_4_clk_low noise_rise_low step_up step_up low high 0 0 vdd vdd o_r127_sdfstp_4_clk_low sky130_fd_sc_hd__sdfstp_4
xr128_sdfstp_4_clk_high noise_rise_high step_up step_up low high 0 0 vdd vdd o_r128_sdfstp_4_clk_high sky130_fd_sc_hd__sdfstp_4
xr129_sdfstp_4_sce_low clock_rise low high noise_low high 0 0 vdd vdd o_r129_sdfstp_4_sce_low sky130_fd_sc_hd__sdfstp_4
xr130_sdfstp_4_sce_high clock_rise high low noise_high high 0 0 vdd vdd o_r130_sdfstp_4_sce_high sky130_fd_sc_hd__sdfstp_4
xr131_sdfstp_4_set_b_high first_rise low low low noise_high 0 0 vdd vdd o_r131_sdfstp_4_set_b_high sky130_fd_sc_hd__sdfstp_4
xr132_sdfrtn_1_clk_n_low noise_fall_low step_up high step_up low 0 0 vdd vdd o_r132_sdfrtn_1_clk_n_low sky130_fd_sc_hd__sdfrtn_1
xr133_sdfrtn_1_clk_n_high noise_fall_high step_up high step_up low 0 0 vdd vdd o_r133_sdfrtn_1_clk_n_high sky130_fd_sc_hd__sdfrtn_1
xr134_sdfrtn_1_sce_low clock_fall low high high noise_low 0 0 vdd vdd o_r134_sdfrtn_1_sce_low sky130_fd_sc_hd__sdfrtn_1
xr135_sdfrtn_1_sce_high clock_fall high high low noise_high 0 0 vdd vdd o_r135_sdfrtn_1_sce_high sky130_fd_sc_hd__sdfrtn_1
xr136_sdfrtn_1_reset_b_high first_fall high noise_high high low 0 0 vdd vdd o_r136_sdfrtn_1_reset_b_high sky130_fd_sc_hd__sdfrtn_1
xr137_sdlclkp_4_clk_low noise_low high low 0 0 vdd vdd o_r137_sdlclkp_4_clk_low sky130_fd_sc_hd__sdlclkp_4
xr138_sdlclkp_4_clk_high noise_rise_high high low 0 0 vdd vdd o_r138_sdlclkp_4_clk_high sky130_fd_sc_hd__sdlclkp_4
xr139_sdlclkp_4_sce_low clock_rise low noise_low 0 0 vdd vdd o_r139_sdlclkp_4_sce_low sky130_fd_sc_hd__sdlclkp_4
xr140_sdlclkp_4_sce_high clock_rise low noise_high 0 0 vdd vdd o_r140_sdlclkp_4_sce_high sky130_fd_sc_hd__sdlclkp_4
xr140_sdlclkp_4_sce_high_quiet clock_rise low high 0 0 vdd vdd o_r140_sdlclkp_4_sce_high_quiet sky130_fd_sc_hd__sdlclkp_4
br140_sdlclkp_4_sce_high d_r140_sdlclkp_4_sce_high 0 v=v(o_r140_sdlclkp_4_sce_high)-v(o_r140_sdlclkp_4_sce_high_quiet)
xr141_bufbuf_8_a_low noise_low 0 0 vdd vdd o_r141_bufbuf_8_a_low sky130_fd_sc_hd__bufbuf_8
xr142_bufbuf_8_a_high noise_high 0 0 vdd vdd o_r142_bufbuf_8_a_high sky130_fd_sc_hd__bufbuf_8
xr143_inv_16_a_low noise_low 0 0 vdd vdd o_r143_inv_16_a_low sky130_fd_sc_hd__inv_16
xr144_inv_16_a_high noise_high 0 0 vdd vdd o_r144_inv_16_a_high sky130_fd_sc_hd__inv_16
xr145_clkinv_1_a_low noise_low 0 0 vdd vdd o_r145_clkinv_1_a_low sky130_fd_sc_hd__clkinv_1
xr146_clkinv_1_a_high noise_high 0 0 vdd vdd o_r146_clkinv_1_a_high sky130_fd_sc_hd__clkinv_1
xr147_clkinv_2_a_low noise_low 0 0 vdd vdd o_r147_clkinv_2_a_low sky130_fd_sc_hd__clkinv_2
xr148_clkinv_2_a_high noise_high 0 0 vdd vdd o_r148_clkinv_2_a_high sky130_fd_sc_hd__clkinv_2
xr149_clkinv_4_a_low noise_low 0 0 vdd vdd o_r149_clkinv_4_a_low sky130_fd_sc_hd__clkinv_4
xr150_clkinv_4_a_high noise_high 0 0 vdd vdd o_r150_clkinv_4_a_high sky130_fd_sc_hd__clkinv_4
xr151_mux2i_1_s_low high low noise_low 0 0 vdd vdd o_r151_mux2i_1_s_low sky130_fd_sc_hd__mux2i_1
xr152_mux2i_1_a0_low noise_low high low 0 0 vdd vdd o_r152_mux2i_1_a0_low sky130_fd_sc_hd__mux2i_1
xr153_mux2i_1_a1_low high noise_low high 0 0 vdd vdd o_r153_mux2i_1_a1_low sky130_fd_sc_hd__mux2i_1
xr154_mux2i_1_s_high high low noise_high 0 0 vdd vdd o_r154_mux2i_1_s_high sky130_fd_sc_hd__mux2i_1
xr155_mux2i_1_a0_high noise_high low low 0 0 vdd vdd o_r155_mux2i_1_a0_high sky130_fd_sc_hd__mux2i_1
xr156_mux2i_1_a1_high low noise_high high 0 0 vdd vdd o_r156_mux2i_1_a1_high sky130_fd_sc_hd__mux2i_1
xr157_mux2i_4_s_low high low noise_low 0 0 vdd vdd o_r157_mux2i_4_s_low sky130_fd_sc_hd__mux2i_4
xr158_mux2i_4_a0_low noise_low high low 0 0 vdd vdd o_r158_mux2i_4_a0_low sky130_fd_sc_hd__mux2i_4
xr159_mux2i_4_a1_low high noise_low high 0 0 vdd vdd o_r159_mux2i_4_a1_low sky130_fd_sc_hd__mux2i_4
xr160_mux2i_4_s_high high low noise_high 0 0 vdd vdd o_r160_mux2i_4_s_high sky130_fd_sc_hd__mux2i_4
xr161_mux2i_4_a0_high noise_high low low 0 0 vdd vdd o_r161_mux2i_4_a0_high sky130_fd_sc_hd__mux2i_4
xr162_mux2i_4_a1_high low noise_high high 0 0 vdd vdd o_r162_mux2i_4_a1_high sky130_fd_sc_hd__mux2i_4
xr163_and2_0_a_low noise_low high 0 0 vdd vdd o_r163_and2_0_a_low sky130_fd_sc_hd__and2_0
xr164_and2_0_a_high noise_high high 0 0 vdd vdd o_r164_and2_0_a_high sky130_fd_sc_hd__and2_0
xr165_and2_0_b_low high noise_low 0 0 vdd vdd o_r165_and2_0_b_low sky130_fd_sc_hd__and2_0
xr166_and2_0_b_high high noise_high 0 0 vdd vdd o_r166_and2_0_b_high sky130_fd_sc_hd__and2_0
xr167_and2_2_a_low noise_low high 0 0 vdd vdd o_r167_and2_2_a_low sky130_fd_sc_hd__and2_2
xr168_and2_2_a_high noise_high high 0 0 vdd vdd o_r168_and2_2_a_high sky130_fd_sc_hd__and2_2
xr169_and2_2_b_low high noise_low 0 0 vdd vdd o_r169_and2_2_b_low sky130_fd_sc_hd__and2_2
xr170_and2_2_b_high high noise_high 0 0 vdd vdd o_r170_and2_2_b_high sky130_fd_sc_hd__and2_2
xr171_and2_4_a_low noise_low high 0 0 vdd vdd o_r171_and2_4_a_low sky130_fd_sc_hd__and2_4
xr172_and2_4_a_high noise_high high 0 0 vdd vdd o_r172_and2_4_a_high sky130_fd_sc_hd__and2_4
xr173_and2_4_b_low high noise_low 0 0 vdd vdd o_r173_and2_4_b_low sky130_fd_sc_hd__and2_4
xr174_and2_4_b_high high noise_high 0 0 vdd vdd o_r174_and2_4_b_high sky130_fd_sc_hd__and2_4
xr175_nand2_4_a_low noise_low high 0 0 vdd vdd o_r175_nand2_4_a_low sky130_fd_sc_hd__nand2_4
xr176_nand2_4_a_high noise_high high 0 0 vdd vdd o_r176_nand2_4_a_high sky130_fd_sc_hd__nand2_4
xr177_nand2_4_b_low high noise_low 0 0 vdd vdd o_r177_nand2_4_b_low sky130_fd_sc_hd__nand2_4
xr178_nand2_4_b_high high noise_high 0 0 vdd vdd o_r178_nand2_4_b_high sky130_fd_sc_hd__nand2_4
xr179_nand2_8_a_low noise_low high 0 0 vdd vdd o_r179_nand2_8_a_low sky130_fd_sc_hd__nand2_8
xr180_nand2_8_a_high noise_high high 0 0 vdd vdd o_r180_nand2_8_a_high sky130_fd_sc_hd__nand2_8
xr181_nand2_8_b_low high noise_low 0 0 vdd vdd o_r181_nand2_8_b_low sky130_fd_sc_hd__nand2_8
xr182_nand2_8_b_high high noise_high 0 0 vdd vdd o_r182_nand2_8_b_high sky130_fd_sc_hd__nand2_8
xr183_o21ai_2_b1_low high low noise_low 0 0 vdd vdd o_r183_o21ai_2_b1_low sky130_fd_sc_hd__o21ai_2
xr184_o21ai_2_b1_high high low noise_high 0 0 vdd vdd o_r184_o21ai_2_b1_high sky130_fd_sc_hd__o21ai_2
xr185_o21ai_4_b1_low high low noise_low 0 0 vdd vdd o_r185_o21ai_4_b1_low sky130_fd_sc_hd__o21ai_4
xr186_o21ai_4_b1_high high low noise_high 0 0 vdd vdd o_r186_o21ai_4_b1_high sky130_fd_sc_hd__o21ai_4
xr187_o221a_1_b1_low high low noise_low low high 0 0 vdd vdd o_r187_o221a_1_b1_low sky130_fd_sc_hd__o221a_1
xr188_o221a_1_b1_high high low noise_high low high 0 0 vdd vdd o_r188_o221a_1_b1_high sky130_fd_sc_hd__o221a_1
xr189_o221a_2_b1_low high low noise_low low high 0 0 vdd vdd o_r189_o221a_2_b1_low sky130_fd_sc_hd__o221a_2
xr190_o221a_2_b1_high high low noise_high low high 0 0 vdd vdd o_r190_o221a_2_b1_high sky130_fd_sc_hd__o221a_2
xr191_sdlclkp_1_clk_low noise_low high low 0 0 vdd vdd o_r191_sdlclkp_1_clk_low sky130_fd_sc_hd__sdlclkp_1
xr192_sdlclkp_1_clk_high noise_rise_high high low 0 0 vdd vdd o_r192_sdlclkp_1_clk_high sky130_fd_sc_hd__sdlclkp_1
xr193_sdlclkp_1_sce_low clock_rise low noise_low 0 0 vdd vdd o_r193_sdlclkp_1_sce_low sky130_fd_sc_hd__sdlclkp_1
xr194_sdlclkp_1_sce_high clock_rise low noise_high 0 0 vdd vdd o_r194_sdlclkp_1_sce_high sky130_fd_sc_hd__sdlclkp_1
xr194_sdlclkp_1_sce_high_quiet clock_rise low high 0 0 vdd vdd o_r194_sdlclkp_1_sce_high_quiet sky130_fd_sc_hd__sdlclkp_1
br194_sdlclkp_1_sce_high d_r194_sdlclkp_1_sce_high 0 v=v(o_r194_sdlclkp_1_sce_high)-v(o_r194_sdlclkp_1_sce_high_quiet)
xr195_sdlclkp_2_clk_low noise_low high low 0 0 vdd vdd o_r195_sdlclkp_2_clk_low sky130_fd_sc_hd__sdlclkp_2
xr196_sdlclkp_2_clk_high noise_rise_high high low 0 0 vdd vdd o_r196_sdlclkp_2_clk_high sky130_fd_sc_hd__sdlclkp_2
xr197_sdlclkp_2_sce_low clock_rise low noise_low 0 0 vdd vdd o_r197_sdlclkp_2_sce_low sky130_fd_sc_hd__sdlclkp_2
xr198_sdlclkp_2_sce_high clock_rise low noise_high 0 0 vdd vdd o_r198_sdlclkp_2_sce_high sky130_fd_sc_hd__sdlclkp_2
xr198_sdlclkp_2_sce_high_quiet clock_rise low high 0 0 vdd vdd o_r198_sdlclkp_2_sce_high_quiet sky130_fd_sc_hd__sdlclkp_2
br198_sdlclkp_2_sce_high d_r198_sdlclkp_2_sce_high 0 v=v(o_r198_sdlclkp_2_sce_high)-v(o_r198_sdlclkp_2_sce_high_quiet)

* an output that passes half the supply, or a register output that leaves its rail by 0.1 vdd, is an upset
xr199_o221a_1_a1_low noise_low low high low high 0 0 vdd vdd o_r199_o221a_1_a1_low sky130_fd_sc_hd__o221a_1
xr200_o221a_1_a1_high noise_high low high low high 0 0 vdd vdd o_r200_o221a_1_a1_high sky130_fd_sc_hd__o221a_1
xr201_o221a_2_a1_low noise_low low high low high 0 0 vdd vdd o_r201_o221a_2_a1_low sky130_fd_sc_hd__o221a_2
xr202_o221a_2_a1_high noise_high low high low high 0 0 vdd vdd o_r202_o221a_2_a1_high sky130_fd_sc_hd__o221a_2
xr203_o221a_4_a1_low noise_low low high low high 0 0 vdd vdd o_r203_o221a_4_a1_low sky130_fd_sc_hd__o221a_4
xr204_o221a_4_a1_high noise_high low high low high 0 0 vdd vdd o_r204_o221a_4_a1_high sky130_fd_sc_hd__o221a_4
xr205_dlygate4sd1_1_a_low noise_low 0 0 vdd vdd o_r205_dlygate4sd1_1_a_low sky130_fd_sc_hd__dlygate4sd1_1
xr206_dlygate4sd1_1_a_high noise_high 0 0 vdd vdd o_r206_dlygate4sd1_1_a_high sky130_fd_sc_hd__dlygate4sd1_1
xr207_dlygate4sd2_1_a_low noise_low 0 0 vdd vdd o_r207_dlygate4sd2_1_a_low sky130_fd_sc_hd__dlygate4sd2_1
xr208_dlygate4sd2_1_a_high noise_high 0 0 vdd vdd o_r208_dlygate4sd2_1_a_high sky130_fd_sc_hd__dlygate4sd2_1
xr209_clkdlybuf4s25_1_a_low noise_low 0 0 vdd vdd o_r209_clkdlybuf4s25_1_a_low sky130_fd_sc_hd__clkdlybuf4s25_1
xr210_clkdlybuf4s25_1_a_high noise_high 0 0 vdd vdd o_r210_clkdlybuf4s25_1_a_high sky130_fd_sc_hd__clkdlybuf4s25_1
xr211_clkdlybuf4s25_2_a_low noise_low 0 0 vdd vdd o_r211_clkdlybuf4s25_2_a_low sky130_fd_sc_hd__clkdlybuf4s25_2
xr212_clkdlybuf4s25_2_a_high noise_high 0 0 vdd vdd o_r212_clkdlybuf4s25_2_a_high sky130_fd_sc_hd__clkdlybuf4s25_2
xr213_clkdlybuf4s50_1_a_low noise_low 0 0 vdd vdd o_r213_clkdlybuf4s50_1_a_low sky130_fd_sc_hd__clkdlybuf4s50_1
xr214_clkdlybuf4s50_1_a_high noise_high 0 0 vdd vdd o_r214_clkdlybuf4s50_1_a_high sky130_fd_sc_hd__clkdlybuf4s50_1
xr215_clkdlybuf4s50_2_a_low noise_low 0 0 vdd vdd o_r215_clkdlybuf4s50_2_a_low sky130_fd_sc_hd__clkdlybuf4s50_2
xr216_clkdlybuf4s50_2_a_high noise_high 0 0 vdd vdd o_r216_clkdlybuf4s50_2_a_high sky130_fd_sc_hd__clkdlybuf4s50_2
xr217_o221a_1_a2_low low noise_low high low high 0 0 vdd vdd o_r217_o221a_1_a2_low sky130_fd_sc_hd__o221a_1
xr218_o221a_1_a2_high low noise_high high low high 0 0 vdd vdd o_r218_o221a_1_a2_high sky130_fd_sc_hd__o221a_1
xr219_o221a_1_b2_low high low low noise_low high 0 0 vdd vdd o_r219_o221a_1_b2_low sky130_fd_sc_hd__o221a_1
xr220_o221a_1_b2_high high low low noise_high high 0 0 vdd vdd o_r220_o221a_1_b2_high sky130_fd_sc_hd__o221a_1
xr221_o221a_1_c1_low high low high low noise_low 0 0 vdd vdd o_r221_o221a_1_c1_low sky130_fd_sc_hd__o221a_1
xr222_o221a_1_c1_high high low high low noise_high 0 0 vdd vdd o_r222_o221a_1_c1_high sky130_fd_sc_hd__o221a_1
xr223_o221a_2_a2_low low noise_low high low high 0 0 vdd vdd o_r223_o221a_2_a2_low sky130_fd_sc_hd__o221a_2
xr224_o221a_2_a2_high low noise_high high low high 0 0 vdd vdd o_r224_o221a_2_a2_high sky130_fd_sc_hd__o221a_2
xr225_o221a_2_b2_low high low low noise_low high 0 0 vdd vdd o_r225_o221a_2_b2_low sky130_fd_sc_hd__o221a_2
xr226_o221a_2_b2_high high low low noise_high high 0 0 vdd vdd o_r226_o221a_2_b2_high sky130_fd_sc_hd__o221a_2
xr227_o221a_2_c1_low high low high low noise_low 0 0 vdd vdd o_r227_o221a_2_c1_low sky130_fd_sc_hd__o221a_2
xr228_o221a_2_c1_high high low high low noise_high 0 0 vdd vdd o_r228_o221a_2_c1_high sky130_fd_sc_hd__o221a_2
xr229_o221a_4_a2_low low noise_low high low high 0 0 vdd vdd o_r229_o221a_4_a2_low sky130_fd_sc_hd__o221a_4
xr230_o221a_4_a2_high low noise_high high low high 0 0 vdd vdd o_r230_o221a_4_a2_high sky130_fd_sc_hd__o221a_4
xr231_o221a_4_b2_low high low low noise_low high 0 0 vdd vdd o_r231_o221a_4_b2_low sky130_fd_sc_hd__o221a_4
xr232_o221a_4_b2_high high low low noise_high high 0 0 vdd vdd o_r232_o221a_4_b2_high sky130_fd_sc_hd__o221a_4
xr233_o221a_4_c1_low high low high low noise_low 0 0 vdd vdd o_r233_o221a_4_c1_low sky130_fd_sc_hd__o221a_4
xr234_o221a_4_c1_high high low high low noise_high 0 0 vdd vdd o_r234_o221a_4_c1_high sky130_fd_sc_hd__o221a_4
@TRAN@
.meas tran r0_buf_1_a_low when v(o_r0_buf_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r1_buf_1_a_high when v(o_r1_buf_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r2_buf_2_a_low when v(o_r2_buf_2_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r3_buf_2_a_high when v(o_r3_buf_2_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r4_buf_4_a_low when v(o_r4_buf_4_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r5_buf_4_a_high when v(o_r5_buf_4_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r6_buf_6_a_low when v(o_r6_buf_6_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r7_buf_6_a_high when v(o_r7_buf_6_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r8_buf_8_a_low when v(o_r8_buf_8_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r9_buf_8_a_high when v(o_r9_buf_8_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r10_buf_12_a_low when v(o_r10_buf_12_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r11_buf_12_a_high when v(o_r11_buf_12_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r12_buf_16_a_low when v(o_r12_buf_16_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r13_buf_16_a_high when v(o_r13_buf_16_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r14_bufbuf_16_a_low when v(o_r14_bufbuf_16_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r15_bufbuf_16_a_high when v(o_r15_bufbuf_16_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r16_clkbuf_1_a_low when v(o_r16_clkbuf_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r17_clkbuf_1_a_high when v(o_r17_clkbuf_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r18_clkbuf_2_a_low when v(o_r18_clkbuf_2_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r19_clkbuf_2_a_high when v(o_r19_clkbuf_2_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r20_clkbuf_4_a_low when v(o_r20_clkbuf_4_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r21_clkbuf_4_a_high when v(o_r21_clkbuf_4_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r22_clkbuf_8_a_low when v(o_r22_clkbuf_8_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r23_clkbuf_8_a_high when v(o_r23_clkbuf_8_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r24_clkbuf_16_a_low when v(o_r24_clkbuf_16_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r25_clkbuf_16_a_high when v(o_r25_clkbuf_16_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r26_inv_1_a_low when v(o_r26_inv_1_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r27_inv_1_a_high when v(o_r27_inv_1_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r28_inv_2_a_low when v(o_r28_inv_2_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r29_inv_2_a_high when v(o_r29_inv_2_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r30_inv_4_a_low when v(o_r30_inv_4_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r31_inv_4_a_high when v(o_r31_inv_4_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r32_inv_6_a_low when v(o_r32_inv_6_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r33_inv_6_a_high when v(o_r33_inv_6_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r34_inv_8_a_low when v(o_r34_inv_8_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r35_inv_8_a_high when v(o_r35_inv_8_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r36_inv_12_a_low when v(o_r36_inv_12_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r37_inv_12_a_high when v(o_r37_inv_12_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r38_clkinv_8_a_low when v(o_r38_clkinv_8_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r39_clkinv_8_a_high when v(o_r39_clkinv_8_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r40_clkinv_16_a_low when v(o_r40_clkinv_16_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r41_clkinv_16_a_high when v(o_r41_clkinv_16_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r42_mux2_1_s_low when v(o_r42_mux2_1_s_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r43_mux2_1_a0_low when v(o_r43_mux2_1_a0_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r44_mux2_1_a1_low when v(o_r44_mux2_1_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r45_mux2_1_s_high when v(o_r45_mux2_1_s_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r46_mux2_1_a0_high when v(o_r46_mux2_1_a0_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r47_mux2_1_a1_high when v(o_r47_mux2_1_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r48_mux2_2_s_low when v(o_r48_mux2_2_s_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r49_mux2_2_a0_low when v(o_r49_mux2_2_a0_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r50_mux2_2_a1_low when v(o_r50_mux2_2_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r51_mux2_2_s_high when v(o_r51_mux2_2_s_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r52_mux2_2_a0_high when v(o_r52_mux2_2_a0_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r53_mux2_2_a1_high when v(o_r53_mux2_2_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r54_mux2_4_s_low when v(o_r54_mux2_4_s_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r55_mux2_4_a0_low when v(o_r55_mux2_4_a0_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r56_mux2_4_a1_low when v(o_r56_mux2_4_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r57_mux2_4_s_high when v(o_r57_mux2_4_s_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r58_mux2_4_a0_high when v(o_r58_mux2_4_a0_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r59_mux2_4_a1_high when v(o_r59_mux2_4_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r60_mux2_8_s_low when v(o_r60_mux2_8_s_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r61_mux2_8_a0_low when v(o_r61_mux2_8_a0_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r62_mux2_8_a1_low when v(o_r62_mux2_8_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r63_mux2_8_s_high when v(o_r63_mux2_8_s_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r64_mux2_8_a0_high when v(o_r64_mux2_8_a0_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r65_mux2_8_a1_high when v(o_r65_mux2_8_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r66_mux2i_2_s_low when v(o_r66_mux2i_2_s_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r67_mux2i_2_a0_low when v(o_r67_mux2i_2_a0_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r68_mux2i_2_a1_low when v(o_r68_mux2i_2_a1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r69_mux2i_2_s_high when v(o_r69_mux2i_2_s_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r70_mux2i_2_a0_high when v(o_r70_mux2i_2_a0_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r71_mux2i_2_a1_high when v(o_r71_mux2i_2_a1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r72_and2_1_a_low when v(o_r72_and2_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r73_and2_1_a_high when v(o_r73_and2_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r74_and2_1_b_low when v(o_r74_and2_1_b_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r75_and2_1_b_high when v(o_r75_and2_1_b_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r76_nand2_1_a_low when v(o_r76_nand2_1_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r77_nand2_1_a_high when v(o_r77_nand2_1_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r78_nand2_1_b_low when v(o_r78_nand2_1_b_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r79_nand2_1_b_high when v(o_r79_nand2_1_b_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r80_nand2_2_a_low when v(o_r80_nand2_2_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r81_nand2_2_a_high when v(o_r81_nand2_2_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r82_nand2_2_b_low when v(o_r82_nand2_2_b_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r83_nand2_2_b_high when v(o_r83_nand2_2_b_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r84_o21ai_0_b1_low when v(o_r84_o21ai_0_b1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r85_o21ai_0_b1_high when v(o_r85_o21ai_0_b1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r86_o21ai_1_b1_low when v(o_r86_o21ai_1_b1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r87_o21ai_1_b1_high when v(o_r87_o21ai_1_b1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r88_o221a_4_b1_low when v(o_r88_o221a_4_b1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r89_o221a_4_b1_high when v(o_r89_o221a_4_b1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r90_sdfxtp_1_clk_low when v(o_r90_sdfxtp_1_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r91_sdfxtp_1_clk_high when v(o_r91_sdfxtp_1_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r92_sdfxtp_1_sce_low when v(o_r92_sdfxtp_1_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r93_sdfxtp_1_sce_high when v(o_r93_sdfxtp_1_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r94_sdfxtp_2_clk_low when v(o_r94_sdfxtp_2_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r95_sdfxtp_2_clk_high when v(o_r95_sdfxtp_2_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r96_sdfxtp_2_sce_low when v(o_r96_sdfxtp_2_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r97_sdfxtp_2_sce_high when v(o_r97_sdfxtp_2_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r98_sdfxtp_4_clk_low when v(o_r98_sdfxtp_4_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r99_sdfxtp_4_clk_high when v(o_r99_sdfxtp_4_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r100_sdfxtp_4_sce_low when v(o_r100_sdfxtp_4_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r101_sdfxtp_4_sce_high when v(o_r101_sdfxtp_4_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r102_sdfrtp_1_clk_low when v(o_r102_sdfrtp_1_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r103_sdfrtp_1_clk_high when v(o_r103_sdfrtp_1_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r104_sdfrtp_1_sce_low when v(o_r104_sdfrtp_1_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r105_sdfrtp_1_sce_high when v(o_r105_sdfrtp_1_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r106_sdfrtp_1_reset_b_high when v(o_r106_sdfrtp_1_reset_b_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r107_sdfrtp_2_clk_low when v(o_r107_sdfrtp_2_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r108_sdfrtp_2_clk_high when v(o_r108_sdfrtp_2_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r109_sdfrtp_2_sce_low when v(o_r109_sdfrtp_2_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r110_sdfrtp_2_sce_high when v(o_r110_sdfrtp_2_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r111_sdfrtp_2_reset_b_high when v(o_r111_sdfrtp_2_reset_b_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r112_sdfrtp_4_clk_low when v(o_r112_sdfrtp_4_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r113_sdfrtp_4_clk_high when v(o_r113_sdfrtp_4_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r114_sdfrtp_4_sce_low when v(o_r114_sdfrtp_4_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r115_sdfrtp_4_sce_high when v(o_r115_sdfrtp_4_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r116_sdfrtp_4_reset_b_high when v(o_r116_sdfrtp_4_reset_b_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r117_sdfstp_1_clk_low when v(o_r117_sdfstp_1_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r118_sdfstp_1_clk_high when v(o_r118_sdfstp_1_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r119_sdfstp_1_sce_low when v(o_r119_sdfstp_1_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r120_sdfstp_1_sce_high when v(o_r120_sdfstp_1_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r121_sdfstp_1_set_b_high when v(o_r121_sdfstp_1_set_b_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r122_sdfstp_2_clk_low when v(o_r122_sdfstp_2_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r123_sdfstp_2_clk_high when v(o_r123_sdfstp_2_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r124_sdfstp_2_sce_low when v(o_r124_sdfstp_2_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r125_sdfstp_2_sce_high when v(o_r125_sdfstp_2_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r126_sdfstp_2_set_b_high when v(o_r126_sdfstp_2_set_b_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r127_sdfstp_4_clk_low when v(o_r127_sdfstp_4_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r128_sdfstp_4_clk_high when v(o_r128_sdfstp_4_clk_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r129_sdfstp_4_sce_low when v(o_r129_sdfstp_4_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r130_sdfstp_4_sce_high when v(o_r130_sdfstp_4_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r131_sdfstp_4_set_b_high when v(o_r131_sdfstp_4_set_b_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r132_sdfrtn_1_clk_n_low when v(o_r132_sdfrtn_1_clk_n_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r133_sdfrtn_1_clk_n_high when v(o_r133_sdfrtn_1_clk_n_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r134_sdfrtn_1_sce_low when v(o_r134_sdfrtn_1_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r135_sdfrtn_1_sce_high when v(o_r135_sdfrtn_1_sce_high)={vdd*0.1} rise=1 from=1.5n
.meas tran r136_sdfrtn_1_reset_b_high when v(o_r136_sdfrtn_1_reset_b_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r137_sdlclkp_4_clk_low when v(o_r137_sdlclkp_4_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r138_sdlclkp_4_clk_high when v(o_r138_sdlclkp_4_clk_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r139_sdlclkp_4_sce_low when v(o_r139_sdlclkp_4_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r140_sdlclkp_4_sce_high when v(d_r140_sdlclkp_4_sce_high)={-vdd*0.1} cross=1 from=1.5n
.meas tran r141_bufbuf_8_a_low when v(o_r141_bufbuf_8_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r142_bufbuf_8_a_high when v(o_r142_bufbuf_8_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r143_inv_16_a_low when v(o_r143_inv_16_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r144_inv_16_a_high when v(o_r144_inv_16_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r145_clkinv_1_a_low when v(o_r145_clkinv_1_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r146_clkinv_1_a_high when v(o_r146_clkinv_1_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r147_clkinv_2_a_low when v(o_r147_clkinv_2_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r148_clkinv_2_a_high when v(o_r148_clkinv_2_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r149_clkinv_4_a_low when v(o_r149_clkinv_4_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r150_clkinv_4_a_high when v(o_r150_clkinv_4_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r151_mux2i_1_s_low when v(o_r151_mux2i_1_s_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r152_mux2i_1_a0_low when v(o_r152_mux2i_1_a0_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r153_mux2i_1_a1_low when v(o_r153_mux2i_1_a1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r154_mux2i_1_s_high when v(o_r154_mux2i_1_s_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r155_mux2i_1_a0_high when v(o_r155_mux2i_1_a0_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r156_mux2i_1_a1_high when v(o_r156_mux2i_1_a1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r157_mux2i_4_s_low when v(o_r157_mux2i_4_s_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r158_mux2i_4_a0_low when v(o_r158_mux2i_4_a0_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r159_mux2i_4_a1_low when v(o_r159_mux2i_4_a1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r160_mux2i_4_s_high when v(o_r160_mux2i_4_s_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r161_mux2i_4_a0_high when v(o_r161_mux2i_4_a0_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r162_mux2i_4_a1_high when v(o_r162_mux2i_4_a1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r163_and2_0_a_low when v(o_r163_and2_0_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r164_and2_0_a_high when v(o_r164_and2_0_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r165_and2_0_b_low when v(o_r165_and2_0_b_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r166_and2_0_b_high when v(o_r166_and2_0_b_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r167_and2_2_a_low when v(o_r167_and2_2_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r168_and2_2_a_high when v(o_r168_and2_2_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r169_and2_2_b_low when v(o_r169_and2_2_b_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r170_and2_2_b_high when v(o_r170_and2_2_b_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r171_and2_4_a_low when v(o_r171_and2_4_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r172_and2_4_a_high when v(o_r172_and2_4_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r173_and2_4_b_low when v(o_r173_and2_4_b_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r174_and2_4_b_high when v(o_r174_and2_4_b_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r175_nand2_4_a_low when v(o_r175_nand2_4_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r176_nand2_4_a_high when v(o_r176_nand2_4_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r177_nand2_4_b_low when v(o_r177_nand2_4_b_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r178_nand2_4_b_high when v(o_r178_nand2_4_b_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r179_nand2_8_a_low when v(o_r179_nand2_8_a_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r180_nand2_8_a_high when v(o_r180_nand2_8_a_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r181_nand2_8_b_low when v(o_r181_nand2_8_b_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r182_nand2_8_b_high when v(o_r182_nand2_8_b_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r183_o21ai_2_b1_low when v(o_r183_o21ai_2_b1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r184_o21ai_2_b1_high when v(o_r184_o21ai_2_b1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r185_o21ai_4_b1_low when v(o_r185_o21ai_4_b1_low)={vdd*0.5} fall=1 from=1.5n
.meas tran r186_o21ai_4_b1_high when v(o_r186_o21ai_4_b1_high)={vdd*0.5} rise=1 from=1.5n
.meas tran r187_o221a_1_b1_low when v(o_r187_o221a_1_b1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r188_o221a_1_b1_high when v(o_r188_o221a_1_b1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r189_o221a_2_b1_low when v(o_r189_o221a_2_b1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r190_o221a_2_b1_high when v(o_r190_o221a_2_b1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r191_sdlclkp_1_clk_low when v(o_r191_sdlclkp_1_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r192_sdlclkp_1_clk_high when v(o_r192_sdlclkp_1_clk_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r193_sdlclkp_1_sce_low when v(o_r193_sdlclkp_1_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r194_sdlclkp_1_sce_high when v(d_r194_sdlclkp_1_sce_high)={-vdd*0.1} cross=1 from=1.5n
.meas tran r195_sdlclkp_2_clk_low when v(o_r195_sdlclkp_2_clk_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r196_sdlclkp_2_clk_high when v(o_r196_sdlclkp_2_clk_high)={vdd*0.9} fall=1 from=1.5n
.meas tran r197_sdlclkp_2_sce_low when v(o_r197_sdlclkp_2_sce_low)={vdd*0.1} rise=1 from=1.5n
.meas tran r198_sdlclkp_2_sce_high when v(d_r198_sdlclkp_2_sce_high)={-vdd*0.1} cross=1 from=1.5n
.meas tran r199_o221a_1_a1_low when v(o_r199_o221a_1_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r200_o221a_1_a1_high when v(o_r200_o221a_1_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r201_o221a_2_a1_low when v(o_r201_o221a_2_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r202_o221a_2_a1_high when v(o_r202_o221a_2_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r203_o221a_4_a1_low when v(o_r203_o221a_4_a1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r204_o221a_4_a1_high when v(o_r204_o221a_4_a1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r205_dlygate4sd1_1_a_low when v(o_r205_dlygate4sd1_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r206_dlygate4sd1_1_a_high when v(o_r206_dlygate4sd1_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r207_dlygate4sd2_1_a_low when v(o_r207_dlygate4sd2_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r208_dlygate4sd2_1_a_high when v(o_r208_dlygate4sd2_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r209_clkdlybuf4s25_1_a_low when v(o_r209_clkdlybuf4s25_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r210_clkdlybuf4s25_1_a_high when v(o_r210_clkdlybuf4s25_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r211_clkdlybuf4s25_2_a_low when v(o_r211_clkdlybuf4s25_2_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r212_clkdlybuf4s25_2_a_high when v(o_r212_clkdlybuf4s25_2_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r213_clkdlybuf4s50_1_a_low when v(o_r213_clkdlybuf4s50_1_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r214_clkdlybuf4s50_1_a_high when v(o_r214_clkdlybuf4s50_1_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r215_clkdlybuf4s50_2_a_low when v(o_r215_clkdlybuf4s50_2_a_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r216_clkdlybuf4s50_2_a_high when v(o_r216_clkdlybuf4s50_2_a_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r217_o221a_1_a2_low when v(o_r217_o221a_1_a2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r218_o221a_1_a2_high when v(o_r218_o221a_1_a2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r219_o221a_1_b2_low when v(o_r219_o221a_1_b2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r220_o221a_1_b2_high when v(o_r220_o221a_1_b2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r221_o221a_1_c1_low when v(o_r221_o221a_1_c1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r222_o221a_1_c1_high when v(o_r222_o221a_1_c1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r223_o221a_2_a2_low when v(o_r223_o221a_2_a2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r224_o221a_2_a2_high when v(o_r224_o221a_2_a2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r225_o221a_2_b2_low when v(o_r225_o221a_2_b2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r226_o221a_2_b2_high when v(o_r226_o221a_2_b2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r227_o221a_2_c1_low when v(o_r227_o221a_2_c1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r228_o221a_2_c1_high when v(o_r228_o221a_2_c1_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r229_o221a_4_a2_low when v(o_r229_o221a_4_a2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r230_o221a_4_a2_high when v(o_r230_o221a_4_a2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r231_o221a_4_b2_low when v(o_r231_o221a_4_b2_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r232_o221a_4_b2_high when v(o_r232_o221a_4_b2_high)={vdd*0.5} fall=1 from=1.5n
.meas tran r233_o221a_4_c1_low when v(o_r233_o221a_4_c1_low)={vdd*0.5} rise=1 from=1.5n
.meas tran r234_o221a_4_c1_high when v(o_r234_o221a_4_c1_high)={vdd*0.5} fall=1 from=1.5n
.end
