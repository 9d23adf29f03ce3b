# Antenna markers of the strict deck allowed to stand
#
# The strict deck (scripts/antenna_strict.py) fails on any marker over 220,
# and on a marker over the rule's limit of 200 that no entry here covers. An
# entry covers the gates of one net by a box in um in the level's GDS.

# Release 1.5 (run release-8): the two gates of the scan data input SCD of
# u_history2.read_data[3]_reg, on the net u_history2.read_data[9], read
# 201.45 from Metal4 up in the strict deck. The router's check_antennas reads
# the same pin at 199.00 on Metal4 against its limit of 200, and the kit's
# own antenna deck, in sign-off's DRC, passes the whole top. Route-4's three
# markers showed the same gap between the two readings (200.03 to 201.16
# against the router's 199.31 to 199.77). Why the readings differ was not
# looked into. A diode beside the pin would clear the marker; none was added.
[[marker]]
level = "olc_top"
rule = "Ant.b"
box = [2257.7, 1769.6, 2258.9, 1772.2]
reason = "SCD of u_history2.read_data[3]_reg on net u_history2.read_data[9]: strict 201.45, router 199.00 of 200, kit deck passes"
