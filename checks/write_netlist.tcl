source $::env(KIT_TCL)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
