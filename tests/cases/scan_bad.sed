# one scan flop with its scan input tied low, which breaks the chain that holds it
/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* \\u_input\/skid_user\[1\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
