# a load on a port that the block lacks
$a\
set_load -pin_load 4.0000 [get_ports {key_spare}]
