# a floorplan that breaks the plan in six ways: a pair macro unmirrored and without its
# halo, a packet-in pin on M6, tracks on M8, the pins of the VDD pad at (22.5, 19.86) moved
# 20 um north off it, and a VSS strap across that pad
/^    - u_mem_l1\\\/u_macro_0 /s/ FN + HALO [0-9 ]*;/ N ;/
/^    - s_axis_tvalid + NET/,/;$/s/+ LAYER M4/+ LAYER M6/
/^TRACKS Y .* LAYER M7 ;/a TRACKS Y 116 DO 100 STEP 80 LAYER M8 ;
s/^        + FIXED ( 15000 19860 ) N$/        + FIXED ( 15000 39860 ) N/
/^    - VSS ( PIN VSS )/,/^END SPECIALNETS/{
/^      + ROUTED /a\      NEW M7 544 + SHAPE STRIPE ( 22500 10000 ) ( 22500 20000 )
}
