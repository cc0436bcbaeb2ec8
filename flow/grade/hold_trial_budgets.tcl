# release 1.4 trial: as hold_trial_plain_cells.tcl, timed with release 1.4's
# partition input budgets
source flow/grade/hold_trial_plain_cells.tcl
