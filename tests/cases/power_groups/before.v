module mvr (clk_core,
    clk_fabric,
    scan_en,
    running);
 input clk_core;
 input clk_fabric;
 input scan_en;
 input running;

 wire clknet_0_clk_core;
 wire clknet_leaf_0_clk_core;
 wire clknet_leaf_1_u_lane_0__0916_;
 wire packer_clock;
 wire sram_clock;
 wire \u_lane_0._0916_ ;

 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_buf_8 clkbuf_leaf_0_clk_core (.A(clknet_0_clk_core),
    .X(clknet_leaf_0_clk_core));
 sg13g2_slgcp_1 \u_lane_0.u_lane_gate.u_cell  (.CLK(clknet_leaf_0_clk_core),
    .GATE(running),
    .SCE(scan_en),
    .GCLK(\u_lane_0._0916_ ));
 sg13g2_buf_4 clkbuf_leaf_1_u_lane_0__0916_ (.A(\u_lane_0._0916_ ),
    .X(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_buf_4 sram_clock_leaf_0_pin (.A(clknet_0_clk_core),
    .X(sram_clock));
 sg13g2_buf_1 rebuffer12 (.A(clknet_leaf_0_clk_core),
    .X(packer_clock));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_lane_0.u_window.u_sram_0.u_macro  (.A_CLK(sram_clock),
    .A_DLY(running),
    .A_ADDR({running,
    running}));
 sg13g2_sdfrbpq_1 \u_lane_0.u_datapath.row_level[0][0][3]$_DFF_P_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.u_datapath.tag_late[2]$_DFF_P_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.u_datapath.digits[7]$_DFF_P_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.u_datapath.valid[5]$_DFF_PN0_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.u_window.captured[2][9]$_DFF_P_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.u_control.in_patch[12]$_DFF_P_  (.CLK(clknet_leaf_1_u_lane_0__0916_));
 sg13g2_sdfrbpq_1 \u_lane_0.record_sent$_DFF_PN0_  (.CLK(clknet_leaf_0_clk_core));
 sg13g2_sdfrbpq_1 \u_ingest.u_ref_skid.out_data[3]$_DFF_P_  (.CLK(clknet_leaf_0_clk_core));
 sg13g2_sdfrbpq_1 \u_line_store.read_data[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk_core));
 sg13g2_sdfrbpq_1 \u_packer.g_lane[0].u_queue.g_entry[1].value[5]$_DFF_P_  (.CLK(packer_clock));
 sg13g2_sdfrbpq_1 \u_reset_sync.stages[0]$_DFF_PN0_  (.CLK(clknet_leaf_0_clk_core));
 sg13g2_sdfrbpq_2 \u_pass_through.eastbound[0][4]$_DFF_P_  (.CLK(clk_fabric));
endmodule
