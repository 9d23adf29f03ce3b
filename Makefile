# Katahdin-OLC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

include flow/synth.mk
include flow/ci.mk
include flow/target_checks.mk
include flow/sim_checks.mk
include flow/views.mk
include flow/power.mk

THREADS := 8
OPENROAD ?= openroad
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
STAGE_TIMEOUT ?= 7200
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF_DIR := $(SRAM_DIR)/lef
LAG_MEMORY := RM_IHPSG13_1P_256x64_c2_bm_bist
HISTORY_MEMORY := RM_IHPSG13_2P_512x32_c2_bm_bist
MEMORY_LEFS := $(CELLS_DIR)/$(LAG_MEMORY).lef $(CELLS_DIR)/$(HISTORY_MEMORY).lef

CHAN_DIR ?= $(BUILD)/olc_chan
CHAN_NETLIST ?= $(CHAN_DIR)/1_synth.v
CHAN_SDC ?= constraints/olc_chan.func.sdc
TOP_DIR ?= $(BUILD)/olc_top
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC ?= constraints/olc_top.func.sdc
OUTLINE_DIR ?= $(BUILD)/outline
CHAN_ABSTRACT_SOURCE ?= 9_final
ABSTRACT_CORNERS := slow fast typ
REPORT_CORNERS := slow fast

FLOW_DEPS := flow/common.tcl $(CELL_LIBS) $(CELLS_DIR)/dont_use.txt $(MEMORY_LEFS)
# the supply grid check of the grid and placement stages
GRID_CHECK := flow/grid_check.tcl scripts/grid_trace.py
CHAN_DEPS := $(FLOW_DEPS) flow/olc_chan.cfg.tcl $(CHAN_SDC)
TOP_DEPS := $(FLOW_DEPS) flow/olc_top.cfg.tcl $(TOP_SDC) $(CHAN_DIR)/olc_chan.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(CHAN_DIR)/olc_chan_$(corner).lib)

.PHONY: all outline floorplan-chan place-chan cts-chan abstract-chan floorplan-top place-top ci-flow \
  check-floorplan check-floorplan-top check-floorplan-test flow-check-test flow-times clean

# Every result of both levels
all: final-chan abstract-chan final-top views

# Run one OpenROAD stage: level, build folder, netlist, constraints, log name,
# script, extra environment. The log and the time and memory record stay in
# the level's logs folder.
define stage
	@mkdir -p $(2)/logs
	@echo "== $(1) $(5)"
	@LEVEL=$(1) BUILD_DIR=$(2) NETLIST=$(3) SDC=$(4) CELLS_DIR=$(CELLS_DIR) PARTITION_DIR=$(CHAN_DIR) OUTLINE_DIR=$(OUTLINE_DIR) \
	  THREADS=$(THREADS) $(7) /usr/bin/time -f '$(1) $(5): %e s, %M KB peak' -o $(2)/logs/$(5).time \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(6) \
	  >$(2)/logs/$(5).log 2>&1 || { tail -n 30 $(2)/logs/$(5).log; echo "$(1) $(5) failed, see $(2)/logs/$(5).log"; exit 1; }
	@cat $(2)/logs/$(5).time
endef

# Render a placed DEF to a picture: DEF, picture, macro LEFs
define picture
	$(IMAGE_PYTHON) flow/layout_image.py $(1) $(2) $(PLATFORM_DIR)/sg13g2.lyp \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(abspath $(3))
endef

# Memory LEFs for the flow: the kit's views with each input's gate area
# reduced by the memory's own antenna ratio, checked against its netlist
$(CELLS_DIR)/RM_IHPSG13_%.lef: $(SRAM_LEF_DIR)/RM_IHPSG13_%.lef $(SRAM_DIR)/cdl/RM_IHPSG13_%.cdl scripts/memory_lef.py
	$(PYTHON3) scripts/memory_lef.py --lef $< --cdl $(word 2,$^) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $@

# Outline of the partition and the top's strip, from both netlists
outline: $(OUTLINE_DIR)/outline.tcl

$(OUTLINE_DIR)/outline.tcl: $(CHAN_NETLIST) $(TOP_NETLIST) flow/outline.tcl flow/olc_chan.cfg.tcl flow/olc_top.cfg.tcl
	$(call stage,outline,$(OUTLINE_DIR),,,outline,flow/outline.tcl,CHAN_NETLIST=$(CHAN_NETLIST) TOP_NETLIST=$(TOP_NETLIST))

# Partition
floorplan-chan: $(CHAN_DIR)/2_floorplan.odb
place-chan: $(CHAN_DIR)/4_place.odb $(CHAN_DIR)/reports/place.png $(CHAN_DIR)/reports/4_place_slow.rpt
cts-chan: $(CHAN_DIR)/5_cts.odb $(CHAN_DIR)/reports/cts.png \
  $(foreach corner,$(REPORT_CORNERS),$(CHAN_DIR)/reports/5_cts_$(corner).rpt)
abstract-chan: $(CHAN_DIR)/olc_chan.lef

$(CHAN_DIR)/2_floorplan.odb: $(CHAN_NETLIST) $(OUTLINE_DIR)/outline.tcl flow/floorplan.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),floorplan,flow/floorplan.tcl)

$(CHAN_DIR)/2_scan.odb: $(CHAN_DIR)/2_floorplan.odb flow/scan.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),scan,flow/scan.tcl)

$(CHAN_DIR)/3_pdn.odb: $(CHAN_DIR)/2_scan.odb flow/pdn.tcl $(GRID_CHECK) $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),pdn,flow/pdn.tcl)

$(CHAN_DIR)/4_place_global.odb: $(CHAN_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),place_global,flow/place.tcl,PLACE_STEP=global)

$(CHAN_DIR)/4_place.odb: $(CHAN_DIR)/4_place_global.odb flow/place.tcl $(GRID_CHECK) $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),place,flow/place.tcl,PLACE_STEP=detail)

$(CHAN_DIR)/reports/place.png: $(CHAN_DIR)/4_place.odb flow/layout_image.py
	$(call picture,$(CHAN_DIR)/4_place.def,$@,$(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

$(CHAN_DIR)/5_cts.odb: $(CHAN_DIR)/4_place.odb flow/cts.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),cts,flow/cts.tcl)

$(CHAN_DIR)/reports/cts.png: $(CHAN_DIR)/5_cts.odb flow/layout_image.py
	$(call picture,$(CHAN_DIR)/5_cts.def,$@,$(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

# Timing reports, one corner a session
$(CHAN_DIR)/reports/4_place_%.rpt: $(CHAN_DIR)/4_place.odb flow/report.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),report_4_place_$*,flow/report.tcl,CORNERS=$* REPORT_SOURCE=4_place)

$(CHAN_DIR)/reports/5_cts_%.rpt: $(CHAN_DIR)/5_cts.odb flow/report.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),report_5_cts_$*,flow/report.tcl,CORNERS=$* REPORT_SOURCE=5_cts)

# Each timing view is written in a session with its corner alone, since a
# view written with several corners loaded takes the slow clock-to-output.
$(CHAN_DIR)/olc_chan_%.lib: $(CHAN_DIR)/$(CHAN_ABSTRACT_SOURCE).odb flow/abstract.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),abstract_$*,flow/abstract.tcl,CORNERS=$* ABSTRACT_SOURCE=$(CHAN_ABSTRACT_SOURCE))

$(CHAN_DIR)/olc_chan.lef: $(CHAN_DIR)/olc_chan_slow.lib
	@test -s $@

# Partition routing
ROUTE_CORNERS := slow fast

.PHONY: grt-chan route-chan eco-chan final-chan
grt-chan: $(CHAN_DIR)/6_grt.odb $(foreach corner,$(ROUTE_CORNERS),$(CHAN_DIR)/reports/6_grt_$(corner).rpt)
route-chan: $(CHAN_DIR)/7_route.odb $(foreach corner,$(ROUTE_CORNERS),$(CHAN_DIR)/reports/7_route_$(corner).rpt)
eco-chan: $(CHAN_DIR)/7_eco.odb $(foreach corner,$(ROUTE_CORNERS),$(CHAN_DIR)/reports/7_eco_$(corner).rpt)
final-chan: $(CHAN_DIR)/9_final.gds $(CHAN_DIR)/6_final.gds

# pictures of the final layouts, for the run records
.PHONY: final-pictures
final-pictures: $(CHAN_DIR)/reports/final.png $(TOP_DIR)/reports/final.png

$(CHAN_DIR)/reports/final.png: $(CHAN_DIR)/9_final.odb flow/layout_image.py
	$(call picture,$(CHAN_DIR)/9_final.def,$@,$(SRAM_LEF_DIR)/$(LAG_MEMORY).lef)

$(TOP_DIR)/reports/final.png: $(TOP_DIR)/9_final.odb flow/layout_image.py
	$(call picture,$(TOP_DIR)/9_final.def,$@,$(SRAM_LEF_DIR)/$(HISTORY_MEMORY).lef $(CHAN_DIR)/olc_chan.lef)

$(CHAN_DIR)/6_grt.odb: $(CHAN_DIR)/5_cts.odb flow/grt.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),grt,flow/grt.tcl)

$(CHAN_DIR)/7_route.odb: $(CHAN_DIR)/6_grt.odb flow/drt.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),route,flow/drt.tcl)

# Hold ECO on the extracted routed database
$(CHAN_DIR)/7_route.spef $(CHAN_DIR)/7_route_slow.spef $(CHAN_DIR)/7_route_fast.spef &: $(CHAN_DIR)/7_route.odb flow/extract.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),extract,flow/extract.tcl,EXTRACT_SOURCE=7_route)

$(CHAN_DIR)/7_eco.odb: $(CHAN_DIR)/7_route.odb $(CHAN_DIR)/7_route.spef flow/eco.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),eco,flow/eco.tcl)

$(CHAN_DIR)/8_fill.odb: $(CHAN_DIR)/7_eco.odb flow/fill.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),fill,flow/fill.tcl)

$(CHAN_DIR)/9_final.odb: $(CHAN_DIR)/8_fill.odb flow/final.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),final,flow/final.tcl)

CHAN_STREAM_CELLS := -rd macro_lefs="$(SRAM_DIR)/lef/$(LAG_MEMORY).lef" -rd macro_gds="$(SRAM_DIR)/gds/$(LAG_MEMORY).gds"
$(CHAN_DIR)/9_final.gds: $(CHAN_DIR)/9_final.odb flow/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) timeout 1800 klayout -b -r flow/stream.py -rd def_file=$(CHAN_DIR)/9_final.def \
	  -rd top=olc_chan $(CHAN_STREAM_CELLS) -rd out=$@ >$(CHAN_DIR)/logs/stream.log 2>&1 || { tail -n 30 $(CHAN_DIR)/logs/stream.log; exit 1; }

# The sign-off configuration reads the final views under these names; the
# filled GDS is made in flow/fill.mk.
$(CHAN_DIR)/6_final.odb: $(CHAN_DIR)/9_final.odb
	cp $< $@


# Timing of a routed stage, one corner a session
$(CHAN_DIR)/reports/6_grt_%.rpt: $(CHAN_DIR)/6_grt.odb flow/route_report.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),report_6_grt_$*,flow/route_report.tcl,CORNERS=$* REPORT_SOURCE=6_grt)

$(CHAN_DIR)/reports/7_route_%.rpt: $(CHAN_DIR)/7_route.odb flow/route_report.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),report_7_route_$*,flow/route_report.tcl,CORNERS=$* REPORT_SOURCE=7_route)

$(CHAN_DIR)/reports/7_eco_%.rpt: $(CHAN_DIR)/7_eco.odb flow/route_report.tcl $(CHAN_DEPS)
	$(call stage,olc_chan,$(CHAN_DIR),$(CHAN_NETLIST),$(CHAN_SDC),report_7_eco_$*,flow/route_report.tcl,CORNERS=$* REPORT_SOURCE=7_eco)

# Top
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/reports/place.png \
  $(foreach corner,$(REPORT_CORNERS),$(TOP_DIR)/reports/4_place_$(corner).rpt)

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(OUTLINE_DIR)/outline.tcl flow/floorplan.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),floorplan,flow/floorplan.tcl)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/scan.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),scan,flow/scan.tcl)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb flow/pdn.tcl $(GRID_CHECK) $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),pdn,flow/pdn.tcl)

$(TOP_DIR)/4_place_global.odb: $(TOP_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),place_global,flow/place.tcl,PLACE_STEP=global)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place_global.odb flow/place.tcl $(GRID_CHECK) $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),place,flow/place.tcl,PLACE_STEP=detail)

$(TOP_DIR)/reports/place.png: $(TOP_DIR)/4_place.odb flow/layout_image.py
	$(call picture,$(TOP_DIR)/4_place.def,$@,$(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(CHAN_DIR)/olc_chan.lef)

$(TOP_DIR)/reports/4_place_%.rpt: $(TOP_DIR)/4_place.odb flow/report.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),report_4_place_$*,flow/report.tcl,CORNERS=$* REPORT_SOURCE=4_place)

# Top clock tree and routing. The top's tree hangs the partition clock pins
# by the latency that each abstract records.
.PHONY: cts-top grt-top route-top eco-top final-top
cts-top: $(TOP_DIR)/5_cts.odb $(TOP_DIR)/reports/cts.png \
  $(foreach corner,$(REPORT_CORNERS),$(TOP_DIR)/reports/5_cts_$(corner).rpt)
grt-top: $(TOP_DIR)/6_grt.odb $(foreach corner,$(ROUTE_CORNERS),$(TOP_DIR)/reports/6_grt_$(corner).rpt)
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/7_eco.odb $(foreach corner,$(ROUTE_CORNERS),$(TOP_DIR)/reports/7_eco_$(corner).rpt)
final-top: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb flow/cts.tcl flow/clock_balance.tcl $(TOP_DEPS) $(CHAN_DIR)/olc_chan_slow.latency
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),cts,flow/cts.tcl)

$(CHAN_DIR)/olc_chan_slow.latency: $(CHAN_DIR)/olc_chan_slow.lib
	@test -s $@

$(TOP_DIR)/reports/cts.png: $(TOP_DIR)/5_cts.odb flow/layout_image.py
	$(call picture,$(TOP_DIR)/5_cts.def,$@,$(SRAM_LEF_DIR)/$(HISTORY_MEMORY).lef $(CHAN_DIR)/olc_chan.lef)

$(TOP_DIR)/reports/5_cts_%.rpt: $(TOP_DIR)/5_cts.odb flow/report.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),report_5_cts_$*,flow/report.tcl,CORNERS=$* REPORT_SOURCE=5_cts)

$(TOP_DIR)/6_grt.odb: $(TOP_DIR)/5_cts.odb flow/grt.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),grt,flow/grt.tcl)

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/6_grt.odb flow/drt.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),route,flow/drt.tcl)

$(TOP_DIR)/7_route.spef $(TOP_DIR)/7_route_slow.spef $(TOP_DIR)/7_route_fast.spef &: $(TOP_DIR)/7_route.odb flow/extract.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),extract,flow/extract.tcl,EXTRACT_SOURCE=7_route)

# Both rounds balance the top's clock once more on the routed wires
# (flow/clock_rebalance.tcl).
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_route.odb $(TOP_DIR)/7_route.spef flow/eco.tcl flow/clock_rebalance.tcl \
  flow/clock_balance.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),eco,flow/eco.tcl)

# A second ECO round at the top, on the first round's extracted wires: the
# first round's hold buffers were sized against unannotated new nets, and two
# of them came to drive over 100 fF each on a residual input path (run
# route-3).
$(TOP_DIR)/7_eco.spef $(TOP_DIR)/7_eco_slow.spef $(TOP_DIR)/7_eco_fast.spef &: $(TOP_DIR)/7_eco.odb flow/extract.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),extract_eco,flow/extract.tcl,EXTRACT_SOURCE=7_eco)

$(TOP_DIR)/7_eco2.odb: $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.spef flow/eco.tcl flow/clock_rebalance.tcl \
  flow/clock_balance.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),eco2,flow/eco.tcl,ECO_SOURCE=7_eco ECO_OUTPUT=7_eco2)

$(TOP_DIR)/8_fill.odb: $(TOP_DIR)/7_eco2.odb flow/fill.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),fill,flow/fill.tcl,FILL_SOURCE=7_eco2)

$(TOP_DIR)/9_final.odb: $(TOP_DIR)/8_fill.odb flow/final.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),final,flow/final.tcl)

TOP_STREAM_CELLS := -rd macro_lefs="$(SRAM_DIR)/lef/$(HISTORY_MEMORY).lef $(abspath $(CHAN_DIR))/olc_chan.lef" \
  -rd macro_gds="$(SRAM_DIR)/gds/$(HISTORY_MEMORY).gds" -rd partition_gds="$(CHAN_DIR)/6_final.gds"
$(TOP_DIR)/9_final.gds: $(TOP_DIR)/9_final.odb $(CHAN_DIR)/6_final.gds flow/stream.py
	PLATFORM_DIR=$(PLATFORM_DIR) timeout 3600 klayout -b -r flow/stream.py -rd def_file=$(TOP_DIR)/9_final.def \
	  -rd top=olc_top $(TOP_STREAM_CELLS) -rd out=$@ >$(TOP_DIR)/logs/stream.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/stream.log; exit 1; }

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/9_final.odb
	cp $< $@


$(TOP_DIR)/reports/6_grt_%.rpt: $(TOP_DIR)/6_grt.odb flow/route_report.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),report_6_grt_$*,flow/route_report.tcl,CORNERS=$* REPORT_SOURCE=6_grt)

$(TOP_DIR)/reports/7_eco_%.rpt: $(TOP_DIR)/7_eco.odb flow/route_report.tcl $(TOP_DEPS)
	$(call stage,olc_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),report_7_eco_$*,flow/route_report.tcl,CORNERS=$* REPORT_SOURCE=7_eco)

# Start layouts of sign-off's [frozen] check at both levels
# (signoff/olc_top.toml, signoff/olc_chan.toml): written once from release
# 1.0's floorplan databases, that is this target run in a build of commit
# cee7fbb, and committed. Each holds the die, core, rows, macros and ports
# with their pins. Point START_LAYOUT_DB (top) and START_LAYOUT_CHAN_DB at
# another build's floorplans to write them from there.
START_LAYOUT_DB ?= $(TOP_DIR)/2_floorplan.odb
START_LAYOUT_CHAN_DB ?= $(CHAN_DIR)/2_floorplan.odb
.PHONY: start-layout start-layout-chan start-layout-top
start-layout: start-layout-chan start-layout-top

start-layout-top:
	START_DB=$(START_LAYOUT_DB) START_OUT=signoff/olc_top.start.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/start_layout.tcl

start-layout-chan:
	START_DB=$(START_LAYOUT_CHAN_DB) START_OUT=signoff/olc_chan.start.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/start_layout.tcl

# Both levels to GDS, then sign-off at each level and the own checks. The
# partition's sign-off needs only the partition, so with make -j2 it runs
# while the top is built.
.PHONY: signoff signoff-chan
signoff-chan: final-chan abstract-chan
	SIGNOFF=$(SIGNOFF) MAKE="$(MAKE)" BUILD=$(BUILD) scripts/signoff_all.sh --partition

signoff: signoff-chan final-top
	SIGNOFF=$(SIGNOFF) MAKE="$(MAKE)" BUILD=$(BUILD) PARTITION_SIGNED_OFF=1 scripts/signoff_all.sh

# Release: once make signoff has recorded both levels, each level again under
# the release bars (nothing may be open), in a folder of its own so that the
# recorded run's reports stay. The levels may run side by side (make -j2).
RELEASE_OUT := $(BUILD)/signoff/release
.PHONY: release release-chan release-top
release: release-chan release-top

release-chan release-top: release-%:
	@mkdir -p $(BUILD)/signoff_all
	@echo "== release olc_$*: $(SIGNOFF) run signoff/olc_$*.toml --release (log $(BUILD)/signoff_all/release_olc_$*.log)"
	@$(SIGNOFF) run signoff/olc_$*.toml --release --out $(RELEASE_OUT)/olc_$* >$(BUILD)/signoff_all/release_olc_$*.log 2>&1; \
	  status=$$?; tail -n 1 $(BUILD)/signoff_all/release_olc_$*.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_all/release_olc_$*.log || { echo "release olc_$*: no SIGNOFF PASS (exit $$status)"; exit 1; }

# Continuous integration: the partition through global placement. The stage
# scripts stop on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: $(CHAN_DIR)/4_place_global.odb

# Floorplan and scan targets on the placed databases and the flow settings
check-floorplan: $(CHAN_DIR)/4_place_global.odb
	$(PYTHON3) scripts/check_floorplan.py --level olc_chan --odb $< --limits signoff/olc_chan.limits.toml \
	  --outline $(OUTLINE_DIR)/outline.tcl

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(PYTHON3) scripts/check_floorplan.py --level olc_top --odb $< --limits signoff/olc_top.limits.toml \
	  --outline $(OUTLINE_DIR)/outline.tcl

check-floorplan-test:
	$(PYTHON3) scripts/check_floorplan.py --self-test tests/cases/floorplan

# Each stage check must stop the flow on its bad input: a constraint that
# matches nothing, a loose macro, an open supply pin, a partition abstract
# that no longer matches the outline.
FLOW_TEST_DIR := $(BUILD)/flow_test
FLOW_TEST_ENV := LEVEL=olc_chan NETLIST=$(CHAN_NETLIST) CELLS_DIR=$(CELLS_DIR) OUTLINE_DIR=$(OUTLINE_DIR) THREADS=$(THREADS)

flow-check-test: $(CHAN_DIR)/3_pdn.odb $(CHAN_DIR)/olc_chan.lef
	@rm -rf $(FLOW_TEST_DIR) && mkdir -p $(FLOW_TEST_DIR)/unmatched $(FLOW_TEST_DIR)/loose_macro $(FLOW_TEST_DIR)/open_supply
	cat $(CHAN_SDC) tests/cases/floorplan/unmatched.sdc >$(FLOW_TEST_DIR)/unmatched.sdc
	! $(FLOW_TEST_ENV) BUILD_DIR=$(FLOW_TEST_DIR)/unmatched SDC=$(FLOW_TEST_DIR)/unmatched.sdc \
	  timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl >$(FLOW_TEST_DIR)/unmatched.log 2>&1
	grep 'FLW-0003' $(FLOW_TEST_DIR)/unmatched.log
	for case in loose_macro open_supply; do \
	  TEST_INPUT=$(CHAN_DIR)/3_pdn.odb TEST_OUTPUT=$(FLOW_TEST_DIR)/$$case/3_pdn.odb \
	    timeout 600 $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/$$case.tcl >$(FLOW_TEST_DIR)/$$case.log 2>&1; \
	  ! $(FLOW_TEST_ENV) BUILD_DIR=$(FLOW_TEST_DIR)/$$case SDC=$(CHAN_SDC) PLACE_STEP=global \
	    timeout 1200 $(OPENROAD) -no_init -no_splash -exit flow/place.tcl >>$(FLOW_TEST_DIR)/$$case.log 2>&1; \
	done
	grep 'FLW-0041' $(FLOW_TEST_DIR)/loose_macro.log
	grep 'FLW-0046' $(FLOW_TEST_DIR)/open_supply.log
	mkdir -p $(FLOW_TEST_DIR)/stale_outline
	sed 's/^set outline_width .*/set outline_width 900.000/' $(OUTLINE_DIR)/outline.tcl >$(FLOW_TEST_DIR)/stale_outline/outline.tcl
	cp $(OUTLINE_DIR)/outline.txt $(FLOW_TEST_DIR)/stale_outline/
	! LEVEL=olc_top NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) CELLS_DIR=$(CELLS_DIR) PARTITION_DIR=$(CHAN_DIR) THREADS=$(THREADS) \
	  OUTLINE_DIR=$(FLOW_TEST_DIR)/stale_outline BUILD_DIR=$(FLOW_TEST_DIR)/stale_outline \
	  timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl >$(FLOW_TEST_DIR)/stale_outline.log 2>&1
	grep 'FLW-0015' $(FLOW_TEST_DIR)/stale_outline.log
	@echo "flow checks stopped every bad input"

flow-times:
	@cat $(OUTLINE_DIR)/logs/*.time $(CHAN_DIR)/logs/*.time $(TOP_DIR)/logs/*.time 2>/dev/null || true

clean:
	rm -rf $(CHAN_DIR) $(TOP_DIR) $(OUTLINE_DIR) $(BUILD)/synth $(CELLS_DIR)

# Fill of both levels' final GDS (after the level folders are set)
include flow/fill.mk

# Metal-only changes on spare cells (after the fill rules)
include flow/spare_eco.mk
include flow/rx_fifo_test.mk
include flow/residual_test.mk
