# a placed layout with input B of spare_r2c4_nand1 taken off its tie net and left floating
/^NETS/,/^END NETS/s/ ( spare_r2c4_nand1 B )//
