source $::env(KIT_TCL)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}

switch -- $corner {
  SS { set corner_libs $SLOW_LIBS }
  TT { set corner_libs $TYPICAL_LIBS }
  FF { set corner_libs $FAST_LIBS }
  default { error "unknown corner $corner" }
}
foreach lib [concat $corner_libs $MACRO_LIBS] {
  read_liberty $lib
}
