# first scan flop of the netlist drives its chain from the inverted output
0,/^ sky130_fd_sc_hd__sdf\([rx]\)tp_[0-9] /{
    s// sky130_fd_sc_hd__sdf\1bp_1 /
    T
    n
    s/^\( *\)\.Q(/\1.Q_N(/
}
