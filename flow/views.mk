# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_CHAN_SOURCE := $(BUILD)/olc_chan
VIEW_TOP_SOURCE := $(BUILD)/olc_top
CHAN_VIEWS := $(VIEWS_DIR)/olc_chan
TOP_VIEWS := $(VIEWS_DIR)/olc_top
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEWS_CHECK_DIR ?= $(BUILD)/views_check

CHAN_VIEW_FILES := $(addprefix $(CHAN_VIEWS)/,olc_chan.gds olc_chan.lef olc_chan.v approved.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(CHAN_VIEWS)/olc_chan_$(corner).lib $(CHAN_VIEWS)/olc_chan_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(CHAN_VIEWS)/olc_chan.$(mode).sdc)
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,olc_top.gds olc_top.lef olc_top.v olc_top_assembled.v approved.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/olc_top_$(corner).lib $(TOP_VIEWS)/olc_top_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/olc_top.$(mode).sdc)

.PHONY: views views-check
views: $(CHAN_VIEW_FILES) $(TOP_VIEW_FILES)

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# The final stage writes the netlist and the parasitics of each corner
# beside its database.
$(VIEW_CHAN_SOURCE)/9_final.v $(VIEW_TOP_SOURCE)/9_final.v: %/9_final.v: %/9_final.odb
	@test -s $@

$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHAN_SOURCE)/9_final_$(corner).spef): $(VIEW_CHAN_SOURCE)/9_final.odb
	@test -s $@

$(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP_SOURCE)/9_final_$(corner).spef): $(VIEW_TOP_SOURCE)/9_final.odb
	@test -s $@

# Partition: its flow writes every view but the constraints
$(CHAN_VIEWS)/olc_chan.gds: $(VIEW_CHAN_SOURCE)/6_final.gds
	$(copy_view)

$(CHAN_VIEWS)/olc_chan.lef: $(VIEW_CHAN_SOURCE)/olc_chan.lef
	$(copy_view)

$(CHAN_VIEWS)/olc_chan_%.lib: $(VIEW_CHAN_SOURCE)/olc_chan_%.lib
	$(copy_view)

$(CHAN_VIEWS)/olc_chan.v: $(VIEW_CHAN_SOURCE)/9_final.v
	$(copy_view)

$(CHAN_VIEWS)/olc_chan_%.spef: $(VIEW_CHAN_SOURCE)/9_final_%.spef
	$(copy_view)

$(CHAN_VIEWS)/approved.txt $(TOP_VIEWS)/approved.txt: $(CELLS_DIR)/approved.txt
	$(copy_view)

# Top: the GDS already holds the partition and both memories
$(TOP_VIEWS)/olc_top.gds: $(VIEW_TOP_SOURCE)/6_final.gds
	$(copy_view)

$(TOP_VIEWS)/olc_top.v: $(VIEW_TOP_SOURCE)/9_final.v
	$(copy_view)

$(TOP_VIEWS)/olc_top_%.spef: $(VIEW_TOP_SOURCE)/9_final_%.spef
	$(copy_view)

$(TOP_VIEWS)/olc_top_assembled.v: $(TOP_VIEWS)/olc_top.v $(CHAN_VIEWS)/olc_chan.v
	{ echo "// olc_top with the olc_chan partition, assembled by make views"; cat $^; } >$@

# Top timing views, one corner a session, since a view written with several
# corners loaded takes the slow clock-to-output (see flow/view_timing.tcl)
$(TOP_VIEWS)/olc_top_%.lib: $(VIEW_TOP_SOURCE)/9_final.odb $(VIEW_TOP_SOURCE)/9_final_%.spef \
  $(VIEW_CHAN_SOURCE)/olc_chan_%.lib flow/view_timing.tcl flow/common.tcl flow/olc_top.cfg.tcl \
  constraints/olc_top.func.sdc $(CELL_LIBS)
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "== views olc_top $* timing"
	LEVEL=olc_top BUILD_DIR=$(VIEW_TOP_SOURCE) SDC=constraints/olc_top.func.sdc CELLS_DIR=$(CELLS_DIR) \
	  PARTITION_DIR=$(VIEW_CHAN_SOURCE) THREADS=$(THREADS) CORNERS=$* VIEWS_DIR=$(TOP_VIEWS) \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/view_timing.tcl \
	  >$(VIEW_LOGS)/olc_top_$*.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/olc_top_$*.log; exit 1; }

$(TOP_VIEWS)/olc_top.lef: $(VIEW_TOP_SOURCE)/9_final.odb flow/view_abstract.tcl flow/olc_top.cfg.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "== views olc_top abstract"
	LEVEL=olc_top BUILD_DIR=$(VIEW_TOP_SOURCE) VIEWS_DIR=$(TOP_VIEWS) \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/view_abstract.tcl \
	  >$(VIEW_LOGS)/olc_top_abstract.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/olc_top_abstract.log; exit 1; }

# Constraints of each mode, written with every helper resolved, so that the
# files stand alone (see flow/view_sdc.tcl)
define view_sdc
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "== views $(1) $(2) constraints"
	LEVEL=$(1) BUILD_DIR=$(3) CELLS_DIR=$(CELLS_DIR) PARTITION_DIR=$(VIEW_CHAN_SOURCE) SDC=constraints/$(1).$(2).sdc \
	  SDC_OUT=$@ timeout $(STAGE_TIMEOUT) $(STA) -no_init -no_splash -threads $(THREADS) -exit flow/view_sdc.tcl \
	  >$(VIEW_LOGS)/$(1)_$(2)_sdc.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
endef

$(CHAN_VIEWS)/olc_chan.%.sdc: constraints/olc_chan.%.sdc $(VIEW_CHAN_SOURCE)/9_final.v \
  $(VIEW_CHAN_SOURCE)/9_final_slow.spef $(VIEW_CHAN_SOURCE)/9_final_fast.spef flow/view_sdc.tcl flow/olc_chan.cfg.tcl \
  $(CELL_LIBS)
	$(call view_sdc,olc_chan,$*,$(VIEW_CHAN_SOURCE))

$(TOP_VIEWS)/olc_top.%.sdc: constraints/olc_top.%.sdc $(VIEW_TOP_SOURCE)/9_final.v \
  $(VIEW_TOP_SOURCE)/9_final_slow.spef $(VIEW_TOP_SOURCE)/9_final_fast.spef $(VIEW_CHAN_SOURCE)/olc_chan_slow.lib \
  $(VIEW_CHAN_SOURCE)/olc_chan_fast.lib flow/view_sdc.tcl flow/olc_top.cfg.tcl $(CELL_LIBS)
	$(call view_sdc,olc_top,$*,$(VIEW_TOP_SOURCE))

# Read every view back once in its own tool, and audit every netlist. Like
# the target checks, this builds nothing, so a missing view fails.
VIEWS_CHECK_JOBS ?= 2
VIEWS_CHECK = $(PYTHON3) scripts/views_check.py --views $(VIEWS_DIR)/$(1) --config flow/$(1).cfg.tcl \
  --outline $(OUTLINE_DIR)/outline.tcl --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --layer-map $(PLATFORM_DIR)/sg13g2.map --cells-dir $(CELLS_DIR) --cell-liberty-dir $(PLATFORM_DIR)/lib \
  --sram-dir $(SRAM_DIR) --source-sdc func=constraints/$(1).func.sdc --source-sdc shift=constraints/$(1).shift.sdc \
  --corners $(VIEW_CORNERS) --sta $(STA) --openroad $(OPENROAD) --yosys $(YOSYS) \
  --klayout-python $(KLAYOUT_PYTHON) --jobs $(VIEWS_CHECK_JOBS) --out $(VIEWS_CHECK_DIR)/$(1)

# Check the top too when the partition fails, then fail.
views-check:
	@echo "== views check"
	status=0; \
	$(call VIEWS_CHECK,olc_chan) --level olc_chan --design designs/olc_chan.json || status=1; \
	$(call VIEWS_CHECK,olc_top) --level olc_top --design design.json --partition-views $(CHAN_VIEWS) || status=1; \
	exit $$status
