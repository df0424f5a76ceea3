# Sustained rank-16 rate against the ring round trip, outside CI
ROUND_TRIP_JOBS ?= 4

.PHONY: round-trip

round-trip:
	$(PYTHON) scripts/round_trip.py --jobs $(ROUND_TRIP_JOBS)
