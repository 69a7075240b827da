# The strict run judges only what the gate script reports, not laypnr's own end checks.
check_run {}
