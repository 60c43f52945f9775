create_clock -name clock -period 12.5 [get_ports clock]
set_input_delay -clock clock 1.0 [get_ports no_such_port]
