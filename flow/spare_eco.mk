# Metal-only change on spare cells

# Level, start database and change list. The stage folder holds the
# changed layout under the level's own final names, so that a sign-off
# configuration can point at it as at the level's folder.
SPARE_ECO_LEVEL ?= olc_chan
SPARE_ECO_START ?= $(BUILD)/$(SPARE_ECO_LEVEL)/9_final.odb
SPARE_ECO_LIST ?=
SPARE_ECO_DIR ?= $(BUILD)/$(SPARE_ECO_LEVEL)/spare_eco

ifeq ($(SPARE_ECO_LEVEL),olc_chan)
SPARE_ECO_NETLIST := $(CHAN_NETLIST)
SPARE_ECO_SDC := $(CHAN_SDC)
SPARE_ECO_DEPS := $(CHAN_DEPS)
SPARE_ECO_STREAM_CELLS = $(CHAN_STREAM_CELLS)
SPARE_ECO_STREAM_DEPS :=
SPARE_ECO_FILL_OPTIONS = $(CHAN_FILL_OPTIONS)
else ifeq ($(SPARE_ECO_LEVEL),olc_top)
SPARE_ECO_NETLIST := $(TOP_NETLIST)
SPARE_ECO_SDC := $(TOP_SDC)
SPARE_ECO_DEPS := $(TOP_DEPS)
SPARE_ECO_STREAM_CELLS = $(TOP_STREAM_CELLS)
SPARE_ECO_STREAM_DEPS := $(CHAN_DIR)/6_final.gds
SPARE_ECO_FILL_OPTIONS = $(TOP_FILL_OPTIONS)
else
$(error SPARE_ECO_LEVEL is $(SPARE_ECO_LEVEL), not olc_chan or olc_top)
endif

ifneq ($(filter spare-eco spare-eco-gds,$(MAKECMDGOALS)),)
ifeq ($(SPARE_ECO_LIST),)
$(error name the change list: make $(MAKECMDGOALS) SPARE_ECO_LIST=FILE)
endif
endif

SPARE_ECO_CHANGES := $(SPARE_ECO_DIR)/changes.txt
SPARE_ECO_ENV := ECO_START=$(SPARE_ECO_START) ECO_CHANGES=$(SPARE_ECO_CHANGES)

.PHONY: spare-eco spare-eco-gds spare-eco-test spare-eco-wires-test
spare-eco: $(SPARE_ECO_DIR)/9_final.odb $(SPARE_ECO_DIR)/reports/timing_eco.txt
spare-eco-gds: spare-eco $(SPARE_ECO_DIR)/6_final.gds $(SPARE_ECO_DIR)/6_final.odb

# keep the applied list beside its result
$(SPARE_ECO_CHANGES): $(SPARE_ECO_LIST)
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_ECO_DIR)/9_final.odb: $(SPARE_ECO_START) $(SPARE_ECO_CHANGES) flow/spare_eco.tcl scripts/def_wires.py $(SPARE_ECO_DEPS)
	$(call stage,$(SPARE_ECO_LEVEL),$(SPARE_ECO_DIR),$(SPARE_ECO_NETLIST),$(SPARE_ECO_SDC),spare_eco,flow/spare_eco.tcl,$(SPARE_ECO_ENV))
	@cat $(SPARE_ECO_DIR)/reports/spare_eco.txt

# Time the start and the changed layout alike, each extracted afresh. The
# second session fails where a slack falls below zero and below the start's.
$(SPARE_ECO_DIR)/reports/timing_start.txt: $(SPARE_ECO_START) $(SPARE_ECO_CHANGES) flow/spare_eco_timing.tcl $(SPARE_ECO_DEPS)
	$(call stage,$(SPARE_ECO_LEVEL),$(SPARE_ECO_DIR),$(SPARE_ECO_NETLIST),$(SPARE_ECO_SDC),timing_start,flow/spare_eco_timing.tcl,$(SPARE_ECO_ENV) TIMING_SOURCE=$(SPARE_ECO_START) TIMING_LABEL=start)

$(SPARE_ECO_DIR)/reports/timing_eco.txt: $(SPARE_ECO_DIR)/9_final.odb $(SPARE_ECO_DIR)/reports/timing_start.txt flow/spare_eco_timing.tcl
	$(call stage,$(SPARE_ECO_LEVEL),$(SPARE_ECO_DIR),$(SPARE_ECO_NETLIST),$(SPARE_ECO_SDC),timing_eco,flow/spare_eco_timing.tcl,$(SPARE_ECO_ENV) TIMING_SOURCE=$(SPARE_ECO_DIR)/9_final.odb TIMING_LABEL=eco)
	@cat $@

# stream and fill as the level's own final layout
$(SPARE_ECO_DIR)/9_final.gds: $(SPARE_ECO_DIR)/9_final.odb $(SPARE_ECO_STREAM_DEPS) flow/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) timeout 3600 klayout -b -r flow/stream.py -rd def_file=$(SPARE_ECO_DIR)/9_final.def \
	  -rd top=$(SPARE_ECO_LEVEL) $(SPARE_ECO_STREAM_CELLS) -rd out=$@ >$(SPARE_ECO_DIR)/logs/stream.log 2>&1 \
	  || { tail -n 30 $(SPARE_ECO_DIR)/logs/stream.log; exit 1; }

$(SPARE_ECO_DIR)/6_final.odb: $(SPARE_ECO_DIR)/9_final.odb
	cp $< $@

$(SPARE_ECO_DIR)/6_final.gds: $(SPARE_ECO_DIR)/9_final.gds $(SPARE_ECO_DIR)/6_final.odb flow/fill_gds.py flow/fill.mk
	$(call fill_gds,$(SPARE_ECO_LEVEL),$<,$@,$(SPARE_ECO_DIR)/fill,$(SPARE_ECO_FILL_OPTIONS))

# Each case list in tests/cases/spare_eco must be refused with the message
# on its first line. The cases name their cells and nets by role, and the
# roles are filled in from the start database.
SPARE_ECO_TEST_DIR := $(BUILD)/spare_eco_test
SPARE_ECO_TEST_ENV := LEVEL=$(SPARE_ECO_LEVEL) NETLIST=$(SPARE_ECO_NETLIST) SDC=$(SPARE_ECO_SDC) CELLS_DIR=$(CELLS_DIR) \
  PARTITION_DIR=$(CHAN_DIR) OUTLINE_DIR=$(OUTLINE_DIR) THREADS=$(THREADS) ECO_START=$(SPARE_ECO_START)

spare-eco-test: spare-eco-wires-test $(SPARE_ECO_START) flow/spare_eco.tcl $(SPARE_ECO_DEPS)
	@rm -rf $(SPARE_ECO_TEST_DIR) && mkdir -p $(SPARE_ECO_TEST_DIR)
	@echo "== spare ECO cases on $(SPARE_ECO_START)"
	@ECO_START=$(SPARE_ECO_START) NAMES_OUT=$(SPARE_ECO_TEST_DIR)/names.txt timeout 600 $(OPENROAD) -no_init -no_splash \
	  -exit tests/cases/spare_eco/names.tcl >$(SPARE_ECO_TEST_DIR)/names.log 2>&1 || { tail -n 20 $(SPARE_ECO_TEST_DIR)/names.log; exit 1; }
	@failed=0; \
	for case in tests/cases/spare_eco/*.list; do \
	  name=$$(basename $$case .list); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  awk 'NR == FNR {role[$$1] = $$2; next} {for (i = 1; i <= NF; i++) if ($$i in role) $$i = role[$$i]; print}' \
	    $(SPARE_ECO_TEST_DIR)/names.txt $$case >$(SPARE_ECO_TEST_DIR)/$$name.list; \
	  if [ -z "$$expect" ]; then \
	    echo "$$name: no expected message"; failed=1; \
	  elif $(SPARE_ECO_TEST_ENV) BUILD_DIR=$(SPARE_ECO_TEST_DIR)/$$name ECO_CHANGES=$(SPARE_ECO_TEST_DIR)/$$name.list \
	      timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/spare_eco.tcl >$(SPARE_ECO_TEST_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the stage took it"; failed=1; \
	  elif grep -q "FLW-.*$$expect" $(SPARE_ECO_TEST_DIR)/$$name.log; then \
	    echo "$$name: refused, $$(sed -n 's/.*\[ERROR \(FLW-[0-9]*\)\] /\1 /p' $(SPARE_ECO_TEST_DIR)/$$name.log | head -n 1)"; \
	  else \
	    echo "$$name: stopped without '$$expect'"; tail -n 5 $(SPARE_ECO_TEST_DIR)/$$name.log; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "spare ECO: every bad change list was refused"

# Each wire case is compared with wires_start.def as the stage compares its
# result with the start. Its "# expect:" line gives the verdict (pass or
# fail) and a line that the comparison must print, and its "# list:" line
# names the list's nets.
SPARE_ECO_WIRES_DIR := $(BUILD)/spare_eco_wires_test

spare-eco-wires-test: scripts/def_wires.py
	@rm -rf $(SPARE_ECO_WIRES_DIR) && mkdir -p $(SPARE_ECO_WIRES_DIR)
	@echo "== wire comparison cases against tests/cases/spare_eco/wires_start.def"
	@failed=0; \
	for case in tests/cases/spare_eco/wires_*.def; do \
	  name=$$(basename $$case .def); \
	  [ $$name = wires_start ] && continue; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  verdict=$${expect%% *}; line=$${expect#* }; \
	  sed -n 's/^# list: //p' $$case | tr ' ' '\n' >$(SPARE_ECO_WIRES_DIR)/$$name.nets; \
	  if $(PYTHON3) scripts/def_wires.py --list $(SPARE_ECO_WIRES_DIR)/$$name.nets --hold-clocks \
	      tests/cases/spare_eco/wires_start.def $$case >$(SPARE_ECO_WIRES_DIR)/$$name.log 2>&1; then \
	    got=pass; else got=fail; fi; \
	  if [ -z "$$expect" ] || [ "$$verdict" != pass -a "$$verdict" != fail ]; then \
	    echo "$$name: no expected verdict"; failed=1; \
	  elif [ $$got = $$verdict ] && grep -qxF "$$line" $(SPARE_ECO_WIRES_DIR)/$$name.log; then \
	    echo "$$name: $$got, $$line"; \
	  else \
	    echo "$$name: $$got without '$$line'"; tail -n 3 $(SPARE_ECO_WIRES_DIR)/$$name.log; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "spare ECO: every wire case gave its verdict"
