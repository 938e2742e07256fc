# Stage run on extracted parasitics: it ends on placement, grid and wiring alone
# DRT-1231 (a pin left without access point) is handled: the repair stage then routes every signal
# net again, and only a second stop counts.
check_run -handled DRT-1231 {placement power_grid routed}
source $::env(FLOW_SCRIPT)
