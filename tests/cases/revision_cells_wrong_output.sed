/\\u_registers\.u_revision\.g_bit\[1\]\.u_tie /,/;/{
s/\.HI(/.SWAP(/
s/\.LO(/.HI(/
s/\.SWAP(/.LO(/
}
