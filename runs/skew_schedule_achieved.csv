# Skew schedule with achieved arrivals at SS and FF, written by scripts/clock_report.tcl from build/ste/final.odb
pin,offset_ps,plan_ss_ps,achieved_ss_ps,plan_ff_ps,achieved_ff_ps
trace_pipeline.address_cache.way_memory[0].memory.macro/wclk,0,289,290.4,167,168.6
trace_pipeline.address_cache.way_memory[0].memory.macro/rclk,0,289,289.5,167,167.8
trace_pipeline.address_cache.way_memory[1].memory.macro/wclk,0,289,302.6,167,177.1
trace_pipeline.address_cache.way_memory[1].memory.macro/rclk,0,289,301.7,167,176.2
trace_pipeline.address_cache.way_memory[2].memory.macro/wclk,0,289,301.2,167,175.7
trace_pipeline.address_cache.way_memory[2].memory.macro/rclk,0,289,300.3,167,174.8
trace_pipeline.address_cache.way_memory[3].memory.macro/wclk,0,289,289.6,167,164.6
trace_pipeline.address_cache.way_memory[3].memory.macro/rclk,0,289,288.6,167,163.7
trace_pipeline.correlation_table.bank_memory[0].memory.macro/wclk,0,289,301.7,167,175.5
trace_pipeline.correlation_table.bank_memory[0].memory.macro/rclk,0,289,302.6,167,176.4
trace_pipeline.correlation_table.bank_memory[1].memory.macro/wclk,0,289,289.9,167,165.3
trace_pipeline.correlation_table.bank_memory[1].memory.macro/rclk,0,289,290.9,167,166.3
trace_pipeline.correlation_table.bank_memory[2].memory.macro/wclk,0,289,289.1,167,167.6
trace_pipeline.correlation_table.bank_memory[2].memory.macro/rclk,0,289,290.0,167,168.5
trace_pipeline.correlation_table.bank_memory[3].memory.macro/wclk,0,289,288.7,167,167.2
trace_pipeline.correlation_table.bank_memory[3].memory.macro/rclk,0,289,289.6,167,168.2
