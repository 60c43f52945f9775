/assign halted = /s/(line_error || overrun || /(line_error || /
