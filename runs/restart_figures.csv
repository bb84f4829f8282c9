test,seed,group,restart,time_ns,latency_core_cycles,pct_of_two_intervals
workload,2523073144,0,1,30399.0,504,60.8
workload,2523073144,0,2,48923.4,495,59.7
workload,2523073144,0,3,70860.9,511,61.6
workload,2523073144,1,1,17798.9,549,66.1
workload,2523073144,1,2,49051.2,510,61.5
workload,2523073144,1,3,70815.8,554,66.8
workload,2523073144,2,1,17971.8,176,21.3
workload,2523073144,2,2,36751.7,195,23.5
workload,2523073144,2,3,58666.7,275,33.2
workload,2523073144,3,1,27692.6,226,27.2
workload,2523073144,3,2,40074.7,237,28.6
workload,2523073144,3,3,58877.2,289,34.8
