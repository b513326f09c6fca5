# Hold slack (ps) in ste_shift on the routed database of run route-6, written by scripts/hold_endpoints.tcl
endpoint,hold_ss_ps,hold_ff_ps
access_address[0]$_DFF_P_/D,8.8,-0.6
access_address[10]$_DFF_P_/D,2.1,-3.7
access_address[11]$_DFF_P_/D,3.2,-3.3
access_address[12]$_DFF_P_/D,5.9,-2.1
access_address[13]$_DFF_P_/D,4.0,-2.9
access_address[14]$_DFF_P_/D,5.2,-2.3
access_address[15]$_DFF_P_/D,4.3,-2.7
access_address[3]$_DFF_P_/D,3.8,-3.0
access_address[4]$_DFF_P_/D,2.7,-3.3
access_address[5]$_DFF_P_/D,9.5,-0.6
access_address[6]$_DFF_P_/D,6.9,-1.8
access_address[7]$_DFF_P_/D,1.2,-4.1
access_address[8]$_DFF_P_/D,1.5,-3.9
access_address[9]$_DFF_P_/D,1.9,-3.9
access_write_data[10]$_DFF_P_/D,5.3,-2.4
access_write_data[11]$_DFF_P_/D,5.5,-2.2
access_write_data[12]$_DFF_P_/D,6.5,-2.4
access_write_data[13]$_DFF_P_/D,4.1,-3.3
access_write_data[3]$_DFF_P_/D,9.2,-0.9
access_write_data[5]$_DFF_P_/D,5.8,-1.5
access_write_data[9]$_DFF_P_/D,-2.8,-5.9
ring_out[167]$_DFF_P_/D,3.1,-2.4
ring_out[178]$_DFF_P_/D,3.7,-1.9
