# u_check_data2 is moved onto u_check_data3
set moved [find_macro u_check_data2]
set target [[find_macro u_check_data3] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] - 100000}] [$target yMin]
$moved setPlacementStatus FIRM
