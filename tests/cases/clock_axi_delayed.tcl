# four more buffers at the root of axi_clk, which pull its tree away from core_clk's
set block [ord::get_db_block]
for {set index 0} {$index < 4} {incr index} {
  set net [[$block findBTerm axi_clk] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name axi_clk_extra_$index -net_name axi_clk_extra_$index -location {3 90}
}
