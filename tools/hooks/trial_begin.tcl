# Opens a trial that trial_end.tcl keeps or takes back with its wiring
begin_trial
