# a placed layout with the A input of the first synthesized cell in NETS taken off its net and put
# on the low tie net of spare_r0c0
NR == FNR {
  if (/^NETS/) nets = 1
  if (nets && !pin && match($0, /\( _[0-9]+_ A \)/)) pin = substr($0, RSTART, RLENGTH)
  next
}
/^NETS/ { nets = 1 }
nets && !moved && index($0, pin) { sub(/\( _[0-9]+_ A \) /, ""); moved = 1 }
nets && /^ *- spare_r0c0_lo / { sub(/spare_r0c0_lo /, "spare_r0c0_lo " pin " ") }
{ print }
