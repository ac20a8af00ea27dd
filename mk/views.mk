# hand-off views of one outline: GDS, LEF, Liberty at three corners,
# netlist, SPEF and SDC, all under build/<outline>/views
VIEW_DIR = $(BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: views

views: $(BUILD)/final.gds
	@mkdir -p $(VIEW_DIR)
	grep -v "set_driving_cell" $(FUNC_SDC) > $(VIEW_DIR)/view_constraints.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_DIR)/view_constraints.sdc $(PNR_CMD) flow/views.tcl \
	    > $(VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(VIEW_DIR)/lpm_slice.gds
	cp $(BUILD)/final.v $(VIEW_DIR)/lpm_slice.v
	cp $(BUILD)/final.spef $(VIEW_DIR)/lpm_slice.spef
	@ls $(VIEW_DIR)
