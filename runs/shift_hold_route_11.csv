# Hold slack (ps) in ste_shift on the routed database of run route-11, written by scripts/hold_endpoints.tcl
endpoint,hold_ss_ps,hold_ff_ps
access_address[0]$_DFF_P_/D,43.4,18.7
access_address[10]$_DFF_P_/D,34.7,14.5
access_address[11]$_DFF_P_/D,34.7,14.4
access_address[12]$_DFF_P_/D,39.9,16.7
access_address[13]$_DFF_P_/D,41.0,17.2
access_address[14]$_DFF_P_/D,37.9,15.9
access_address[15]$_DFF_P_/D,38.1,16.0
access_address[3]$_DFF_P_/D,36.8,15.3
access_address[4]$_DFF_P_/D,35.4,14.9
access_address[5]$_DFF_P_/D,44.5,18.5
access_address[6]$_DFF_P_/D,38.3,15.8
access_address[7]$_DFF_P_/D,33.2,13.7
access_address[8]$_DFF_P_/D,33.2,13.7
access_address[9]$_DFF_P_/D,34.9,14.5
access_write_data[10]$_DFF_P_/D,37.8,16.0
access_write_data[11]$_DFF_P_/D,37.9,16.4
access_write_data[12]$_DFF_P_/D,39.0,16.1
access_write_data[13]$_DFF_P_/D,36.4,15.0
access_write_data[3]$_DFF_P_/D,43.6,18.3
access_write_data[5]$_DFF_P_/D,37.9,16.7
access_write_data[9]$_DFF_P_/D,44.8,20.8
ring_out[167]$_DFF_P_/D,35.1,18.1
ring_out[178]$_DFF_P_/D,31.1,14.2
