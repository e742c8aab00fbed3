# Kelowna-RGR build and checks
SHELL := /bin/bash
CONFIG := signoff/rgr.toml
SIGNOFF := signoff
# further flags of the block's and the late change's sign-off runs (make release sets --release)
SIGNOFF_FLAGS ?=
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci bench early signoff release model clean
all: place

include mk/flow.mk
include mk/pdn.mk
include mk/model.mk
include mk/checks.mk
include mk/eco.mk
include mk/handoff.mk
include mk/breakdown.mk

# RTL checks that CI runs on every landing
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed database
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.odb

ci: bench place check_floorplan early

# Full sign-off from a clean checkout: every stage to GDS and the signoff command; then our own
# checks and, beside them, the late change on the final database with its own sign-off and window
# check (make late_signoff). Each part runs even when an earlier one fails, and the target fails
# if any did.
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff.status
	{ $(MAKE) own_checks; echo $$? > build/own_checks.status; } & \
		{ $(MAKE) late_signoff; echo $$? > build/late.status; }; wait
	test "$$(cat build/signoff.status)$$(cat build/own_checks.status)$$(cat build/late.status)" = 000

# The same with the release bars in both sign-off runs, which then may leave nothing open.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/orfs build/rgr build/signoff
