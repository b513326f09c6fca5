# Endpoints that release 1.1 changes, from the plan (design document, section Release 1.1): the read data's
# changed bits, S1's kind and selected bits, the table's S2 drop register, the registers behind the cancel, and
# the three new switches. The drop counter's bits above [7] change too, but only through the carry, which the
# compare's patterns do not reach; they take the new cancel through the keep point, and the sign-off command's
# equivalence check covers all sixteen.
register_bridge.hold_read_data\[1\]$_SDFF_PP1_/D
register_bridge.hold_read_data\[2\]$_SDFF_PP1_/D
register_bridge.hold_read_data\[3\]$_SDFF_PP0_/D
register_bridge.hold_read_data\[8\]$_SDFF_PP1_/D
register_bridge.hold_read_data\[9\]$_SDFF_PP0_/D
trace_pipeline.lookup_kind\[0\]$_DFF_P_/D
trace_pipeline.lookup_kind\[1\]$_DFF_P_/D
trace_pipeline.lookup_selected$_DFF_P_/D
trace_pipeline.correlation_table.update_dropped$_DFF_P_/D
trace_pipeline.pack_untraced$_DFF_P_/D
count_packer_drops\[0\]$_SDFF_PN0_/D
count_packer_drops\[1\]$_SDFF_PN0_/D
trace_pipeline.packer.count_packet\[4\]$_SDFF_PN0_/D
trace_pipeline.packer.count_packet\[5\]$_SDFF_PN0_/D
trace_pipeline.packer.count_packet\[6\]$_SDFF_PN0_/D
trace_pipeline.packer.count_packet\[7\]$_SDFF_PN0_/D
trace_pipeline.packer.has_packet$_SDFF_PN0_/D
directory_off$_SDFF_PN0_ (new)
register_file.request_off$_SDFF_PN0_ (new)
register_file.response_off$_SDFF_PN0_ (new)
