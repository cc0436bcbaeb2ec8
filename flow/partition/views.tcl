source $::env(PARTITION_SETTINGS)
set corner $::env(CORNER)
source $::env(FLOW_SCRIPTS)/read_kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/2_place.odb
set views $::env(VIEWS)

# The driving cell on clk would be counted into every arc of the model, so
# the views are timed without the port drivers of the constraints.
set no_port_drivers 1
set sdc_file $::env(SDC_FUNC)
source $::env(FLOW_SCRIPTS)/read_constraints.tcl
source $KIT_PLATFORM_DIR/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
