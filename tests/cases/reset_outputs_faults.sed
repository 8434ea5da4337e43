# the write data count loses its reset, so m_axi_wvalid is unknown after reset
s/^      w_count <= '0;/      w_count <= w_count;/
