# Equivalence of each level's latest netlist with its RTL (eqcheck)

comma := ,
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram_256x64.lib
EQ_PARTITION_NETLIST = $(firstword $(wildcard $(BUILD)/psb_partition/place.v) $(BUILD)/psb_partition/synth.v)
EQ_PARTITION_DIR = $(BUILD)/eqcheck/psb_partition

# The top's routed netlist against the top's RTL, with the partition a black box on
# both sides. Two clocks, so the job's control rule is off: the crossings are the
# sign-off command's crossings check, not this proof.
EQ_TOP_NETLIST = $(BUILD)/laumontite_psb/final.v
EQ_TOP_DIR = $(BUILD)/eqcheck/laumontite_psb
EQ_TOP_RTL = $(TOP_RTL)
EQ_TOP_JOB = echo "control_rule: off"; echo "reset: {core_rst_n: 0, apb_rst_n: 0}"; echo "reset_cycles: 8"; \
  echo "unset_registers: chosen_after_reset";
# The synthesis stages name the partition, so each copy gets its black box
EQ_TOP_STAGES = for stage in $(EQ_TOP_DIR)/in/stages/*.v; do cat $(EQ_TOP_DIR)/in/ref.v.boxes >> $$stage; done

# One comparison: $(1) target, $(2) netlist, $(3) work folder, $(4) RTL, $(5) hint stages,
# $(6) top module, $(7) clocks, $(8) more reference options, $(9) more job lines,
# $(10) a step on the copy of the stages
define equivalence_job
.PHONY: $(1)
$(1): $(2) $(4)
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top $(6) $$(addprefix --lib ,$$(EQ_LIBS)) $(8) --remove-port scan_out \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4)
	@# The chain ends are compared nowhere: scan_out leaves the netlist's port list too
	perl -0pe 's/(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$$$$1/; s/(module\s+\w+\s*\([^;]*?),\s*scan_out\s*\)/$$$$1)/; s/^(\s*)output(\s*\[\d+:0\])?\s*scan_out\s*;/$$$$1wire$$$$2 scan_out;/m' \
	  $(2) > $(3)/in/net.v
	cp -r $(5) $(3)/in/stages
	$(10)
	@# Scan is held off, as the sign-off comparison holds it
	@libs=$$$$(printf "'%s', " $$(EQ_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(6)'"; \
	  echo "verilog_design2_top: '$(6)'"; \
	  echo "liberty_files: [$$$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(7)]"; \
	  $(9) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(3)/job.yaml
	cd "$$$$(realpath $(3))" && eqcheck --config job.yaml
endef

# The RTL lists are set in synth.mk, read after this file, so they are passed unexpanded
$(eval $(call equivalence_job,equivalence-partition,$(EQ_PARTITION_NETLIST),$(EQ_PARTITION_DIR),$$(PARTITION_RTL),$(BUILD)/psb_partition/stages,psb_partition,'core_clk',,true;,true))
$(eval $(call equivalence_job,equivalence-top,$(EQ_TOP_NETLIST),$(EQ_TOP_DIR),$$(EQ_TOP_RTL),$(BUILD)/laumontite_psb/stages,laumontite_psb,'core_clk'$(comma) 'apb_clk',--blackbox psb_partition,$$(EQ_TOP_JOB),$$(EQ_TOP_STAGES)))
