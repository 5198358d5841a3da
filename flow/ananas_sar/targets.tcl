set top_layer M7
set utilization_floorplan ""
set aspect_band {1.8 2.2}
set utilization_placed {40 75}
set pin_sides {
  link_* bottom
  mac_* top
  qp_* top
  clk_core left
  pclk left
  div_align left
  apb_* left
  scan_* left
  rst_core_n left
  presetn left
}
set middle_pins {}
set scan_chains 20
set partition sar_channel
set sram_pairs 4
set halo 2
set channel_max 12
