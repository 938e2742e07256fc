# Stage run on extracted parasitics: it ends on placement, grid and wiring alone
check_run {placement power_grid routed}
source $::env(FLOW_SCRIPT)
