# clock pins of port registers
# A port register is mended once it lies more than 5 ps inside the clock
# report's window from the mean arrival. The 5 ps cover the 1.4 ps between
# the router's extraction and the sign-off's on the strip's tree, and the
# shift of the mean after an edit.
set eco_port_aim [expr {$clock_port_window - 5}]

# The smallest buffer that the flow may use. Ahead of one register it adds
# about 22 ps at SS and 11 ps at FF.
set eco_clock_delay_cell BUFx2_ASAP7_75t_R

# rounds of edits, each routed and extracted again
set eco_rounds 3

# Hold slack kept at every scene on the router's extraction: the flow's
# margin, and 2 ps because the sign-off's extraction read FF hold 1.4 ps
# lower on the base layout of run r08.
set eco_hold_margin [expr {$hold_margin + 2}]

# On the grade's first base layout the sign-off read FF hold 2.4 ps lower
# than the router, at the root table's address pins, so its ECO keeps 4 ps.
if {$grade ne ""} {
  set eco_hold_margin [expr {$hold_margin + 4}]
}

# The grade's paths from the key port into the root table have a window of
# 20 to 40 ps between setup at SS and hold at FF, narrower than one hold
# buffer, so the ECO gives single hold buffers on late paths a faster
# threshold while the hold margin allows it.
set eco_hold_trade [expr {$grade ne ""}]
