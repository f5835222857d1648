# Keeps the scan_in multicycle in force in every mode (for constraints/knn_top.sdc).
$a set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
