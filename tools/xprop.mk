# Four-state reset runs (poppy): the RTL of both levels and the partition's final netlist

XPROP_DIR = $(BUILD)/checks/xprop
XPROP_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_PARTITION_NETLIST = $(BUILD)/psb_partition/final.v
XPROP_RTL_DIR = rtl
XPROP_TOP_RTL = $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(SIM_RTL))
XPROP_PARTITION_RTL = $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,$(PARTITION_RTL))
XPROP_TIMEOUT = 600
XPROP_POPPY = timeout $(XPROP_TIMEOUT) poppy sim --timescale 1ns/1ps --top xprop_tb --threads 1 --build-threads 3

# Verdict: the bench's summary line, which it prints only at the end of the run,
# and none of its own errors. Assertions of the RTL that fire while the start
# state is still unknown are counted and shown, but do not decide.
define xprop_run
	@mkdir -p $(XPROP_DIR)/$(1)
	python3 scripts/xprop_bench.py --top $(2) $(3) --output $(XPROP_DIR)/$(1)/xprop_tb.sv $(4)
	@$(XPROP_POPPY) --cache $(XPROP_DIR)/$(1)/cache $(5) $(XPROP_DIR)/$(1)/xprop_tb.sv > $(XPROP_DIR)/$(1)/run.log 2>&1; \
	grep -h "^XPROP" $(XPROP_DIR)/$(1)/run.log | tail -20; \
	echo "RTL assertion failures: $$(grep -c ProcAssertFail $(XPROP_DIR)/$(1)/run.log), first at $$(grep -m1 -A1 ProcAssertFail $(XPROP_DIR)/$(1)/run.log | grep -o 'Time: [0-9]*' || echo none)"; \
	grep -q "^XPROP $(2): [1-9][0-9]* samples after reset, 0 unknown" $(XPROP_DIR)/$(1)/run.log \
	  && ! grep -q "control outputs unknown after reset" $(XPROP_DIR)/$(1)/run.log \
	  && echo "PASS xprop $(1)" || { tail -5 $(XPROP_DIR)/$(1)/run.log; echo "FAIL xprop $(1)"; exit 1; }
endef

.PHONY: xprop xprop-rtl xprop-partition-rtl xprop-partition-netlist
xprop: xprop-rtl xprop-partition-rtl xprop-partition-netlist

xprop-rtl: $(XPROP_TOP_RTL)
	$(call xprop_run,rtl_top,laumontite_psb,--rtl $(XPROP_RTL_DIR)/laumontite_psb.sv,,$(XPROP_TOP_RTL) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)

xprop-partition-rtl: $(XPROP_PARTITION_RTL)
	$(call xprop_run,rtl_partition,psb_partition,--rtl $(XPROP_RTL_DIR)/psb_partition.sv,,$(XPROP_PARTITION_RTL) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv)

# The netlist starts from X with the kit's own cell models, without their timing
xprop-partition-netlist: $(XPROP_PARTITION_NETLIST)
	$(call xprop_run,netlist_partition,psb_partition,--netlist $(XPROP_PARTITION_NETLIST),--cell-models $(XPROP_KIT_MODELS) $(XPROP_DIR)/netlist_partition/cells.v,-nospecify $(XPROP_DIR)/netlist_partition/cells.v tb/models/fakeram_256x128.sv $(XPROP_PARTITION_NETLIST))
