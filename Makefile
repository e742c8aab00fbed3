# Kelowna-RGR build and checks
SHELL := /bin/bash
CONFIG := signoff/rgr.toml
SIGNOFF := signoff
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci bench early signoff model clean
all: place

include mk/flow.mk
include mk/pdn.mk
include mk/model.mk
include mk/checks.mk
include mk/eco.mk
include mk/handoff.mk

# RTL checks that CI runs on every landing
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed database
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

ci: bench place check_floorplan early

# Full sign-off from a clean checkout: every stage to GDS, the signoff command and our own checks.
# Both parts run even when the first fails, and the target fails if either did. The late change
# is judged on its own (make late_signoff), on the database that this target signs off.
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_CORES); echo $$? > build/signoff.status
	$(MAKE) own_checks; echo $$? > build/own_checks.status
	test "$$(cat build/signoff.status)$$(cat build/own_checks.status)" = 00

clean:
	rm -rf build/orfs build/rgr build/signoff
