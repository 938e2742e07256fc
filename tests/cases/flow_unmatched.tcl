# Constraint that names no object, for the flow checks

set_false_path -from [get_ports seq_issue_nonexistent]
