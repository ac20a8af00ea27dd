# strip given away along the south edge, in um
# The floorplan derives the depth from the netlist on every run. It is
# committed here at RTL freeze, and a netlist that then needs another depth
# stops the floorplan.
set strip_depth 21.870
set strip_utilization 48

# west, north and east pins come from the base floorplan
set base_floorplan build/base/floorplan.def
