# Check run: the run ends on the script's own verdict and on timed endpoints alone
check_run timed
source $::env(CHECK_SCRIPT)
