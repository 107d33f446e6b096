s/^  assign stage_load\[5\] = .*;$/  assign stage_load[5] = advance;/
s/^  assign stage_load\[\([1-4]\)\] = stage_load\[\([2-5]\)\] | .*;$/  assign stage_load[\1] = stage_load[\2];/
s/^  assign advance = {1'b0, count} + {3'b000, beats} <= 5'd8;$/  assign advance = {1'b0, count} + {3'b000, beats} <= 5'd2;/
