# shift mode of the 900 MHz grade: the same as at 850 MHz, since the tester
# shifts both clocks at 100 MHz in either grade
source [file join [file dirname [info script]] binner.shift.sdc]
