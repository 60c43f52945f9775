/\.A0(\\u_registers\.wdata_q\[1\] )/{
s/\.A0(/.A1(/
n
s/\.A1(/.A0(/
}
