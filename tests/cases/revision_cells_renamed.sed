s/\\u_registers\.u_revision\.g_bit\[5\]\.u_tie /\\u_registers.u_revision.g_bit[5].u_tie_1 /
