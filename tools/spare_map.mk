# the change's gates mapped onto the spare cells' masters, for the least area
SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R

# $(1) patch module, $(2) mapped netlist
spare_map = SPARE_PATCH=$(1) SPARE_MAPPED=$(2) SPARE_MASTERS="$(SPARE_MASTERS)" gatesyn tools/spare_map.tcl

SPARE_MAP_VERSION = gatesyn --version
