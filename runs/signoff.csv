name,figure,value
kopje_vxp,bench_tile_cycles,2050
kopje_vxp,cell_area_um2,2911.03
kopje_vxp,core_area_um2,8328.1
kopje_vxp,die_area_um2,69858
kopje_vxp,excepted_endpoints,1868
kopje_vxp,exceptions,18
kopje_vxp,hold_slack_ns,0.009864
kopje_vxp,max_delays_ns,5.9804
kopje_vxp,period_ns,0.9804
kopje_vxp,power_mw,63.273
kopje_vxp,setup_slack_ns,0.207645
kopje_vxp,synth_cells,9513
kopje_vxp,timed_endpoints,21054
kopje_vxp,wire_length_um,165399
kopje_vxp-a2,bench_tile_cycles,2050
kopje_vxp-a2,cell_area_um2,2855.13
kopje_vxp-a2,core_area_um2,8230.12
kopje_vxp-a2,die_area_um2,69858
kopje_vxp-a2,excepted_endpoints,1868
kopje_vxp-a2,exceptions,18
kopje_vxp-a2,hold_slack_ns,0.010413
kopje_vxp-a2,max_delays_ns,5.9804
kopje_vxp-a2,period_ns,0.9804
kopje_vxp-a2,power_mw,63.1139
kopje_vxp-a2,setup_slack_ns,0.240399
kopje_vxp-a2,synth_cells,9513
kopje_vxp-a2,timed_endpoints,21054
kopje_vxp-a2,wire_length_um,159442
kopje_vxp-a3,bench_tile_cycles,2050
kopje_vxp-a3,cell_area_um2,2790.83
kopje_vxp-a3,core_area_um2,8230.12
kopje_vxp-a3,die_area_um2,69858
kopje_vxp-a3,excepted_endpoints,1868
kopje_vxp-a3,exceptions,18
kopje_vxp-a3,hold_slack_ns,0.008763
kopje_vxp-a3,max_delays_ns,5.9804
kopje_vxp-a3,period_ns,0.9804
kopje_vxp-a3,power_mw,62.3536
kopje_vxp-a3,setup_slack_ns,0.036728
kopje_vxp-a3,synth_cells,9513
kopje_vxp-a3,timed_endpoints,21054
kopje_vxp-a3,wire_length_um,159884
kopje_vxp-a4,bench_tile_cycles,2050
kopje_vxp-a4,cell_area_um2,2800.58
kopje_vxp-a4,core_area_um2,8230.12
kopje_vxp-a4,die_area_um2,69858
kopje_vxp-a4,excepted_endpoints,1868
kopje_vxp-a4,exceptions,18
kopje_vxp-a4,hold_slack_ns,0.008764
kopje_vxp-a4,max_delays_ns,5.9804
kopje_vxp-a4,period_ns,0.9804
kopje_vxp-a4,power_mw,62.3789
kopje_vxp-a4,setup_slack_ns,0.028636
kopje_vxp-a4,synth_cells,9555
kopje_vxp-a4,timed_endpoints,21120
kopje_vxp-a4,wire_length_um,161080
kopje_vxp-a5,bench_tile_cycles,2050
kopje_vxp-a5,cell_area_um2,2802.74
kopje_vxp-a5,core_area_um2,8230.12
kopje_vxp-a5,die_area_um2,69858
kopje_vxp-a5,excepted_endpoints,1868
kopje_vxp-a5,exceptions,18
kopje_vxp-a5,hold_slack_ns,0.008764
kopje_vxp-a5,max_delays_ns,5.9804
kopje_vxp-a5,period_ns,0.9804
kopje_vxp-a5,power_mw,62.3771
kopje_vxp-a5,setup_slack_ns,0.028674
kopje_vxp-a5,synth_cells,9561
kopje_vxp-a5,timed_endpoints,21124
kopje_vxp-a5,wire_length_um,161510
kopje_vxp-b3,bench_tile_cycles,2050
kopje_vxp-b3,cell_area_um2,2791.06
kopje_vxp-b3,core_area_um2,8230.12
kopje_vxp-b3,die_area_um2,69858
kopje_vxp-b3,excepted_endpoints,1868
kopje_vxp-b3,exceptions,18
kopje_vxp-b3,hold_slack_ns,0.008759
kopje_vxp-b3,max_delays_ns,5.9412
kopje_vxp-b3,period_ns,0.9412
kopje_vxp-b3,power_mw,63.0749
kopje_vxp-b3,setup_slack_ns,0.027254
kopje_vxp-b3,synth_cells,9513
kopje_vxp-b3,timed_endpoints,21054
kopje_vxp-b3,wire_length_um,159952
kopje_vxp-b4,bench_tile_cycles,2050
kopje_vxp-b4,cell_area_um2,2800.82
kopje_vxp-b4,core_area_um2,8230.12
kopje_vxp-b4,die_area_um2,69858
kopje_vxp-b4,excepted_endpoints,1868
kopje_vxp-b4,exceptions,18
kopje_vxp-b4,hold_slack_ns,0.00876
kopje_vxp-b4,max_delays_ns,5.9412
kopje_vxp-b4,period_ns,0.9412
kopje_vxp-b4,power_mw,63.1013
kopje_vxp-b4,setup_slack_ns,0.023776
kopje_vxp-b4,synth_cells,9555
kopje_vxp-b4,timed_endpoints,21120
kopje_vxp-b4,wire_length_um,161155
kopje_vxp-b5,bench_tile_cycles,2050
kopje_vxp-b5,cell_area_um2,2867.04
kopje_vxp-b5,changed_cells_pct,0.987366
kopje_vxp-b5,core_area_um2,8230.12
kopje_vxp-b5,die_area_um2,69858
kopje_vxp-b5,excepted_endpoints,1868
kopje_vxp-b5,exceptions,18
kopje_vxp-b5,hold_slack_ns,0.010414
kopje_vxp-b5,max_delays_ns,5.9412
kopje_vxp-b5,period_ns,0.9412
kopje_vxp-b5,power_mw,63.8647
kopje_vxp-b5,setup_slack_ns,0.218627
kopje_vxp-b5,synth_cells,9561
kopje_vxp-b5,timed_endpoints,21124
kopje_vxp-b5,wire_length_um,161061
kopje_vxp-c3,bench_tile_cycles,2050
kopje_vxp-c3,cell_area_um2,2792.16
kopje_vxp-c3,core_area_um2,8230.12
kopje_vxp-c3,die_area_um2,69858
kopje_vxp-c3,excepted_endpoints,1868
kopje_vxp-c3,exceptions,18
kopje_vxp-c3,hold_slack_ns,0.008765
kopje_vxp-c3,max_delays_ns,5.8888
kopje_vxp-c3,period_ns,0.8888
kopje_vxp-c3,power_mw,64.2079
kopje_vxp-c3,setup_slack_ns,0.029887
kopje_vxp-c3,synth_cells,9513
kopje_vxp-c3,timed_endpoints,21054
kopje_vxp-c3,wire_length_um,160013
kopje_vxp-c4,bench_tile_cycles,2050
kopje_vxp-c4,cell_area_um2,2801.91
kopje_vxp-c4,core_area_um2,8230.12
kopje_vxp-c4,die_area_um2,69858
kopje_vxp-c4,excepted_endpoints,1868
kopje_vxp-c4,exceptions,18
kopje_vxp-c4,hold_slack_ns,0.008765
kopje_vxp-c4,max_delays_ns,5.8888
kopje_vxp-c4,period_ns,0.8888
kopje_vxp-c4,power_mw,64.235
kopje_vxp-c4,setup_slack_ns,0.020691
kopje_vxp-c4,synth_cells,9555
kopje_vxp-c4,timed_endpoints,21120
kopje_vxp-c4,wire_length_um,161204
kopje_vxp-c5,bench_tile_cycles,2050
kopje_vxp-c5,cell_area_um2,2867.04
kopje_vxp-c5,changed_cells_pct,0.987366
kopje_vxp-c5,core_area_um2,8230.12
kopje_vxp-c5,die_area_um2,69858
kopje_vxp-c5,excepted_endpoints,1868
kopje_vxp-c5,exceptions,18
kopje_vxp-c5,hold_slack_ns,0.010414
kopje_vxp-c5,max_delays_ns,5.8888
kopje_vxp-c5,period_ns,0.8888
kopje_vxp-c5,power_mw,64.968
kopje_vxp-c5,setup_slack_ns,0.167024
kopje_vxp-c5,synth_cells,9561
kopje_vxp-c5,timed_endpoints,21124
kopje_vxp-c5,wire_length_um,161061
kopje_vxp-revb,bench_tile_cycles,2050
kopje_vxp-revb,cell_area_um2,2855.13
kopje_vxp-revb,core_area_um2,8230.12
kopje_vxp-revb,die_area_um2,69858
kopje_vxp-revb,excepted_endpoints,1868
kopje_vxp-revb,exceptions,18
kopje_vxp-revb,hold_slack_ns,0.010413
kopje_vxp-revb,max_delays_ns,5.9412
kopje_vxp-revb,period_ns,0.9412
kopje_vxp-revb,power_mw,63.839
kopje_vxp-revb,setup_slack_ns,0.218899
kopje_vxp-revb,synth_cells,9513
kopje_vxp-revb,timed_endpoints,21054
kopje_vxp-revb,wire_length_um,159442
kopje_vxp-revc,bench_tile_cycles,2050
kopje_vxp-revc,cell_area_um2,2855.13
kopje_vxp-revc,core_area_um2,8230.12
kopje_vxp-revc,die_area_um2,69858
kopje_vxp-revc,excepted_endpoints,1868
kopje_vxp-revc,exceptions,18
kopje_vxp-revc,hold_slack_ns,0.010413
kopje_vxp-revc,max_delays_ns,5.8888
kopje_vxp-revc,period_ns,0.8888
kopje_vxp-revc,power_mw,64.9427
kopje_vxp-revc,setup_slack_ns,0.167117
kopje_vxp-revc,synth_cells,9513
kopje_vxp-revc,timed_endpoints,21054
kopje_vxp-revc,wire_length_um,159442
vxp_bank,bench_tile_cycles,2050
vxp_bank,cell_area_um2,1206.93
vxp_bank,core_area_um2,6241.17
vxp_bank,die_area_um2,12227.6
vxp_bank,excepted_endpoints,8
vxp_bank,exceptions,6
vxp_bank,hold_slack_ns,0.012297
vxp_bank,max_delays_ns,5
vxp_bank,period_ns,0.9804
vxp_bank,power_mw,14.1349
vxp_bank,setup_slack_ns,0.144476
vxp_bank,synth_cells,4877
vxp_bank,timed_endpoints,8400
vxp_bank,wire_length_um,89010
vxp_bank-a2,bench_tile_cycles,2050
vxp_bank-a2,cell_area_um2,1196.27
vxp_bank-a2,core_area_um2,6221.17
vxp_bank-a2,die_area_um2,12227.6
vxp_bank-a2,excepted_endpoints,8
vxp_bank-a2,exceptions,6
vxp_bank-a2,hold_slack_ns,0.01436
vxp_bank-a2,max_delays_ns,5
vxp_bank-a2,period_ns,0.9804
vxp_bank-a2,power_mw,14.103
vxp_bank-a2,setup_slack_ns,0.191599
vxp_bank-a2,synth_cells,4877
vxp_bank-a2,timed_endpoints,8400
vxp_bank-a2,wire_length_um,88746.8
vxp_bank-a3,bench_tile_cycles,2050
vxp_bank-a3,cell_area_um2,1178.31
vxp_bank-a3,core_area_um2,6221.17
vxp_bank-a3,die_area_um2,12227.6
vxp_bank-a3,excepted_endpoints,8
vxp_bank-a3,exceptions,6
vxp_bank-a3,hold_slack_ns,0.013444
vxp_bank-a3,max_delays_ns,5
vxp_bank-a3,period_ns,0.9804
vxp_bank-a3,power_mw,14.0269
vxp_bank-a3,setup_slack_ns,0.013948
vxp_bank-a3,synth_cells,4877
vxp_bank-a3,timed_endpoints,8400
vxp_bank-a3,wire_length_um,88858.1
vxp_bank-a4,bench_tile_cycles,2050
vxp_bank-a4,cell_area_um2,1182.77
vxp_bank-a4,core_area_um2,6221.17
vxp_bank-a4,die_area_um2,12227.6
vxp_bank-a4,excepted_endpoints,8
vxp_bank-a4,exceptions,6
vxp_bank-a4,hold_slack_ns,0.013447
vxp_bank-a4,max_delays_ns,5
vxp_bank-a4,period_ns,0.9804
vxp_bank-a4,power_mw,14.0299
vxp_bank-a4,setup_slack_ns,0.013819
vxp_bank-a4,synth_cells,4900
vxp_bank-a4,timed_endpoints,8426
vxp_bank-a4,wire_length_um,89441.1
vxp_bank-a5,bench_tile_cycles,2050
vxp_bank-a5,cell_area_um2,1182.77
vxp_bank-a5,core_area_um2,6221.17
vxp_bank-a5,die_area_um2,12227.6
vxp_bank-a5,excepted_endpoints,8
vxp_bank-a5,exceptions,6
vxp_bank-a5,hold_slack_ns,0.013447
vxp_bank-a5,max_delays_ns,5
vxp_bank-a5,period_ns,0.9804
vxp_bank-a5,power_mw,14.0299
vxp_bank-a5,setup_slack_ns,0.013819
vxp_bank-a5,synth_cells,4900
vxp_bank-a5,timed_endpoints,8426
vxp_bank-a5,wire_length_um,89441.1
vxp_bank-b3,bench_tile_cycles,2050
vxp_bank-b3,cell_area_um2,1179.11
vxp_bank-b3,core_area_um2,6221.17
vxp_bank-b3,die_area_um2,12227.6
vxp_bank-b3,excepted_endpoints,8
vxp_bank-b3,exceptions,6
vxp_bank-b3,hold_slack_ns,0.013338
vxp_bank-b3,max_delays_ns,5
vxp_bank-b3,period_ns,0.9412
vxp_bank-b3,power_mw,14.1531
vxp_bank-b3,setup_slack_ns,0.011218
vxp_bank-b3,synth_cells,4877
vxp_bank-b3,timed_endpoints,8400
vxp_bank-b3,wire_length_um,88919.9
vxp_bank-b4,bench_tile_cycles,2050
vxp_bank-b4,cell_area_um2,1183.58
vxp_bank-b4,core_area_um2,6221.17
vxp_bank-b4,die_area_um2,12227.6
vxp_bank-b4,excepted_endpoints,8
vxp_bank-b4,exceptions,6
vxp_bank-b4,hold_slack_ns,0.013446
vxp_bank-b4,max_delays_ns,5
vxp_bank-b4,period_ns,0.9412
vxp_bank-b4,power_mw,14.1562
vxp_bank-b4,setup_slack_ns,0.011145
vxp_bank-b4,synth_cells,4900
vxp_bank-b4,timed_endpoints,8426
vxp_bank-b4,wire_length_um,89479.6
vxp_bank-b5,bench_tile_cycles,2050
vxp_bank-b5,cell_area_um2,1200.74
vxp_bank-b5,changed_cells_pct,0.761317
vxp_bank-b5,core_area_um2,6221.17
vxp_bank-b5,die_area_um2,12227.6
vxp_bank-b5,excepted_endpoints,8
vxp_bank-b5,exceptions,6
vxp_bank-b5,hold_slack_ns,0.014372
vxp_bank-b5,max_delays_ns,5
vxp_bank-b5,period_ns,0.9412
vxp_bank-b5,power_mw,14.2322
vxp_bank-b5,setup_slack_ns,0.152464
vxp_bank-b5,synth_cells,4900
vxp_bank-b5,timed_endpoints,8426
vxp_bank-b5,wire_length_um,89332.4
vxp_bank-c3,bench_tile_cycles,2050
vxp_bank-c3,cell_area_um2,1180.21
vxp_bank-c3,core_area_um2,6221.17
vxp_bank-c3,die_area_um2,12227.6
vxp_bank-c3,excepted_endpoints,8
vxp_bank-c3,exceptions,6
vxp_bank-c3,hold_slack_ns,0.013371
vxp_bank-c3,max_delays_ns,5
vxp_bank-c3,period_ns,0.8888
vxp_bank-c3,power_mw,14.3457
vxp_bank-c3,setup_slack_ns,0.01656
vxp_bank-c3,synth_cells,4877
vxp_bank-c3,timed_endpoints,8400
vxp_bank-c3,wire_length_um,88878.5
vxp_bank-c4,bench_tile_cycles,2050
vxp_bank-c4,cell_area_um2,1184.67
vxp_bank-c4,core_area_um2,6221.17
vxp_bank-c4,die_area_um2,12227.6
vxp_bank-c4,excepted_endpoints,8
vxp_bank-c4,exceptions,6
vxp_bank-c4,hold_slack_ns,0.013524
vxp_bank-c4,max_delays_ns,5
vxp_bank-c4,period_ns,0.8888
vxp_bank-c4,power_mw,14.3488
vxp_bank-c4,setup_slack_ns,0.016496
vxp_bank-c4,synth_cells,4900
vxp_bank-c4,timed_endpoints,8426
vxp_bank-c4,wire_length_um,89438.9
vxp_bank-c5,bench_tile_cycles,2050
vxp_bank-c5,cell_area_um2,1200.74
vxp_bank-c5,changed_cells_pct,0.761317
vxp_bank-c5,core_area_um2,6221.17
vxp_bank-c5,die_area_um2,12227.6
vxp_bank-c5,excepted_endpoints,8
vxp_bank-c5,exceptions,6
vxp_bank-c5,hold_slack_ns,0.014372
vxp_bank-c5,max_delays_ns,5
vxp_bank-c5,period_ns,0.8888
vxp_bank-c5,power_mw,14.4235
vxp_bank-c5,setup_slack_ns,0.100064
vxp_bank-c5,synth_cells,4900
vxp_bank-c5,timed_endpoints,8426
vxp_bank-c5,wire_length_um,89332.4
vxp_bank-revb,bench_tile_cycles,2050
vxp_bank-revb,cell_area_um2,1196.27
vxp_bank-revb,core_area_um2,6221.17
vxp_bank-revb,die_area_um2,12227.6
vxp_bank-revb,excepted_endpoints,8
vxp_bank-revb,exceptions,6
vxp_bank-revb,hold_slack_ns,0.01436
vxp_bank-revb,max_delays_ns,5
vxp_bank-revb,period_ns,0.9412
vxp_bank-revb,power_mw,14.229
vxp_bank-revb,setup_slack_ns,0.152399
vxp_bank-revb,synth_cells,4877
vxp_bank-revb,timed_endpoints,8400
vxp_bank-revb,wire_length_um,88746.8
vxp_bank-revc,bench_tile_cycles,2050
vxp_bank-revc,cell_area_um2,1196.27
vxp_bank-revc,core_area_um2,6221.17
vxp_bank-revc,die_area_um2,12227.6
vxp_bank-revc,excepted_endpoints,8
vxp_bank-revc,exceptions,6
vxp_bank-revc,hold_slack_ns,0.01436
vxp_bank-revc,max_delays_ns,5
vxp_bank-revc,period_ns,0.8888
vxp_bank-revc,power_mw,14.4201
vxp_bank-revc,setup_slack_ns,0.1
vxp_bank-revc,synth_cells,4877
vxp_bank-revc,timed_endpoints,8400
vxp_bank-revc,wire_length_um,88746.8
vxp_keysort,bench_tile_cycles,2050
vxp_keysort,cell_area_um2,2875.16
vxp_keysort,core_area_um2,4367
vxp_keysort,die_area_um2,4367
vxp_keysort,excepted_endpoints,16
vxp_keysort,exceptions,6
vxp_keysort,hold_slack_ns,0.012098
vxp_keysort,max_delays_ns,5
vxp_keysort,period_ns,0.9804
vxp_keysort,power_mw,3.04162
vxp_keysort,setup_slack_ns,0.089744
vxp_keysort,synth_cells,12772
vxp_keysort,timed_endpoints,17978
vxp_keysort,wire_length_um,75365
vxp_keysort-a2,bench_tile_cycles,2050
vxp_keysort-a2,cell_area_um2,2885.54
vxp_keysort-a2,core_area_um2,4353
vxp_keysort-a2,die_area_um2,4367
vxp_keysort-a2,excepted_endpoints,16
vxp_keysort-a2,exceptions,6
vxp_keysort-a2,hold_slack_ns,0.010333
vxp_keysort-a2,max_delays_ns,5
vxp_keysort-a2,period_ns,0.9804
vxp_keysort-a2,power_mw,3.09476
vxp_keysort-a2,setup_slack_ns,0.105241
vxp_keysort-a2,synth_cells,12772
vxp_keysort-a2,timed_endpoints,17978
vxp_keysort-a2,wire_length_um,76655.7
vxp_keysort-a3,bench_tile_cycles,2050
vxp_keysort-a3,cell_area_um2,2833.74
vxp_keysort-a3,core_area_um2,4353
vxp_keysort-a3,die_area_um2,4367
vxp_keysort-a3,excepted_endpoints,16
vxp_keysort-a3,exceptions,6
vxp_keysort-a3,hold_slack_ns,0.009016
vxp_keysort-a3,max_delays_ns,5
vxp_keysort-a3,period_ns,0.9804
vxp_keysort-a3,power_mw,2.92275
vxp_keysort-a3,setup_slack_ns,0.028061
vxp_keysort-a3,synth_cells,12772
vxp_keysort-a3,timed_endpoints,17978
vxp_keysort-a3,wire_length_um,76781.6
vxp_keysort-b3,bench_tile_cycles,2050
vxp_keysort-b3,cell_area_um2,2834.4
vxp_keysort-b3,core_area_um2,4353
vxp_keysort-b3,die_area_um2,4367
vxp_keysort-b3,excepted_endpoints,16
vxp_keysort-b3,exceptions,6
vxp_keysort-b3,hold_slack_ns,0.009005
vxp_keysort-b3,max_delays_ns,5
vxp_keysort-b3,period_ns,0.9412
vxp_keysort-b3,power_mw,3.02821
vxp_keysort-b3,setup_slack_ns,0.023451
vxp_keysort-b3,synth_cells,12772
vxp_keysort-b3,timed_endpoints,17978
vxp_keysort-b3,wire_length_um,76800.5
vxp_keysort-b5,bench_tile_cycles,2050
vxp_keysort-b5,cell_area_um2,2885.54
vxp_keysort-b5,changed_cells_pct,0.109658
vxp_keysort-b5,core_area_um2,4353
vxp_keysort-b5,die_area_um2,4367
vxp_keysort-b5,excepted_endpoints,16
vxp_keysort-b5,exceptions,6
vxp_keysort-b5,hold_slack_ns,0.009636
vxp_keysort-b5,max_delays_ns,5
vxp_keysort-b5,period_ns,0.9412
vxp_keysort-b5,power_mw,3.19905
vxp_keysort-b5,setup_slack_ns,0.070243
vxp_keysort-b5,synth_cells,12772
vxp_keysort-b5,timed_endpoints,17978
vxp_keysort-b5,wire_length_um,76656.7
vxp_keysort-c3,bench_tile_cycles,2050
vxp_keysort-c3,cell_area_um2,2885.54
vxp_keysort-c3,core_area_um2,4353
vxp_keysort-c3,die_area_um2,4367
vxp_keysort-c3,excepted_endpoints,16
vxp_keysort-c3,exceptions,6
vxp_keysort-c3,hold_slack_ns,0.009541
vxp_keysort-c3,max_delays_ns,5
vxp_keysort-c3,period_ns,0.8888
vxp_keysort-c3,power_mw,3.21723
vxp_keysort-c3,setup_slack_ns,0.015724
vxp_keysort-c3,synth_cells,12772
vxp_keysort-c3,timed_endpoints,17978
vxp_keysort-c3,wire_length_um,76656.7
vxp_keysort-revb,bench_tile_cycles,2050
vxp_keysort-revb,cell_area_um2,2885.54
vxp_keysort-revb,core_area_um2,4353
vxp_keysort-revb,die_area_um2,4367
vxp_keysort-revb,excepted_endpoints,16
vxp_keysort-revb,exceptions,6
vxp_keysort-revb,hold_slack_ns,0.010333
vxp_keysort-revb,max_delays_ns,5
vxp_keysort-revb,period_ns,0.9412
vxp_keysort-revb,power_mw,3.19765
vxp_keysort-revb,setup_slack_ns,0.066041
vxp_keysort-revb,synth_cells,12772
vxp_keysort-revb,timed_endpoints,17978
vxp_keysort-revb,wire_length_um,76655.7
vxp_keysort-revc,bench_tile_cycles,2050
vxp_keysort-revc,cell_area_um2,2885.54
vxp_keysort-revc,changed_cells_pct,0.109658
vxp_keysort-revc,core_area_um2,4353
vxp_keysort-revc,die_area_um2,4367
vxp_keysort-revc,excepted_endpoints,16
vxp_keysort-revc,exceptions,6
vxp_keysort-revc,hold_slack_ns,0.009636
vxp_keysort-revc,max_delays_ns,5
vxp_keysort-revc,period_ns,0.8888
vxp_keysort-revc,power_mw,3.3563
vxp_keysort-revc,setup_slack_ns,0.017843
vxp_keysort-revc,synth_cells,12772
vxp_keysort-revc,timed_endpoints,17978
vxp_keysort-revc,wire_length_um,76656.7
