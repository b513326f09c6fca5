# Keep points of the release 1.1 patch: the net of the 1.0 function, the net of the 1.1 function, and the gate
# that makes the second from the first and a term (a net of the new netlist, inverted by '!')
trace_pipeline.drop_cancels_1_0 trace_pipeline.drop_cancels and trace_pipeline.cancel_allowed
register_file.read_data_1_0\[1\] register_file.read_data\[1\] or register_file.read_switches\[1\]
register_file.read_data_1_0\[2\] register_file.read_data\[2\] or register_file.read_switches\[2\]
register_file.read_data_1_0\[3\] register_file.read_data\[3\] or register_file.read_switches\[3\]
register_file.read_data_1_0\[8\] register_file.read_data\[8\] and register_file.read_id_n
register_file.read_data_1_0\[9\] register_file.read_data\[9\] or !register_file.read_id_n
