# Synthesis of the partition and the top (gatesyn)

PARTITION_RTL = rtl/psb_pkg.sv rtl/psb_clock_gate.sv rtl/psb_sram_256x128.sv rtl/psb_bank_pair.sv \
  rtl/psb_write_path.sv rtl/psb_read_path.sv rtl/psb_gearbox.sv rtl/psb_sequencer.sv rtl/psb_partition.sv
TOP_RTL = rtl/psb_pkg.sv $(sort $(filter-out rtl/psb_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
# The top's synthesis reads the partition's budget view, which
# mk/layout_top.mk writes from the partition's pin file and constraints, so
# the top's netlist does not follow the partition's layout (RL-05)
TOP_SYNTH_PARTITION_LIBERTY = $(BUILD)/laumontite_psb/budget/psb_partition_slow.lib

.PHONY: synth synth-partition synth-top
synth: synth-partition synth-top
synth-partition: $(BUILD)/psb_partition/synth.v
synth-top: $(BUILD)/laumontite_psb/synth.v

# Redo a level only when its sources, script, constraints or the tool change
$(BUILD)/psb_partition/synth.inputs $(BUILD)/laumontite_psb/synth.inputs: export STAMP_EXTRA = $(SYNTH_VERSION)

$(BUILD)/psb_partition/synth.inputs: FORCE
	$(call content_stamp,tools/synth.tcl constraints/psb_partition_func.sdc $(PARTITION_RTL))

$(BUILD)/laumontite_psb/synth.inputs: $(TOP_SYNTH_PARTITION_LIBERTY) FORCE
	$(call content_stamp,tools/synth.tcl constraints/laumontite_psb_func.sdc $(TOP_RTL) $(TOP_SYNTH_PARTITION_LIBERTY))

$(BUILD)/psb_partition/synth.v: $(BUILD)/psb_partition/synth.inputs
	gatesyn tools/synth.tcl psb_partition $(@D) $(PARTITION_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/thresholds.txt

$(BUILD)/laumontite_psb/synth.v: $(BUILD)/laumontite_psb/synth.inputs
	PARTITION_LIBERTY=$(TOP_SYNTH_PARTITION_LIBERTY) gatesyn tools/synth.tcl laumontite_psb $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/thresholds.txt
