name,figure,value
olc_chan,bench_sample_rate_msps,117.509
olc_chan,cell_area_um2,583625
olc_chan,core_area_um2,1.46962e+06
olc_chan,die_area_um2,1.49143e+06
olc_chan,excepted_endpoints,844
olc_chan,exceptions,12
olc_chan,hold_slack_ns,0.047024
olc_chan,max_delays_ns,8.51
olc_chan,period_ns,8.51
olc_chan,power_mw,41.1418
olc_chan,setup_slack_ns,0.308098
olc_chan,synth_cells,23081
olc_chan,timed_endpoints,19010
olc_chan,wire_length_um,1.44125e+06
olc_chan-spare-eco-3,bench_sample_rate_msps,117.509
olc_chan-spare-eco-3,cell_area_um2,583800
olc_chan-spare-eco-3,core_area_um2,1.46962e+06
olc_chan-spare-eco-3,die_area_um2,1.49143e+06
olc_chan-spare-eco-3,excepted_endpoints,844
olc_chan-spare-eco-3,exceptions,12
olc_chan-spare-eco-3,hold_slack_ns,0.037169
olc_chan-spare-eco-3,max_delays_ns,8.51
olc_chan-spare-eco-3,period_ns,8.51
olc_chan-spare-eco-3,power_mw,41.0222
olc_chan-spare-eco-3,setup_slack_ns,0.361399
olc_chan-spare-eco-3,synth_cells,23075
olc_chan-spare-eco-3,timed_endpoints,19010
olc_chan-spare-eco-3,wire_length_um,1.44402e+06
olc_top,bench_sample_rate_msps,117.509
olc_top,cell_area_um2,823520
olc_top,core_area_um2,8.20245e+06
olc_top,die_area_um2,8.30493e+06
olc_top,excepted_endpoints,4356
olc_top,exceptions,16
olc_top,hold_slack_ns,0.063551
olc_top,max_delays_ns,8.51
olc_top,period_ns,8.51
olc_top,power_mw,224.598
olc_top,setup_slack_ns,0.241345
olc_top,synth_cells,19639
olc_top,timed_endpoints,34740
olc_top,wire_length_um,3.20763e+06
olc_top-spare-eco-3,bench_sample_rate_msps,117.509
olc_top-spare-eco-3,cell_area_um2,820998
olc_top-spare-eco-3,core_area_um2,8.20245e+06
olc_top-spare-eco-3,die_area_um2,8.30493e+06
olc_top-spare-eco-3,excepted_endpoints,4356
olc_top-spare-eco-3,exceptions,16
olc_top-spare-eco-3,hold_slack_ns,0.062983
olc_top-spare-eco-3,max_delays_ns,8.51
olc_top-spare-eco-3,period_ns,8.51
olc_top-spare-eco-3,power_mw,224.376
olc_top-spare-eco-3,setup_slack_ns,0.315341
olc_top-spare-eco-3,synth_cells,19639
olc_top-spare-eco-3,timed_endpoints,34740
olc_top-spare-eco-3,wire_length_um,3.15921e+06
