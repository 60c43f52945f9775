/sky130_fd_sc_hd__mux2_2 spare_/{
N
N
N
/\.X(\\u_registers\.halt_next )/{
s/\.A0(/.SWAP(/
s/\.A1(/.A0(/
s/\.SWAP(/.A1(/
}
}
