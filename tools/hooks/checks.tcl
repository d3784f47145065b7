# the strict run stops at a constraint that matches nothing; the checks that follow are the flow's own
check_run {}
