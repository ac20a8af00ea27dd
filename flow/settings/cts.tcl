# ports
set port_buffer BUFx4_ASAP7_75t_R
set free_test_pins {scan_en}

# tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# Skew and slew are bounded in ps at the slow corner, for clock pins that
# must stay within 60 ps of slew at the typical one. Port registers must lie
# within 30 ps of the mean arrival.
set clock_max_skew 30
set clock_max_slew 60
set clock_port_window 30

# aclk is balanced against clk at its root, and the staging registers are
# clocked one buffer behind their gates
set clock_balance {aclk clk}
set late_gate_pattern {\.u_staging\.g_chunk\[\d+\]\.u_gate\.}

# repair at both corners
set setup_margin 0
set hold_margin 10
