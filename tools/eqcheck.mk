# Equivalence of the partition's latest netlist with its RTL (eqcheck)

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib
EQ_PARTITION_NETLIST = $(firstword $(wildcard $(BUILD)/psb_partition/place.v) $(BUILD)/psb_partition/synth.v)
EQ_PARTITION_DIR = $(BUILD)/eqcheck/psb_partition

.PHONY: equivalence-partition
equivalence-partition: $(EQ_PARTITION_NETLIST)
	rm -rf $(EQ_PARTITION_DIR)
	mkdir -p $(EQ_PARTITION_DIR)/in
	gatesyn ref --top psb_partition $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_PARTITION_DIR)/in/ref.findings -o $(EQ_PARTITION_DIR)/in/ref.v $(PARTITION_RTL)
	@# The chain ends are compared nowhere: scan_out leaves the netlist's port list too
	sed -e '1,/;/s/scan_out, *//' -e 's/^\( *\)output\( *\[[0-9]*:0\]\)* *scan_out *;/\1wire\2 scan_out;/' \
	  $(EQ_PARTITION_NETLIST) > $(EQ_PARTITION_DIR)/in/net.v
	cp -r $(BUILD)/psb_partition/stages $(EQ_PARTITION_DIR)/in/stages
	@# Scan is held off, as the sign-off comparison holds it
	@libs=$$(printf "'%s', " $(EQ_LIBS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'psb_partition'"; \
	  echo "verilog_design2_top: 'psb_partition'"; \
	  echo "liberty_files: [$${libs%, }]"; \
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
	} > $(EQ_PARTITION_DIR)/job.yaml
	cd "$$(realpath $(EQ_PARTITION_DIR))" && eqcheck --config job.yaml
