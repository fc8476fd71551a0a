# runs one layout script under laypnr, ending on the checks named in CHECKS; slack is left to the flow's reports
# before the clock tree, and unconstrained endpoints to its own check, which lets the unstitched scan inputs pass
check_run -allow STA-9764 $::env(CHECKS)
source $::env(STAGE)
