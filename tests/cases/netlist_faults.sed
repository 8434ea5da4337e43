# the drivers of two subordinate response valids exchanged
s/(s_axi_rvalid)/(s_axi_fault_swap)/g
s/(s_axi_bvalid)/(s_axi_rvalid)/g
s/(s_axi_fault_swap)/(s_axi_bvalid)/g
