test,seed,group,restart,time_ns,latency_core_cycles,pct_of_two_intervals
workload,2523073144,0,1,21001.5,510,61.5
workload,2523073144,0,2,42721.0,523,63.1
workload,2523073144,0,3,61440.9,540,65.1
workload,2523073144,1,1,30331.4,548,66.0
workload,2523073144,1,2,61395.7,497,59.9
workload,2523073144,1,3,70943.6,407,49.0
workload,2523073144,2,1,30556.9,255,30.8
workload,2523073144,2,2,49179.0,199,24.0
workload,2523073144,2,3,74206.4,535,64.6
workload,2523073144,3,1,21430.1,421,50.8
workload,2523073144,3,2,40172.4,193,23.3
workload,2523073144,3,3,52652.3,287,34.6
