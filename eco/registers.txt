# Registers whose next state the patch changes, one pattern a line. A pattern is matched
# against the register's name without the suffix that synthesis appends ($_DFF...), and * is
# the only wildcard. Registers that the patch adds are found without a pattern.
u_runs.state[*
u_runs.skip_then_discard
