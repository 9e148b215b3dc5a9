# Edge, start and end of the span, and the ports in order. The span counts from the south-west corner,
# as a share of the die width on the south edge and of the band height on the west edge.
set PIN_ORDER {
    bottom 0.25 0.48 {col_valid col_data[0:159]}
    bottom 0.52 0.98 {prof_valid prof_data[0:175]}
    left 0.04 0.30 {scan_in[0:7] scan_out[0:7] scan_en test_mode}
    left 0.33 0.42 {rst_core_n rst_cfg_n clk_core clk_cfg}
    left 0.45 0.96 {s_axil_awvalid s_axil_awready s_axil_awaddr[0:11]
                    s_axil_wvalid s_axil_wready s_axil_wdata[0:31] s_axil_wstrb[0:3]
                    s_axil_bvalid s_axil_bready s_axil_bresp[0:1]
                    s_axil_arvalid s_axil_arready s_axil_araddr[0:11]
                    s_axil_rvalid s_axil_rready s_axil_rdata[0:31] s_axil_rresp[0:1]}
}
