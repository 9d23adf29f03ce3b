# Supply feed points

FEED_ODB ?= $(BUILD)/olc_top/6_final.odb
FEED_LIST ?= signoff/olc_top.power.toml

.PHONY: power-feed

# Write the top's feed points, both ends of every TopMetal2 strap on the die
# edge, from the database that the top's sign-off reads. The committed list
# is rewritten in place, and the target fails where it no longer matched, so
# that a moved grid is seen and the new list committed before sign-off.
power-feed:
	@echo "== supply feed points"
	$(OPENROAD) -python -no_splash -exit scripts/feed_points.py --odb $(FEED_ODB) --out $(FEED_LIST)

target-checks: power-feed
TARGET_CASES += feed_points
