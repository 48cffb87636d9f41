name,figure,value
fcsa_chip,bench_credit_return_ns,159.5
fcsa_chip,bench_cycles,76031
fcsa_chip,bench_line_rate_pct,100
fcsa_chip,cell_area_um2,661432
fcsa_chip,core_area_um2,3.5058e+06
fcsa_chip,die_area_um2,8.06245e+06
fcsa_chip,excepted_endpoints,5386
fcsa_chip,exceptions,11
fcsa_chip,hold_slack_ns,0.082606
fcsa_chip,max_delays_ns,29.412
fcsa_chip,period_ns,9.412
fcsa_chip,power_mw,37.6436
fcsa_chip,setup_slack_ns,1.26507
fcsa_chip,synth_cells,22409
fcsa_chip,timed_endpoints,37976
fcsa_chip,wire_length_um,2.36906e+06
fcsa_chip_burst_1_5,bench_credit_return_ns,159.5
fcsa_chip_burst_1_5,bench_cycles,76031
fcsa_chip_burst_1_5,bench_line_rate_pct,100
fcsa_chip_burst_1_5,cell_area_um2,664863
fcsa_chip_burst_1_5,core_area_um2,3.5058e+06
fcsa_chip_burst_1_5,die_area_um2,8.06245e+06
fcsa_chip_burst_1_5,excepted_endpoints,5386
fcsa_chip_burst_1_5,exceptions,11
fcsa_chip_burst_1_5,hold_slack_ns,0.082606
fcsa_chip_burst_1_5,max_delays_ns,29.412
fcsa_chip_burst_1_5,period_ns,9.412
fcsa_chip_burst_1_5,power_mw,37.6737
fcsa_chip_burst_1_5,setup_slack_ns,1.26507
fcsa_chip_burst_1_5,synth_cells,22504
fcsa_chip_burst_1_5,timed_endpoints,37976
fcsa_chip_burst_1_5,wire_length_um,2.42393e+06
fcsa_chip_burst_2_5,bench_credit_return_ns,159.5
fcsa_chip_burst_2_5,bench_cycles,76031
fcsa_chip_burst_2_5,bench_line_rate_pct,100
fcsa_chip_burst_2_5,cell_area_um2,679988
fcsa_chip_burst_2_5,core_area_um2,2.58762e+06
fcsa_chip_burst_2_5,die_area_um2,6.98615e+06
fcsa_chip_burst_2_5,excepted_endpoints,5406
fcsa_chip_burst_2_5,exceptions,11
fcsa_chip_burst_2_5,hold_slack_ns,0.057582
fcsa_chip_burst_2_5,max_delays_ns,29.412
fcsa_chip_burst_2_5,period_ns,9.412
fcsa_chip_burst_2_5,power_mw,35.693
fcsa_chip_burst_2_5,setup_slack_ns,0.67099
fcsa_chip_burst_2_5,synth_cells,21080
fcsa_chip_burst_2_5,timed_endpoints,38108
fcsa_chip_burst_2_5,wire_length_um,2.99032e+06
fcsa_chip_compact,bench_credit_return_ns,159.5
fcsa_chip_compact,bench_cycles,76031
fcsa_chip_compact,bench_line_rate_pct,100
fcsa_chip_compact,cell_area_um2,681676
fcsa_chip_compact,core_area_um2,2.58762e+06
fcsa_chip_compact,die_area_um2,6.98615e+06
fcsa_chip_compact,excepted_endpoints,5386
fcsa_chip_compact,exceptions,11
fcsa_chip_compact,hold_slack_ns,0.035187
fcsa_chip_compact,max_delays_ns,29.412
fcsa_chip_compact,period_ns,9.412
fcsa_chip_compact,power_mw,38.3463
fcsa_chip_compact,setup_slack_ns,1.02785
fcsa_chip_compact,synth_cells,22422
fcsa_chip_compact,timed_endpoints,37976
fcsa_chip_compact,wire_length_um,3.06375e+06
fcsa_chip_compact_eco,bench_credit_return_ns,159.5
fcsa_chip_compact_eco,bench_cycles,76031
fcsa_chip_compact_eco,bench_line_rate_pct,100
fcsa_chip_compact_eco,cell_area_um2,675895
fcsa_chip_compact_eco,core_area_um2,2.58762e+06
fcsa_chip_compact_eco,die_area_um2,6.98615e+06
fcsa_chip_compact_eco,excepted_endpoints,5406
fcsa_chip_compact_eco,exceptions,11
fcsa_chip_compact_eco,hold_slack_ns,0.059742
fcsa_chip_compact_eco,max_delays_ns,29.412
fcsa_chip_compact_eco,period_ns,9.412
fcsa_chip_compact_eco,power_mw,35.6643
fcsa_chip_compact_eco,setup_slack_ns,1.02945
fcsa_chip_compact_eco,synth_cells,21115
fcsa_chip_compact_eco,timed_endpoints,38108
fcsa_chip_compact_eco,wire_length_um,2.95342e+06
fcsa_chip_compact_lp,bench_credit_return_ns,159.5
fcsa_chip_compact_lp,bench_cycles,76031
fcsa_chip_compact_lp,bench_line_rate_pct,100
fcsa_chip_compact_lp,cell_area_um2,675871
fcsa_chip_compact_lp,core_area_um2,2.58762e+06
fcsa_chip_compact_lp,die_area_um2,6.98615e+06
fcsa_chip_compact_lp,excepted_endpoints,5406
fcsa_chip_compact_lp,exceptions,11
fcsa_chip_compact_lp,hold_slack_ns,0.059752
fcsa_chip_compact_lp,max_delays_ns,29.412
fcsa_chip_compact_lp,period_ns,9.412
fcsa_chip_compact_lp,power_mw,35.6627
fcsa_chip_compact_lp,setup_slack_ns,1.02945
fcsa_chip_compact_lp,synth_cells,21077
fcsa_chip_compact_lp,timed_endpoints,38108
fcsa_chip_compact_lp,wire_length_um,2.95156e+06
fcsa_chip_drain_1_4,bench_credit_return_ns,159.5
fcsa_chip_drain_1_4,bench_cycles,76031
fcsa_chip_drain_1_4,bench_line_rate_pct,100
fcsa_chip_drain_1_4,cell_area_um2,663083
fcsa_chip_drain_1_4,core_area_um2,3.5058e+06
fcsa_chip_drain_1_4,die_area_um2,8.06245e+06
fcsa_chip_drain_1_4,excepted_endpoints,5386
fcsa_chip_drain_1_4,exceptions,11
fcsa_chip_drain_1_4,hold_slack_ns,0.082606
fcsa_chip_drain_1_4,max_delays_ns,29.412
fcsa_chip_drain_1_4,period_ns,9.412
fcsa_chip_drain_1_4,power_mw,37.6693
fcsa_chip_drain_1_4,setup_slack_ns,1.26507
fcsa_chip_drain_1_4,synth_cells,22439
fcsa_chip_drain_1_4,timed_endpoints,37976
fcsa_chip_drain_1_4,wire_length_um,2.3991e+06
fcsa_chip_drain_2_4,bench_credit_return_ns,159.5
fcsa_chip_drain_2_4,bench_cycles,76031
fcsa_chip_drain_2_4,bench_line_rate_pct,100
fcsa_chip_drain_2_4,cell_area_um2,677230
fcsa_chip_drain_2_4,core_area_um2,2.58762e+06
fcsa_chip_drain_2_4,die_area_um2,6.98615e+06
fcsa_chip_drain_2_4,excepted_endpoints,5406
fcsa_chip_drain_2_4,exceptions,11
fcsa_chip_drain_2_4,hold_slack_ns,0.059067
fcsa_chip_drain_2_4,max_delays_ns,29.412
fcsa_chip_drain_2_4,period_ns,9.412
fcsa_chip_drain_2_4,power_mw,35.6837
fcsa_chip_drain_2_4,setup_slack_ns,0.670921
fcsa_chip_drain_2_4,synth_cells,21098
fcsa_chip_drain_2_4,timed_endpoints,38108
fcsa_chip_drain_2_4,wire_length_um,2.95535e+06
fcsa_chip_drc,bench_credit_return_ns,159.5
fcsa_chip_drc,bench_cycles,76031
fcsa_chip_drc,bench_line_rate_pct,100
fcsa_chip_drc,cell_area_um2,662586
fcsa_chip_drc,core_area_um2,3.5058e+06
fcsa_chip_drc,die_area_um2,8.06245e+06
fcsa_chip_drc,excepted_endpoints,5386
fcsa_chip_drc,exceptions,11
fcsa_chip_drc,hold_slack_ns,0.082606
fcsa_chip_drc,max_delays_ns,29.412
fcsa_chip_drc,period_ns,9.412
fcsa_chip_drc,power_mw,37.6616
fcsa_chip_drc,setup_slack_ns,1.26507
fcsa_chip_drc,synth_cells,22422
fcsa_chip_drc,timed_endpoints,37976
fcsa_chip_drc,wire_length_um,2.39448e+06
fcsa_chip_drc_eco,bench_credit_return_ns,159.5
fcsa_chip_drc_eco,bench_cycles,76031
fcsa_chip_drc_eco,bench_line_rate_pct,100
fcsa_chip_drc_eco,cell_area_um2,662610
fcsa_chip_drc_eco,core_area_um2,3.5058e+06
fcsa_chip_drc_eco,die_area_um2,8.06245e+06
fcsa_chip_drc_eco,excepted_endpoints,5386
fcsa_chip_drc_eco,exceptions,11
fcsa_chip_drc_eco,hold_slack_ns,0.082606
fcsa_chip_drc_eco,max_delays_ns,29.412
fcsa_chip_drc_eco,period_ns,9.412
fcsa_chip_drc_eco,power_mw,37.6631
fcsa_chip_drc_eco,setup_slack_ns,1.26507
fcsa_chip_drc_eco,synth_cells,22478
fcsa_chip_drc_eco,timed_endpoints,37976
fcsa_chip_drc_eco,wire_length_um,2.39653e+06
fcsa_chip_eco,bench_credit_return_ns,159.5
fcsa_chip_eco,bench_cycles,76031
fcsa_chip_eco,bench_line_rate_pct,100
fcsa_chip_eco,cell_area_um2,662586
fcsa_chip_eco,core_area_um2,3.5058e+06
fcsa_chip_eco,die_area_um2,8.06245e+06
fcsa_chip_eco,excepted_endpoints,5386
fcsa_chip_eco,exceptions,11
fcsa_chip_eco,hold_slack_ns,0.082606
fcsa_chip_eco,max_delays_ns,29.412
fcsa_chip_eco,period_ns,9.412
fcsa_chip_eco,power_mw,37.6616
fcsa_chip_eco,setup_slack_ns,1.26507
fcsa_chip_eco,synth_cells,22422
fcsa_chip_eco,timed_endpoints,37976
fcsa_chip_eco,wire_length_um,2.39448e+06
