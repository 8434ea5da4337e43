s/sky130_fd_sc_hd__sdfxtp_\([124]\) \(\\u_lookup\.s2_table_port\)/sky130_fd_sc_hd__sdfrtp_\1 \2/
s/sky130_fd_sc_hd__dfxtp_\([124]\) \(\\u_lookup\.s2_table_port\)/sky130_fd_sc_hd__dfrtp_\1 \2/
