s/assign halted = halt_next \&\& /assign halted = halt_q \&\& /
