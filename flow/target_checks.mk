# Target checks on the final views

TARGET_DIR ?= $(BUILD)/target_checks
TARGET_JOBS ?= 3
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIGNOFF_REPORTS ?= $(BUILD)/signoff

FINAL_CHAN_ODB ?= $(BUILD)/olc_chan/9_final.odb
FINAL_TOP_ODB ?= $(BUILD)/olc_top/9_final.odb
FINAL_TOP_GDS ?= $(BUILD)/olc_top/6_final.gds
FINAL_CHAN_GDS ?= $(BUILD)/olc_chan/6_final.gds

.PHONY: target-checks target-checks-test target-check-timing target-check-audit target-check-utilization \
  target-check-spares spare-pictures target-check-channels target-check-hold-buffers target-check-tm2-spacing \
  target-check-ir-split hold-map target-check-antenna-strict correlation target-check-fill-timing target-check-scan-load

# The checks read what the flow has built and build none of it, so a missing
# view fails its check instead of starting a long flow run.
target-checks: target-check-timing target-check-audit target-check-utilization target-check-spares \
  target-check-channels target-check-fill-timing target-check-hold-buffers target-check-tm2-spacing \
  target-check-ir-split target-check-antenna-strict target-check-scan-load target-check-clock-spread

# Flat timing: the top's netlist with the partition under each of its four
# instances and each level's parasitics at the corner, one session per corner
# and mode. The port budgets count from the mean clock arrival at the top's
# own registers, as in the top's sign-off, and not from the partitions'.
target-check-timing: $(CELL_LIBS)
	@echo "== flat timing"
	$(PYTHON3) scripts/flat_timing.py --sta $(STA) --jobs $(TARGET_JOBS) \
	  --top-netlist $(BUILD)/olc_top/9_final.v --top-spef '$(BUILD)/olc_top/9_final_{corner}.spef' \
	  --chan-netlist $(BUILD)/olc_chan/9_final.v --chan-spef '$(BUILD)/olc_chan/9_final_{corner}.spef' \
	  --cells-dir $(CELLS_DIR) --sram-lib-dir $(SRAM_LIB_DIR) --corners $(REPORT_CORNERS) \
	  --sdc func=constraints/olc_top.func.sdc --sdc shift=constraints/olc_top.shift.sdc \
	  --limits signoff/olc_top.limits.toml --out $(TARGET_DIR)/flat_timing

# Timing with the metal fill: the fill in each level's final GDS is added to
# a copy of its database as wires of VSS and extracted, then each level alone
# and the flat design are timed from those parasitics, as sign-off times the
# databases without fill. The partition's timing views at the top hold no
# fill. Set FILL_TIMING_OPTIONS=--without to time each session without the
# fill beside it.
FILL_TIMING_DIR ?= $(TARGET_DIR)/fill_timing
FILL_TIMING_OPTIONS ?=

target-check-fill-timing: $(CELL_LIBS)
	@echo "== timing with the fill"
	$(KLAYOUT_PYTHON) scripts/fill_timing.py --openroad $(OPENROAD) --sta $(STA) --jobs $(TARGET_JOBS) \
	  --level olc_chan=$(CHAN_DIR)/6_final.odb,$(FINAL_CHAN_GDS),$(CHAN_DIR)/9_final.v \
	  --level olc_top=$(TOP_DIR)/6_final.odb,$(FINAL_TOP_GDS),$(TOP_DIR)/9_final.v \
	  --liberty 'olc_top=$(CHAN_DIR)/olc_chan_{corner}.lib' \
	  --sdc olc_chan:func=constraints/olc_chan.func.sdc --sdc olc_chan:shift=constraints/olc_chan.shift.sdc \
	  --sdc olc_top:func=constraints/olc_top.func.sdc --sdc olc_top:shift=constraints/olc_top.shift.sdc \
	  --limits olc_chan=signoff/olc_chan.limits.toml --limits olc_top=signoff/olc_top.limits.toml \
	  --flat olc_top:olc_chan --cells-dir $(CELLS_DIR) --sram-lib-dir $(SRAM_LIB_DIR) --corners $(REPORT_CORNERS) \
	  --out $(FILL_TIMING_DIR) $(FILL_TIMING_OPTIONS)

# Cell audit of every netlist: both synthesized ones, each level's final one
# and the assembled design, which is the top's final netlist followed by the
# partition's.
AUDIT_CHAN_FINAL ?= $(BUILD)/olc_chan/9_final.v
AUDIT_TOP_FINAL ?= $(BUILD)/olc_top/9_final.v
AUDIT_ASSEMBLED = $(TARGET_DIR)/audit/olc_top_assembled.v
SIGNOFF_AUDIT_NETLISTS = $(AUDIT_NETLISTS) $(AUDIT_CHAN_FINAL) $(AUDIT_TOP_FINAL) $(AUDIT_ASSEMBLED)

target-check-audit: $(CELL_LISTS)
	@echo "== cell audit of every netlist"
	@mkdir -p $(dir $(AUDIT_ASSEMBLED)) && rm -f $(AUDIT_ASSEMBLED)
	if [ -s $(AUDIT_TOP_FINAL) ] && [ -s $(AUDIT_CHAN_FINAL) ]; then \
	  cat $(AUDIT_TOP_FINAL) $(AUDIT_CHAN_FINAL) >$(AUDIT_ASSEMBLED); fi
	$(PYTHON3) scripts/audit.py --approved $(CELLS_DIR)/approved.txt $(SIGNOFF_AUDIT_NETLISTS)

# Partition utilization on the routed partition, channels around the
# partitions in the routed top, hold buffers at each level
target-check-utilization:
	@echo "== partition utilization"
	$(PYTHON3) scripts/layout_targets.py --openroad $(OPENROAD) --check utilization \
	  --chan-odb $(FINAL_CHAN_ODB) --out $(TARGET_DIR)/layout

# Spare groups at each level: every group's contents, every register within
# reach of a group, the spare area's share of the cells, and every spare
# input on its own tie cell with its outputs open, so no spare is on a scan
# chain or a clock net. Point SPARE_TOP_ODB at the placed top for a trial.
# After a metal-only change, SPARE_USED names the spares that it used.
SPARE_CHAN_ODB ?= $(FINAL_CHAN_ODB)
SPARE_TOP_ODB ?= $(FINAL_TOP_ODB)
SPARE_DIR ?= $(TARGET_DIR)/spares
SPARE_USED ?=

target-check-spares:
	@echo "== spare cells"
	$(PYTHON3) scripts/spare_check.py --openroad $(OPENROAD) --level olc_chan=$(SPARE_CHAN_ODB) \
	  --level olc_top=$(SPARE_TOP_ODB) $(foreach pattern,$(SPARE_USED),--used '$(pattern)') --out $(SPARE_DIR)

# pictures of the spare groups over each level's cells, from the check's facts
spare-pictures:
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(basename $(SPARE_CHAN_ODB)).def \
	  --facts $(SPARE_DIR)/olc_chan_spares.json --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(SPARE_DIR)/olc_chan_spares.png \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(abspath $(SRAM_LEF_DIR)/$(LAG_MEMORY).lef)
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(basename $(SPARE_TOP_ODB)).def \
	  --facts $(SPARE_DIR)/olc_top_spares.json --layers $(PLATFORM_DIR)/sg13g2.lyp --out $(SPARE_DIR)/olc_top_spares.png \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(abspath $(SRAM_LEF_DIR)/$(HISTORY_MEMORY).lef $(CHAN_DIR)/olc_chan.lef)

target-check-channels:
	@echo "== channels between partitions"
	$(PYTHON3) scripts/layout_targets.py --openroad $(OPENROAD) --check channels \
	  --top-odb $(FINAL_TOP_ODB) --out $(TARGET_DIR)/layout

target-check-hold-buffers:
	@echo "== hold buffers"
	$(PYTHON3) scripts/layout_targets.py --openroad $(OPENROAD) --check hold_buffers \
	  --chan-odb $(FINAL_CHAN_ODB) --top-odb $(FINAL_TOP_ODB) --out $(TARGET_DIR)/layout

# Scan links and loads at both levels: no link of a chain over 1,000 um,
# between two flops or from a scan port to its end flop, and no load over 90%
# of its limit at slow, on each level's final database and its extracted
# wires. Both levels run before the verdict.
SCAN_LOAD_CHAN_SPEF ?= $(basename $(FINAL_CHAN_ODB))_slow.spef
SCAN_LOAD_TOP_SPEF ?= $(basename $(FINAL_TOP_ODB))_slow.spef

target-check-scan-load: $(CELL_LIBS)
	@echo "== scan links and loads"
	status=0; \
	$(PYTHON3) scripts/scan_load.py --openroad $(OPENROAD) --level olc_chan --odb $(FINAL_CHAN_ODB) \
	  --spef $(SCAN_LOAD_CHAN_SPEF) --sdc constraints/olc_chan.func.sdc --cells-dir $(CELLS_DIR) \
	  --partition-dir $(CHAN_DIR) --out $(TARGET_DIR)/scan_load || status=1; \
	$(PYTHON3) scripts/scan_load.py --openroad $(OPENROAD) --level olc_top --odb $(FINAL_TOP_ODB) \
	  --spef $(SCAN_LOAD_TOP_SPEF) --sdc constraints/olc_top.func.sdc --cells-dir $(CELLS_DIR) \
	  --partition-dir $(CHAN_DIR) --out $(TARGET_DIR)/scan_load || status=1; \
	exit $$status

# The top's clock targets in the functional mode, on its final database and
# extracted wires: each clock's register spread at slow, each partition's
# register mean against the top's at slow and fast, and the history memories'
# clock lead at slow. The limits are the defaults of scripts/clock_spread.py.
CLOCK_SPREAD_SPEF ?= $(basename $(FINAL_TOP_ODB))_{corner}.spef
CLOCK_SPREAD_DIR ?= $(TARGET_DIR)/clock_spread

.PHONY: target-check-clock-spread
target-check-clock-spread:
	@echo "== clock spread of the top"
	$(PYTHON3) scripts/clock_spread.py --openroad $(OPENROAD) --odb $(FINAL_TOP_ODB) --spef '$(CLOCK_SPREAD_SPEF)' \
	  --cells-dir $(CELLS_DIR) --partition-dir $(CHAN_DIR) --sdc constraints/olc_top.func.sdc --out $(CLOCK_SPREAD_DIR)

# Where the top's hold buffers sit and how far each partition's registers
# are clocked from the top's, at slow and fast. Set HOLD_MAP_SPEF empty for a
# database before routing, whose parasitics are then estimated from placement.
HOLD_MAP_ODB ?= $(FINAL_TOP_ODB)
HOLD_MAP_SPEF ?= $(basename $(HOLD_MAP_ODB))_{corner}.spef
HOLD_MAP_DIR ?= $(BUILD)/hold_map
HOLD_MAP_STAGE_DIR ?= $(dir $(HOLD_MAP_ODB))
HOLD_MAP_STAGES ?= place=4_place cts=5_cts grt=6_grt eco=7_eco eco2=7_eco2

hold-map:
	@echo "== hold buffer map and clock arrivals"
	$(PYTHON3) scripts/hold_map.py --openroad $(OPENROAD) --odb $(HOLD_MAP_ODB) --spef '$(HOLD_MAP_SPEF)' \
	  $(foreach stage,$(HOLD_MAP_STAGES),--stage $(subst =,=$(HOLD_MAP_STAGE_DIR),$(stage)).odb) \
	  --cells-dir $(CELLS_DIR) --partition-dir $(CHAN_DIR) --sdc constraints/olc_top.func.sdc \
	  --corners $(REPORT_CORNERS) --out $(HOLD_MAP_DIR)

# The top's clock sinks at one corner: arrivals by region of the strip, tree
# level and clock gate, the macro clock pins' hang points, the scan chains
# against the tree's leaves, and a picture of the registers coloured by
# arrival less their clock's mean (a report for the run records, not a check). Set CLOCK_MAP_SPEF empty for
# a database before routing.
CLOCK_MAP_ODB ?= $(FINAL_TOP_ODB)
CLOCK_MAP_CORNER ?= slow
CLOCK_MAP_SPEF ?= $(basename $(CLOCK_MAP_ODB))_$(CLOCK_MAP_CORNER).spef
CLOCK_MAP_DIR ?= $(BUILD)/clock_map
CLOCK_MAP_SCALE ?= -0.35 0.35

.PHONY: clock-map
clock-map:
	@echo "== clock sink map"
	$(PYTHON3) scripts/clock_map.py --openroad $(OPENROAD) --odb $(CLOCK_MAP_ODB) --spef '$(CLOCK_MAP_SPEF)' \
	  --corner $(CLOCK_MAP_CORNER) --cells-dir $(CELLS_DIR) --partition-dir $(CHAN_DIR) \
	  --sdc constraints/olc_top.func.sdc --scale $(CLOCK_MAP_SCALE) --out $(CLOCK_MAP_DIR)

# The top's clock network by role: cells by kind, power from sign-off's
# power table of the same layout (its workload, typical) and each role's
# share of the insertion delay at typical and slow (a report for the run
# records, not a check). Run it after make signoff.
CLOCK_ROLES_ODB ?= $(FINAL_TOP_ODB)
CLOCK_ROLES_POWER ?= $(BUILD)/signoff/olc_top/power
CLOCK_ROLES_DIR ?= $(BUILD)/clock_roles
CLOCK_ROLES_LABEL ?= $(CLOCK_ROLES_ODB)

.PHONY: clock-roles
clock-roles:
	@echo "== clock network by role"
	$(PYTHON3) scripts/clock_roles.py --openroad $(OPENROAD) --odb $(CLOCK_ROLES_ODB) \
	  --spef $(basename $(CLOCK_ROLES_ODB))_typ.spef $(basename $(CLOCK_ROLES_ODB))_slow.spef \
	  --power-dir $(CLOCK_ROLES_POWER) --cells-dir $(CELLS_DIR) --partition-dir $(CHAN_DIR) \
	  --sdc constraints/olc_top.func.sdc --label '$(CLOCK_ROLES_LABEL)' --out $(CLOCK_ROLES_DIR)

# Standard cells of each level at placement and at the end, for the block's
# size against the plan (a report, not a check)
.PHONY: cell-count
cell-count:
	@BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/cell_count.tcl 2>&1 | grep '^cell_count'

# TopMetal2 wide-line spacing on the top's final GDS
target-check-tm2-spacing:
	@echo "== TopMetal2 spacing"
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py --top olc_top $(FINAL_TOP_GDS)

# Antenna ratios on both levels' final GDS by the kit's deck made stricter,
# both levels side by side. A marker over the limit stands only where the
# allowed list gives its reason.
KLAYOUT ?= klayout
ANTENNA_THREADS ?= 4

target-check-antenna-strict:
	@echo "== strict antenna deck"
	$(PYTHON3) scripts/antenna_strict.py --klayout $(KLAYOUT) --threads $(ANTENNA_THREADS) \
	  --level olc_chan=$(FINAL_CHAN_GDS) --level olc_top=$(FINAL_TOP_GDS) \
	  --allowed signoff/antenna_allowed.toml --out $(TARGET_DIR)/antenna_strict

# Static IR drop of both levels added up, from each level's sign-off run
target-check-ir-split:
	@echo "== IR drop across the levels"
	$(PYTHON3) scripts/ir_split.py --chan-report $(SIGNOFF_REPORTS)/olc_chan/report.json \
	  --top-report $(SIGNOFF_REPORTS)/olc_top/report.json

# Flow timing against sign-off's, path by path, on each level's final
# database. Point the sign-off folders at the run that judged these layouts.
CORRELATION_CHAN_DIR ?= $(BUILD)/olc_chan
CORRELATION_TOP_DIR ?= $(BUILD)/olc_top
CORRELATION_CHAN_SIGNOFF ?= $(BUILD)/signoff/olc_chan
CORRELATION_TOP_SIGNOFF ?= $(BUILD)/signoff/olc_top
CORRELATION_DIR ?= $(BUILD)/correlation

correlation:
	@echo "== flow timing against sign-off"
	$(PYTHON3) scripts/correlation.py --openroad $(OPENROAD) --threads $(THREADS) --cells-dir $(CELLS_DIR) \
	  --partition-dir $(CORRELATION_CHAN_DIR) --outline-dir $(OUTLINE_DIR) --corners $(REPORT_CORNERS) \
	  --level olc_chan=$(CORRELATION_CHAN_DIR) --signoff olc_chan=$(CORRELATION_CHAN_SIGNOFF) \
	  --level olc_top=$(CORRELATION_TOP_DIR) --signoff olc_top=$(CORRELATION_TOP_SIGNOFF) --out $(CORRELATION_DIR)

# Every check on its bad inputs: each case must fail for its own reason, and
# each good case must pass.
TARGET_TEST_DIR := $(TARGET_DIR)/test
TARGET_CASES := flat_timing audit layout_targets tm2_spacing ir_split grid_trace antenna_strict views memory_lef correlation \
  liberty_diff clock_map fill_timing scan_load spares clock_spread

target-checks-test: $(CELL_LISTS) $(CELL_LIBS)
	@rm -rf $(TARGET_TEST_DIR) && mkdir -p $(TARGET_TEST_DIR)
	PYTHON3=$(PYTHON3) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) OPENROAD=$(OPENROAD) MAKE="$(MAKE)" \
	  CELLS_DIR=$(CELLS_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR) TEST_OUT=$(TARGET_TEST_DIR) \
	  $(PYTHON3) scripts/run_cases.py --logs $(TARGET_TEST_DIR)/logs $(addprefix tests/cases/,$(TARGET_CASES))
