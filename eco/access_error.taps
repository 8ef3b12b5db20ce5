# nets of the start's final netlist that the change taps, as functions of registers and ports

# request decode
valid true ({u_regif.u_request_crossing.toggle_seen} ^ {u_regif.u_request_crossing.response_toggle}) * {bus_rst_core_n} * !{link_clear}
status_address inverted !{u_regif.request_address[9]} * !{u_regif.request_address[8]} * !{u_regif.request_address[7]} * !{u_regif.request_address[6]} * !{u_regif.request_address[5]} * !{u_regif.request_address[4]} * !{u_regif.request_address[3]} * !{u_regif.request_address[2]} * !{u_regif.request_address[1]} * {u_regif.request_address[0]}
coef_address define !{u_regif.request_address[9]} * {u_regif.request_address[8]}
low_address define !{u_regif.request_address[9]} * !{u_regif.request_address[8]} * !{u_regif.request_address[7]} * !{u_regif.request_address[6]} * !{u_regif.request_address[5]} * !{u_regif.request_address[4]} * !{u_regif.request_address[3]}
mapped define low_address * (!{u_regif.request_address[2]} + {u_regif.request_address[1]} * !{u_regif.request_address[0]}) + coef_address

# set term: the response error ahead of its register, which the link clear already masks
response_error true !{link_clear} * (!mapped + {u_regif.request_write} * coef_address * !({u_regif.request_wstrb[0]} * {u_regif.request_wstrb[1]}))

# clear term: a write of STATUS with its low byte strobe
clear_strobe true valid * {u_regif.request_write} * status_address * {u_regif.request_wstrb[0]}
clear_data true {u_regif.request_wdata[3]}

# read term: no write and no link clear
read_masked inverted !{link_clear} * !{u_regif.request_write}

# test
scan_enable true {scan_en}
