# A copy of a sign-off timing table in which the first macro data input's hold slack is 5 ps
# lower, so that the flow reads that end point more optimistically than its limit allows.
BEGIN { FS = OFS = "\t" }
$1 == "slack" && $2 == "min" && !done && $6 ~ /\/u_macro[^\/]*\/(wd_in|addr_in)\[/ { $5 = sprintf("%.6f", $5 - 0.005); done = 1 }
{ print }
END { if (!done) exit 1 }
