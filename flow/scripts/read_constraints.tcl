# A constraint whose objects match nothing is only a warning to the timer,
# so the messages of the reading are kept and any warning stops the stage.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_messages line]} {
  error "constraints: $sdc_file: $line"
}
