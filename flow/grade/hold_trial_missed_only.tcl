# release 1.4 trial: as hold_trial_budgets.tcl, with hold repaired only at
# the endpoints that miss the margin, which is release 1.4's partition flow
source flow/grade/hold_trial_budgets.tcl
set hold_only_missed 1
