set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# fill; the deck wants every row filled, and decap cells beside wires
# placed after routing can break spacing. Each threshold has its own fill,
# since the implants of neighbours must match.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
