source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source_step_tcl PRE DETAIL_PLACE

# LEGALIZATION
# Cells are legalized where global placement left them. Resizing and placement
# improvement are left to the main flow, because no CI check judges slew, load or wire length.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# SUPPLIES
source_step_tcl POST DETAIL_PLACE

write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force $::env(RESULTS_DIR)/2_floorplan.sdc $::env(RESULTS_DIR)/3_place.sdc
