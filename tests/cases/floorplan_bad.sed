# a floorplan that breaks the plan in four ways: a pair macro unmirrored and without its
# halo, a packet-in pin on M6, and tracks on M8
/^    - u_mem_l1\\\/u_macro_0 /s/ FN + HALO [0-9 ]*;/ N ;/
/^    - s_axis_tvalid + NET/,/;$/s/+ LAYER M4/+ LAYER M6/
/^TRACKS Y .* LAYER M7 ;/a TRACKS Y 116 DO 100 STEP 80 LAYER M8 ;
