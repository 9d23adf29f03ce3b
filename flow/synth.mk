# Cell list, synthesis and audit rules

BUILD ?= build
PYTHON3 ?= python3
YOSYS ?= yosys
SYNTH_TIMEOUT ?= 3600
SYNTH_LAGS ?= 48

CELLS_DIR := $(BUILD)/cells
CELL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CELL_LIBS := $(foreach corner,$(CELL_CORNERS),$(CELLS_DIR)/sg13g2_stdcell_approved_$(corner).lib)
CELL_LISTS := $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt
RTL_SOURCES := $(wildcard rtl/*.sv)
SYNTH_NETLISTS := $(BUILD)/olc_chan/1_synth.v $(BUILD)/olc_top/1_synth.v
AUDIT_NETLISTS += $(SYNTH_NETLISTS)

.PHONY: cells cell-list-test synth synth-chan synth-top synth-chan-lags audit

# Approved cells and filtered Liberty
cells: $(CELL_LISTS) $(CELL_LIBS)

$(CELL_LISTS) $(CELL_LIBS) &: scripts/cell_list.py
	$(PYTHON3) scripts/cell_list.py --out $(CELLS_DIR)

cell-list-test:
	tests/cell_list_test.sh

# Synthesis of each level
# The audit's per-unit table is appended to the level's report, and a netlist
# that fails it is deleted so that make does not take it as built.
synth: synth-chan synth-top
synth-chan: $(BUILD)/olc_chan/1_synth.v
synth-top: $(BUILD)/olc_top/1_synth.v

$(SYNTH_NETLISTS): $(BUILD)/%/1_synth.v: flow/synth.tcl $(RTL_SOURCES) $(CELL_LISTS) $(CELL_LIBS)
	@mkdir -p $(BUILD)/synth/$* $(BUILD)/$*
	SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_WORK=$(BUILD)/synth/$* SYNTH_CELLS=$(CELLS_DIR) \
	  timeout $(SYNTH_TIMEOUT) $(YOSYS) -q -l $(BUILD)/synth/$*/synth.log -c flow/synth.tcl
	$(PYTHON3) scripts/audit.py --units --approved $(CELLS_DIR)/approved.txt \
	  $(BUILD)/synth/$*/1_synth_hier.v >>$(BUILD)/$*/synth_stat.txt || { rm -f $@; exit 1; }

# Partition at another lag count, for sizing only
synth-chan-lags: $(CELL_LISTS) $(CELL_LIBS)
	@mkdir -p $(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS)
	SYNTH_TOP=olc_chan SYNTH_LAGS=$(SYNTH_LAGS) SYNTH_OUT=$(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS) \
	  SYNTH_WORK=$(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS) SYNTH_CELLS=$(CELLS_DIR) \
	  timeout $(SYNTH_TIMEOUT) $(YOSYS) -q -l $(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS)/synth.log -c flow/synth.tcl
	$(PYTHON3) scripts/audit.py --units --approved $(CELLS_DIR)/approved.txt \
	  $(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS)/1_synth_hier.v >>$(BUILD)/synth/olc_chan_lags$(SYNTH_LAGS)/synth_stat.txt

# Cell audit of every listed netlist
audit: $(AUDIT_NETLISTS) $(CELL_LISTS)
	$(PYTHON3) scripts/audit.py --approved $(CELLS_DIR)/approved.txt $(AUDIT_NETLISTS)
