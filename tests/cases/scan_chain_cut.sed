# chain 5 cut at its input
s/\.SI(scan_in\[5\])/.SI(1'b0)/
