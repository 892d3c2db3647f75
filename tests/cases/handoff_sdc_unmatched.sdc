set_load -pin_load 0.020000 [get_ports {fl_data_typo[0]}]
