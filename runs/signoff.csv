name,figure,value
lra_tile,bench_cycles_per_token,512
lra_tile,bench_cycles_per_token_r8,256
lra_tile,cell_area_um2,10157.3
lra_tile,core_area_um2,33760.7
lra_tile,die_area_um2,34581.2
lra_tile,excepted_endpoints,4
lra_tile,exceptions,4
lra_tile,hold_slack_ns,0.004746
lra_tile,logic_power_mw,32.4503
lra_tile,max_delays_ns,0.937
lra_tile,period_ns,0.937
lra_tile,power_mw,94.6474
lra_tile,setup_slack_ns,0.004789
lra_tile,synth_cells,68533
lra_tile,timed_endpoints,59043
lra_tile,wire_length_um,619164
lra_tile_base_frame,bench_cycles_per_token,512
lra_tile_base_frame,bench_cycles_per_token_r8,256
lra_tile_base_frame,cell_area_um2,10160.7
lra_tile_base_frame,core_area_um2,33760.7
lra_tile_base_frame,die_area_um2,34581.2
lra_tile_base_frame,excepted_endpoints,4
lra_tile_base_frame,exceptions,4
lra_tile_base_frame,hold_slack_ns,0.00426
lra_tile_base_frame,max_delays_ns,0.937
lra_tile_base_frame,period_ns,0.937
lra_tile_base_frame,power_mw,94.6551
lra_tile_base_frame,setup_slack_ns,0.006006
lra_tile_base_frame,synth_cells,68583
lra_tile_base_frame,timed_endpoints,59063
lra_tile_base_frame,wire_length_um,619495
lra_tile_reset_fill,bench_cycles_per_token,512
lra_tile_reset_fill,bench_cycles_per_token_r8,256
lra_tile_reset_fill,cell_area_um2,10164.6
lra_tile_reset_fill,core_area_um2,33760.7
lra_tile_reset_fill,die_area_um2,34581.2
lra_tile_reset_fill,excepted_endpoints,4
lra_tile_reset_fill,exceptions,4
lra_tile_reset_fill,hold_slack_ns,0.004425
lra_tile_reset_fill,max_delays_ns,0.937
lra_tile_reset_fill,period_ns,0.937
lra_tile_reset_fill,power_mw,94.6592
lra_tile_reset_fill,setup_slack_ns,0.005328
lra_tile_reset_fill,synth_cells,68576
lra_tile_reset_fill,timed_endpoints,59063
lra_tile_reset_fill,wire_length_um,620452
