s/^  assign stage_load\[5\] = .*;$/  assign stage_load[5] = advance;/
s/^  assign stage_load\[\([1-4]\)\] = stage_load\[\([2-5]\)\] | .*;$/  assign stage_load[\1] = stage_load[\2];/
