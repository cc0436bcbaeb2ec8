source $::env(KIT_TCL)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}

proc corner_libs {corner} {
  switch -- $corner {
    SS { return $::SLOW_LIBS }
    TT { return $::TYPICAL_LIBS }
    FF { return $::FAST_LIBS }
    default { error "unknown corner $corner" }
  }
}

# A stage that repairs hold loads the slow and the fast corner together
# (corners set), every other session one corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [corner_libs $name] $MACRO_LIBS] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [corner_libs $corner] $MACRO_LIBS] {
    read_liberty $lib
  }
}
