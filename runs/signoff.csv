name,figure,value
rdr_tile,bench_pixels_per_kcycle,585.4
rdr_tile,cell_area_um2,3670.03
rdr_tile,core_area_um2,5448.95
rdr_tile,die_area_um2,5815.9
rdr_tile,excepted_endpoints,0
rdr_tile,exceptions,2
rdr_tile,hold_slack_ns,0.006205
rdr_tile,period_ns,0.941
rdr_tile,power_mw,7.16651
rdr_tile,setup_slack_ns,0.00333
rdr_tile,synth_cells,23828
rdr_tile,timed_endpoints,10346
rdr_tile,wire_length_um,104560
tulle_rdr,bench_pixels_per_kcycle,585.4
tulle_rdr,cell_area_um2,6438.92
tulle_rdr,core_area_um2,171007
tulle_rdr,die_area_um2,172907
tulle_rdr,excepted_endpoints,516
tulle_rdr,exceptions,6
tulle_rdr,hold_slack_ns,0.003973
tulle_rdr,multicycles,19
tulle_rdr,period_ns,0.941
tulle_rdr,power_mw,180.351
tulle_rdr,setup_slack_ns,0.013928
tulle_rdr,synth_cells,30878
tulle_rdr,timed_endpoints,35680
tulle_rdr,wire_length_um,979557
