# Antenna markers of the strict deck allowed to stand
#
# The strict deck (scripts/antenna_strict.py) fails on any marker over 220,
# and on a marker over the rule's limit of 200 that no entry here covers. An
# entry covers the gates of one net by a box in um in the level's GDS.

# Route-4 top: the history memory's own Metal1 and Metal2 (a ratio of 20.37
# by its LEF) come on top of the 180.98 that the router reads on net16351.
# Layouts built after route-4 have a diode beside every memory input.
[[marker]]
level = "olc_top"
rule = "Ant.b"
box = [3738.10, 1823.70, 3738.30, 1826.40]
reason = "u_history3 A_DIN[22] at 201.16 (run route-4), the memory's own wiring left out by the router's check"

# Route-4 top: the router reads 199.31 and 199.77, under the limit, where the
# GDS gives 200.03 and 200.45. The route and ECO stages repair only nets that
# the router finds over the limit itself, and repair_antennas' ratio margin
# does not reach the cumulative metal ratio (a trial with a margin of 30
# found no violation on a net that it read at 196).
[[marker]]
level = "olc_top"
rule = "Ant.b"
box = [2402.40, 1754.60, 2402.65, 1757.20]
reason = "place15608/A on _03475_ at 200.03 (run route-4), read 199.31 by the router"

[[marker]]
level = "olc_top"
rule = "Ant.b"
box = [1067.80, 1867.90, 1068.10, 1870.50]
reason = "place16606/A on cap_res_data[78] at 200.45 (run route-4), read 199.77 by the router"
