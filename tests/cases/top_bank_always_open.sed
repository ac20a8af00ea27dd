# top stage bank enable stuck at 1
s/^  assign active = pass_in\.valid & walk_in\.route & (walk_in\.level == 2'd0);$/  assign active = 1'b1;/
