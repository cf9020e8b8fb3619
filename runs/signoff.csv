name,figure,value
vblk_xlat,bench_cycles_per_request,3.405
vblk_xlat,bench_used_ring_latency_cycles,7
vblk_xlat,cell_area_um2,10549.2
vblk_xlat,core_area_um2,32690.6
vblk_xlat,die_area_um2,34631.8
vblk_xlat,excepted_endpoints,2764
vblk_xlat,exceptions,18
vblk_xlat,hold_slack_ns,0.008557
vblk_xlat,max_delays_ns,1.111
vblk_xlat,period_ns,1.111
vblk_xlat,power_mw,52.3348
vblk_xlat,setup_slack_ns,0.110963
vblk_xlat,synth_cells,41703
vblk_xlat,timed_endpoints,83594
vblk_xlat,wire_length_um,586491
