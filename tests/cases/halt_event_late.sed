/assign halted = /s/(line_error || overrun || /(/
