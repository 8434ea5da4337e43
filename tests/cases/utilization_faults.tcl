# one check data sram is lost from the floorplan
odb::dbInst_destroy [find_macro u_check_data0]
