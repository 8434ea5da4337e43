source constraints/func.sdc
set_false_path -from [get_ports s_axi_awuser*]
