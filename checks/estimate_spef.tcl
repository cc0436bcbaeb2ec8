source $::env(KIT_TCL)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $SLOW_LIBS $MACRO_LIBS $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# placement estimates stand in for extraction in a dry run only
source $KIT_PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
