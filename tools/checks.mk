# Hooks with the router's own commands for the flat timing check
FLAT_TIMING_HOOKS = FLAT_TIMING_HOOK=tools/flat_timing_hook.tcl
