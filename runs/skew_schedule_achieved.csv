# Skew schedule with achieved arrivals at SS and FF, written by scripts/clock_report.tcl from the final database of run route-3
pin,offset_ps,plan_ss_ps,achieved_ss_ps,plan_ff_ps,achieved_ff_ps
trace_pipeline.address_cache.way_memory[0].memory.macro/wclk,0,289,291.8,167,167.3
trace_pipeline.address_cache.way_memory[0].memory.macro/rclk,0,289,290.9,167,166.4
trace_pipeline.address_cache.way_memory[1].memory.macro/wclk,0,289,290.2,167,168.6
trace_pipeline.address_cache.way_memory[1].memory.macro/rclk,0,289,289.3,167,167.7
trace_pipeline.address_cache.way_memory[2].memory.macro/wclk,0,289,295.2,167,171.9
trace_pipeline.address_cache.way_memory[2].memory.macro/rclk,0,289,294.3,167,171.0
trace_pipeline.address_cache.way_memory[3].memory.macro/wclk,0,289,296.0,167,172.7
trace_pipeline.address_cache.way_memory[3].memory.macro/rclk,0,289,295.9,167,172.7
trace_pipeline.correlation_table.bank_memory[0].memory.macro/wclk,0,289,283.0,167,161.7
trace_pipeline.correlation_table.bank_memory[0].memory.macro/rclk,0,289,284.0,167,162.7
trace_pipeline.correlation_table.bank_memory[1].memory.macro/wclk,0,289,293.8,167,169.3
trace_pipeline.correlation_table.bank_memory[1].memory.macro/rclk,0,289,294.8,167,170.2
trace_pipeline.correlation_table.bank_memory[2].memory.macro/wclk,0,289,285.6,167,166.2
trace_pipeline.correlation_table.bank_memory[2].memory.macro/rclk,0,289,286.5,167,167.2
trace_pipeline.correlation_table.bank_memory[3].memory.macro/wclk,0,289,283.8,167,161.1
trace_pipeline.correlation_table.bank_memory[3].memory.macro/rclk,0,289,284.8,167,162.0
