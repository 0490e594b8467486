# Partition rules beyond the shared ones

# Die, rows, taps and pins of the released partition, which the floorplan
# keeps and sign-off's [frozen] check starts from. RELEASED_LANE_DEF names the
# routed DEF of release 1.1's own build (SHA-256 ea518662df38).
signoff/released/sdd_lane_1.1.def: flow/sdd_lane/released_pins.py
	@test -n "$(RELEASED_LANE_DEF)" || { echo "RELEASED_LANE_DEF names no routed DEF of release 1.1"; exit 1; }
	python3 flow/sdd_lane/released_pins.py $(RELEASED_LANE_DEF) $@

released-lane-pins: signoff/released/sdd_lane_1.1.def

.PHONY: released-lane-pins
