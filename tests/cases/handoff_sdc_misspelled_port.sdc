# Appended to a generated gsd_partition_func.sdc: the ingress port in_data[0]
# is misspelled, so the read check must report it as not found.
set_input_delay -clock clk -max 7.000 [get_ports {in_dta[0]}]
