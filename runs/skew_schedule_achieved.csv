# Skew schedule with achieved arrivals at SS and FF, written by scripts/clock_report.tcl from the final database of run route-4
pin,offset_ps,plan_ss_ps,achieved_ss_ps,plan_ff_ps,achieved_ff_ps
trace_pipeline.address_cache.way_memory[0].memory.macro/wclk,0,289,295.2,167,170.3
trace_pipeline.address_cache.way_memory[0].memory.macro/rclk,0,289,295.1,167,170.2
trace_pipeline.address_cache.way_memory[1].memory.macro/wclk,0,289,301.1,167,172.4
trace_pipeline.address_cache.way_memory[1].memory.macro/rclk,0,289,300.2,167,171.6
trace_pipeline.address_cache.way_memory[2].memory.macro/wclk,0,289,299.7,167,171.0
trace_pipeline.address_cache.way_memory[2].memory.macro/rclk,0,289,298.8,167,170.1
trace_pipeline.address_cache.way_memory[3].memory.macro/wclk,0,289,294.2,167,167.1
trace_pipeline.address_cache.way_memory[3].memory.macro/rclk,0,289,293.3,167,166.2
trace_pipeline.correlation_table.bank_memory[0].memory.macro/wclk,0,289,301.3,167,174.2
trace_pipeline.correlation_table.bank_memory[0].memory.macro/rclk,0,289,302.3,167,175.1
trace_pipeline.correlation_table.bank_memory[1].memory.macro/wclk,0,289,296.0,167,168.8
trace_pipeline.correlation_table.bank_memory[1].memory.macro/rclk,0,289,296.1,167,168.9
trace_pipeline.correlation_table.bank_memory[2].memory.macro/wclk,0,289,294.6,167,170.5
trace_pipeline.correlation_table.bank_memory[2].memory.macro/rclk,0,289,295.5,167,171.5
trace_pipeline.correlation_table.bank_memory[3].memory.macro/wclk,0,289,294.0,167,170.0
trace_pipeline.correlation_table.bank_memory[3].memory.macro/rclk,0,289,295.0,167,171.0
