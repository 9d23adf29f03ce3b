# Antenna markers of the strict deck allowed to stand
#
# The strict deck (scripts/antenna_strict.py) fails on any marker over 220,
# and on a marker over the rule's limit of 200 that no entry here covers. An
# entry covers the gates of one net by a box in um in the level's GDS.

# Runs close-1 and close-2 left no marker at either level, so no entry
# stands. Route-4's three (200.03 to 201.16, one at a history memory input and
# two at strip cells) were removed with them.
