# One layout stage: the run ends on the named checks, then the stage's script
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
