# an abstract with the shapes of s_axis_tvalid moved one M4 track (48 nm) north
$1 == "PIN" && $2 == "s_axis_tvalid" { inside = 1 }
$1 == "END" && $2 == "s_axis_tvalid" { inside = 0 }
inside && $1 == "RECT" {
  $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 0.048, $4, $5 + 0.048)
}
{ print }
