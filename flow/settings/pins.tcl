# north edge, west to east
set north_ports {
    ret0_valid ret0_type ret0_size ret0_pc ret0_addr ret0_data
    ret1_valid ret1_type ret1_size ret1_pc ret1_addr ret1_data
    ret2_valid ret2_type ret2_size ret2_pc ret2_addr ret2_data
    ret3_valid ret3_type ret3_size ret3_pc ret3_addr ret3_data
    ret4_valid ret4_type ret4_size ret4_pc ret4_addr ret4_data
    ret5_valid ret5_type ret5_size ret5_pc ret5_addr ret5_data
    ret6_valid ret6_type ret6_size ret6_pc ret6_addr ret6_data
    ret7_valid ret7_type ret7_size ret7_pc ret7_addr ret7_data
    trace_valid trace_data trace_ready
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
    ahb_hmastlock ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp
}
set north_layers {M5 M7}

# south edge, west to east; core_clk goes in the middle
set south_ports {
    scan_in scan_clk scan_mode scan_en core_rst_n
    core_clk
    div_sync trace_rst_n dbg_rst_n scan_out
}
set south_layer M5
set south_pitch 1.08

# pin shapes
set pin_length 0.384
