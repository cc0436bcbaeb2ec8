# A constraint whose objects match nothing is only a warning to the timer,
# so the messages of the reading are kept and any warning stops the stage.
# STA-1122 is left out, because it tells of an arc that the fast corner's
# XOR and XNOR cells lack, which the first timing after the reading reports.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![string match {*STA-1122*} $line]} {
    error "constraints: $sdc_file: $line"
  }
}
