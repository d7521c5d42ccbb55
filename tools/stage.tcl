# One layout stage: the run ends on the named checks, then the stage's script
check_run -allow $::env(STAGE_ALLOW) -handled $::env(STAGE_HANDLED) $::env(STAGE_CHECKS)

# Settings that the stage asks for are stored in the design, so they are
# applied again after every load
if {[string trim [string map {; ""} $::env(STAGE_SETTINGS)]] ne ""} {
  proc apply_stage_settings {args} {
    uplevel #0 $::env(STAGE_SETTINGS)
  }
  trace add execution read_db leave apply_stage_settings
  trace add execution link_design leave apply_stage_settings
}

source $::env(STAGE_SCRIPT)
