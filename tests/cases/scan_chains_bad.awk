# the flops at positions 10 and 11 of chain 2 swapped, chain 7 one flop short and the first spare
# flop left out of the unstitched list
$1 == "chains" { $4 = $4 - 1 }
$1 == "chain" && $2 == 7 { last = $10 - 1; $10 = last; $12 = $12 - 1; $14 = $12 % 2 ? "yes" : "no" }
$1 == "flop" && $2 == 7 && $3 == last { next }
$1 == "flop" && $2 == 2 && $3 == 10 { held = $0; first = $4; next }
$1 == "flop" && $2 == 2 && $3 == 11 { second = $4; $4 = first; current = $0; $0 = held; $4 = second; print; $0 = current }
$1 == "spare" && !dropped { dropped = 1; next }
{ print }
