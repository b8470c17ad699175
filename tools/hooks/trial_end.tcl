# Ends the trial of trial_begin.tcl: kept if ::trial_keep is 1, else the design and its wiring go back
if {$::trial_keep} {
  end_trial -keep
} else {
  end_trial -undo
}
