# every setup budget of the outputs left out
/^set_output_delay .* -max /d
