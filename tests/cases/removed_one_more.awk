# a netlist change that also removes one start cell, _00001_
{ print }
/^ *removed / && !done { print "  removed _00001_ (INVx1_ASAP7_75t_R)"; done = 1 }
