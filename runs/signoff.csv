name,figure,value
vblk_xlat,bench_cycles_per_request,3.405
vblk_xlat,bench_used_ring_latency_cycles,7
vblk_xlat,cell_area_um2,10618.3
vblk_xlat,core_area_um2,32690.6
vblk_xlat,die_area_um2,34631.8
vblk_xlat,excepted_endpoints,2764
vblk_xlat,exceptions,18
vblk_xlat,hold_slack_ns,0.008861
vblk_xlat,max_delays_ns,1.111
vblk_xlat,period_ns,1.111
vblk_xlat,power_mw,52.4847
vblk_xlat,setup_slack_ns,0.099564
vblk_xlat,synth_cells,41790
vblk_xlat,timed_endpoints,83594
vblk_xlat,wire_length_um,587923
vblk_xlat_1ghz,bench_cycles_per_request,3.325
vblk_xlat_1ghz,bench_used_ring_latency_cycles,7
vblk_xlat_1ghz,cell_area_um2,10612.3
vblk_xlat_1ghz,core_area_um2,32690.6
vblk_xlat_1ghz,die_area_um2,34631.8
vblk_xlat_1ghz,excepted_endpoints,2764
vblk_xlat_1ghz,exceptions,18
vblk_xlat_1ghz,hold_slack_ns,0.009814
vblk_xlat_1ghz,max_delays_ns,1
vblk_xlat_1ghz,period_ns,1
vblk_xlat_1ghz,power_mw,58.1398
vblk_xlat_1ghz,setup_slack_ns,0.082426
vblk_xlat_1ghz,synth_cells,41997
vblk_xlat_1ghz,timed_endpoints,83594
vblk_xlat_1ghz,wire_length_um,583079
vblk_xlat_compact,bench_cycles_per_request,3.405
vblk_xlat_compact,bench_used_ring_latency_cycles,7
vblk_xlat_compact,cell_area_um2,10558.8
vblk_xlat_compact,core_area_um2,24461.3
vblk_xlat_compact,die_area_um2,26144.3
vblk_xlat_compact,excepted_endpoints,2764
vblk_xlat_compact,exceptions,18
vblk_xlat_compact,hold_slack_ns,0.009222
vblk_xlat_compact,max_delays_ns,1.111
vblk_xlat_compact,period_ns,1.111
vblk_xlat_compact,power_mw,52.3836
vblk_xlat_compact,setup_slack_ns,0.097494
vblk_xlat_compact,synth_cells,41790
vblk_xlat_compact,timed_endpoints,83594
vblk_xlat_compact,wire_length_um,513821
vblk_xlat_prp256,bench_cycles_per_request,3.405
vblk_xlat_prp256,bench_used_ring_latency_cycles,7
vblk_xlat_prp256,cell_area_um2,10567.6
vblk_xlat_prp256,core_area_um2,32690.6
vblk_xlat_prp256,die_area_um2,34631.8
vblk_xlat_prp256,excepted_endpoints,2764
vblk_xlat_prp256,exceptions,18
vblk_xlat_prp256,hold_slack_ns,0.008649
vblk_xlat_prp256,max_delays_ns,1.111
vblk_xlat_prp256,period_ns,1.111
vblk_xlat_prp256,power_mw,44.377
vblk_xlat_prp256,setup_slack_ns,0.098278
vblk_xlat_prp256,synth_cells,41734
vblk_xlat_prp256,timed_endpoints,83522
vblk_xlat_prp256,wire_length_um,569617
