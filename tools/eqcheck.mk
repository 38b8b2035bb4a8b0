# Equivalence of the partition's latest netlist with its RTL (eqcheck)

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib
EQ_PARTITION_NETLIST = $(firstword $(wildcard $(BUILD)/psb_partition/place.v) $(BUILD)/psb_partition/synth.v)
EQ_PARTITION_DIR = $(BUILD)/eqcheck/psb_partition

# One comparison: $(1) target, $(2) netlist, $(3) work folder, $(4) RTL, $(5) hint stages
define equivalence_job
.PHONY: $(1)
$(1): $(2) $(4)
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top psb_partition $$(addprefix --lib ,$$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4)
	@# The chain ends are compared nowhere: scan_out leaves the netlist's port list too
	sed -e '1,/;/s/scan_out, *//' -e 's/^\( *\)output\( *\[[0-9]*:0\]\)* *scan_out *;/\1wire\2 scan_out;/' \
	  $(2) > $(3)/in/net.v
	cp -r $(5) $(3)/in/stages
	@# Scan is held off, as the sign-off comparison holds it
	@libs=$$$$(printf "'%s', " $$(EQ_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'psb_partition'"; \
	  echo "verilog_design2_top: 'psb_partition'"; \
	  echo "liberty_files: [$$$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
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
$(eval $(call equivalence_job,equivalence-partition,$(EQ_PARTITION_NETLIST),$(EQ_PARTITION_DIR),$$(PARTITION_RTL),$(BUILD)/psb_partition/stages))
