# the first output's setup budget taken far past its clock period
0,/^set_output_delay [-0-9.]* \(.*-max \)/s//set_output_delay 39.0000 \1/
