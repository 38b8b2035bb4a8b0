# Place and route tool
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Hooks with the tool's own commands, sourced by the layout scripts where set
PNR_HOOK_FILES = tools/pnr_parasitics.tcl tools/pnr_reports.tcl
PNR_HOOKS = PNR_PARASITICS_HOOK=tools/pnr_parasitics.tcl PNR_REPORT_HOOK=tools/pnr_reports.tcl \
  PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' PNR_PORT_REPAIR_OPTIONS='$(PNR_PORT_REPAIR_OPTIONS)'

# The tree builder spends skew on timing unless its skew is bounded
PNR_CTS_OPTIONS = -max_skew $(CLOCK_MAX_SKEW)

# Repair leaves the nets of ports under case analysis alone unless told
PNR_PORT_REPAIR_OPTIONS = -case_ports
