/ -max .*\[get_ports {bist_start}\]$/s/^set_input_delay [-0-9.]* /set_input_delay 9.000000 /
