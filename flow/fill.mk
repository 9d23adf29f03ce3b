# Metal and front-end fill

FILL_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
FILL_JOBS ?= 3
FILL_TIMEOUT ?= 60

# The kit's fill script fills Activ, GatPoly and the top metals. Its metal
# step lays a fixed grid that left Metal2 at 17% in the top, so Metal1 to
# Metal5 are filled with tiles instead, and Activ gets tiles where the kit's
# pattern leaves room.
FILL_OPTIONS := $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5,--tiles $(layer)) --top-up Activ

# Fill a GDS: level, input, output, work folder, options
define fill_gds
	@mkdir -p $(4)
	@echo "== $(1) fill"
	/usr/bin/time -f '$(1) fill: %e s, %M KB peak' -o $(4)/fill.time \
	  $(FILL_PYTHON) flow/fill_gds.py $(2) $(3) --top $(1) --work $(4) --jobs $(FILL_JOBS) --timeout $(FILL_TIMEOUT) \
	  $(FILL_OPTIONS) $(5) >$(4)/fill.log 2>&1 || { tail -n 30 $(4)/fill.log; exit 1; }
	@grep -v '^Warning' $(4)/fill.log | tail -n 12
	@cat $(4)/fill.time
endef

.PHONY: fill
fill: $(CHAN_DIR)/6_final.gds $(TOP_DIR)/6_final.gds

# The GDS that sign-off, the own checks and the views read is the filled one,
# 6_final.gds. The top's 9_final.gds is streamed with the filled partition
# merged, so that the top is filled around the partition's own fill.

# The top's TopMetal2 straps cross the partition, so it gets no TopMetal2
# fill. Its abstract leaves 4.8 um along its edges free for the top's wires,
# and TopMetal1 fill needs 3 um more, so metal fill keeps 8 um inside.
CHAN_FILL_OPTIONS := --inset 2 --metal-inset 8 --skip TopMetal2
$(CHAN_DIR)/6_final.gds: $(CHAN_DIR)/9_final.gds $(CHAN_DIR)/6_final.odb flow/fill_gds.py flow/fill.mk
	$(call fill_gds,olc_chan,$<,$@,$(CHAN_DIR)/fill,$(CHAN_FILL_OPTIONS))

# The kit's TopMetal2 squares are 10 um tall and seldom fit between the
# straps, so TopMetal2 gets 10 x 5 um tiles too. Metal fill keeps 3 um
# inside the die, so that chip wires and fill may come up to its edge.
# Metal tiles keep 1 um from the wires because at 0.42 um the readout paths
# to rdo_data lost 0.34 ns of setup at slow with the fill extracted as
# ground (run fill-1).
TOP_FILL_OPTIONS := --inset 1.5 --metal-inset 3 --wire-space 1 --top-up TopMetal2
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/9_final.gds $(TOP_DIR)/6_final.odb flow/fill_gds.py flow/fill.mk
	$(call fill_gds,olc_top,$<,$@,$(TOP_DIR)/fill,$(TOP_FILL_OPTIONS))
