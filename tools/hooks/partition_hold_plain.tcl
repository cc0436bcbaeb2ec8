# hold repair on the plain timing that sign-off reads
set_signoff_aim -off
