# a west pin moved to the north edge
/^    - s_axi_awvalid /,/;/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1000000 99999999 )/
# an east pin put on met5
/^    - m_axi_rdata\[0\] /,/;/s/LAYER met3/LAYER met5/
# a south-row macro turned over
/u_check_data2\.u_macro sky130_sram/s/) N ;/) FS ;/
# the channel blockages dropped
/PLACEMENT + SOFT RECT/d
# the first scan data pin of the nets cut from its chain
0,/( [^ ]* SCD )/s/( [^ ]* SCD )//
