# Released layout with a trial arrangement's shapes, for the drop alone

read_db $::env(GRID_TRIAL_ODB)
source $::env(GRID_TRIAL_CHANGE)
write_def $::env(GRID_TRIAL_DEF)
