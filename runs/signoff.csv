name,figure,value
axum_sch,bench_issues_per_cycle,4
axum_sch,bench_workload_end_ns,6039
axum_sch,bench_workload_start_ns,1039
axum_sch,cell_area_um2,3332.74
axum_sch,core_area_um2,8394.23
axum_sch,die_area_um2,8819.73
axum_sch,excepted_endpoints,14
axum_sch,exceptions,8
axum_sch,hold_slack_ns,0.01195
axum_sch,max_delays_ns,1.25
axum_sch,period_ns,1.25
axum_sch,power_mw,63.1653
axum_sch,setup_slack_ns,0.058317
axum_sch,synth_cells,21457
axum_sch,timed_endpoints,18390
axum_sch,wire_length_um,164094
axum_sch-status_core_reset,bench_issues_per_cycle,4
axum_sch-status_core_reset,bench_workload_end_ns,6056
axum_sch-status_core_reset,bench_workload_start_ns,1056
axum_sch-status_core_reset,cell_area_um2,3332.74
axum_sch-status_core_reset,core_area_um2,8394.23
axum_sch-status_core_reset,die_area_um2,8819.73
axum_sch-status_core_reset,excepted_endpoints,14
axum_sch-status_core_reset,exceptions,8
axum_sch-status_core_reset,hold_slack_ns,0.011942
axum_sch-status_core_reset,max_delays_ns,1.25
axum_sch-status_core_reset,period_ns,1.25
axum_sch-status_core_reset,power_mw,63.0253
axum_sch-status_core_reset,setup_slack_ns,0.058314
axum_sch-status_core_reset,synth_cells,21452
axum_sch-status_core_reset,timed_endpoints,18391
axum_sch-status_core_reset,wire_length_um,164173
axum_sch_937,bench_issues_per_cycle,4
axum_sch_937,bench_workload_end_ns,5150
axum_sch_937,bench_workload_start_ns,886
axum_sch_937,cell_area_um2,3404.98
axum_sch_937,core_area_um2,8394.23
axum_sch_937,die_area_um2,8819.73
axum_sch_937,excepted_endpoints,14
axum_sch_937,exceptions,8
axum_sch_937,hold_slack_ns,0.012924
axum_sch_937,max_delays_ns,1.06667
axum_sch_937,period_ns,1.06667
axum_sch_937,power_mw,73.9911
axum_sch_937,setup_slack_ns,0.05541
axum_sch_937,synth_cells,21457
axum_sch_937,timed_endpoints,18390
axum_sch_937,wire_length_um,164936
axum_sch_937-grade_937_status_core_reset,bench_issues_per_cycle,4
axum_sch_937-grade_937_status_core_reset,bench_workload_end_ns,5165
axum_sch_937-grade_937_status_core_reset,bench_workload_start_ns,901
axum_sch_937-grade_937_status_core_reset,cell_area_um2,3404.98
axum_sch_937-grade_937_status_core_reset,core_area_um2,8394.23
axum_sch_937-grade_937_status_core_reset,die_area_um2,8819.73
axum_sch_937-grade_937_status_core_reset,excepted_endpoints,14
axum_sch_937-grade_937_status_core_reset,exceptions,8
axum_sch_937-grade_937_status_core_reset,hold_slack_ns,0.012944
axum_sch_937-grade_937_status_core_reset,max_delays_ns,1.06667
axum_sch_937-grade_937_status_core_reset,period_ns,1.06667
axum_sch_937-grade_937_status_core_reset,power_mw,73.8215
axum_sch_937-grade_937_status_core_reset,setup_slack_ns,0.055453
axum_sch_937-grade_937_status_core_reset,synth_cells,21452
axum_sch_937-grade_937_status_core_reset,timed_endpoints,18391
axum_sch_937-grade_937_status_core_reset,wire_length_um,165033
