# hold repair only at the endpoints that miss the margin, keeping nothing in
# hand at those that meet it
set ::hold_repair_args {-hold_missed_only}
