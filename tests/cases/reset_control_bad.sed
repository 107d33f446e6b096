# CONTROL is set, not cleared, by the core reset
s/^      control_q <= 1'b0;$/      control_q <= 1'b1;/
