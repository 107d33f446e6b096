# a final layout with its first placed logic cell (not fill or a tap) moved one site, 54 database
# units, to the east
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && !moved && $2 !~ /^(FILLER|PHY|TAP)_/ && match($0, / \+ PLACED \( -?[0-9]+ /) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) " + PLACED ( " words[4] + 54 " " substr($0, RSTART + RLENGTH)
  moved = 1
}
{ print }
