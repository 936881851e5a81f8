/^set_input_delay 500\.000 .* -max .*\[get_ports {cand_credit}\]$/s/^set_input_delay 500\.000 /set_input_delay 100.000 /
