# The ECO's tap table with the ROT_PRE index decode claimed at 0x009
set eco_taps {
  accept_aligned   _00407_                     {{u_register_file.active} & {axi_arvalid} & ~{net6037} & ~{axi_araddr[1]} & ~{axi_araddr[0]}}
  index_rot_pre    _00426_                     {{axi_araddr[11:2]} == 0x009}
  index_rot_post   _00441_                     {{axi_araddr[11:2]} == 0x00A}
  select_id        _00653_                     {{u_register_file.active} & {axi_arvalid} & ~{net6037} & {axi_araddr[11:0]} == 0x000}
  log_done_pre     u_meter_pre.log_done        {}
  log_done_post    u_meter_post.log_done       {}
  window_pre       u_meter_pre.window_ended    {}
  window_post      u_meter_post.window_ended   {}
  rdata30_old      _00716_                     {}
  rdata0_old       _00472_                     {}
  rdata1_old       _00510_                     {}
}
