# ports
set port_buffer BUFx4_ASAP7_75t_R
set free_test_pins {scan_en}

# tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# The RVT clock gates are 2.3 times slower at SS than at FF and the LVT
# tree's buffers 1.8 times, so a tree balanced at SS leaves the gated
# registers, most of the design, about 28 ps early at FF against the SRAMs.
# The 1.25 GHz grade has no hold window to spare for that on the paths into
# the root table, and gets its gates in the tree's threshold.
if {$grade ne ""} {
  set clock_gate_master ICGx1_ASAP7_75t_L
}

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

# Two of the derivative's nets of about 95 um across the band north of the
# leaf stacks came out of detailed routing with 334 and 377 ps of slew, over
# the 320 ps limit, so its repair on the global routes keeps 20% of the slew
# limit in hand.
set route_slew_margin {}
if {$derivative ne ""} {
  set route_slew_margin {-slew_margin 20}
}

# The grade's repair keeps 10 ps of setup in hand, so that the paths into the
# root table trade their hold buffers for faster cells while the hold window
# allows it.
if {$grade ne ""} {
  set setup_margin 10
}
