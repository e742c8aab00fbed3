# Hand-off views for chip integration

# The final database, with its GDS and SPEF under the same stem: the late change's (make late).
# HANDOFF_FINAL=$(FLOW_RESULTS)/6_final takes the main flow's instead (make gds).
HANDOFF_FINAL ?= $(ECO_RESULTS)/6_final
HANDOFF_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
HANDOFF_INPUTS = $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).spef $(HANDOFF_CHAINS)
HANDOFF_DIR = $(abspath $(FLOW_BUILD))/handoff
HANDOFF_THREADS ?= 4

HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/rgr_$(mode)_$(corner).lib))
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/rgr_$(corner).spef)
HANDOFF_CONSTRAINTS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF_DIR)/rgr.gds $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/rgr.lef $(HANDOFF_DIR)/netlist/rgr.v \
	$(HANDOFF_DIR)/netlist/rgr_physical.v $(HANDOFF_DIR)/rgr_pins.csv $(HANDOFF_PARASITICS) $(HANDOFF_CONSTRAINTS) \
	$(HANDOFF_MODELS)

# The cells' Liberty of one corner and the SRAMs' typical-only views, as the flow lists them.
# $(1) SS, TT or FF
HANDOFF_PLATFORM_CORNER_SS = WC
HANDOFF_PLATFORM_CORNER_TT = TC
HANDOFF_PLATFORM_CORNER_FF = BC
handoff_libs = $$($(ORFS) print-$(HANDOFF_PLATFORM_CORNER_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	| sed -n 's/^[WTB]C_NLDM_LIB_FILES: //p; s/^ADDITIONAL_LIBS: //p' | tr '\n' ' ')

# $(1) files that must exist and hold something
handoff_filled = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; done

HANDOFF_SESSION = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff integration_pins
handoff: $(HANDOFF_VIEWS)
	$(call handoff_filled,$^)
	cd $(HANDOFF_DIR) && find . -type f ! -path './work/*' ! -path './logs/*' ! -name MANIFEST | sort \
		| xargs sha256sum > MANIFEST
	cd $(HANDOFF_DIR) && find . -type f ! -path './work/*' ! -path './logs/*' ! -name MANIFEST | sort | xargs du -h

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing; make late writes the final database, make gds the chains" >&2; exit 1

# Chain order and the parity of each flop, as the flow stitched them.
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_CHAINS)
	$(call handoff_filled,$<)
	mkdir -p $(dir $@)
	cp $< $@

# layout and parasitics, as the flow wrote them
# The kit has one set of RC rules, so there is one extraction. Each corner's SPEF is a copy of
# it, and the corners differ only in their cells' Liberty.
$(HANDOFF_DIR)/rgr.gds: $(HANDOFF_FINAL).gds
	$(call handoff_filled,$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PARASITICS): $(HANDOFF_DIR)/spef/rgr_%.spef: $(HANDOFF_FINAL).spef
	$(call handoff_filled,$<)
	grep -q '^\*DESIGN "rgr"' $< || { echo "handoff: $< is not a SPEF of rgr" >&2; exit 1; }
	mkdir -p $(dir $@)
	cp $< $@

# abstract, netlists and the list of pins
$(HANDOFF_DIR)/rgr.lef $(HANDOFF_DIR)/netlist/rgr.v $(HANDOFF_DIR)/netlist/rgr_physical.v &: \
		$(HANDOFF_FINAL).odb scripts/handoff_physical.tcl
	$(call handoff_filled,$<)
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/rgr.lef $(HANDOFF_DIR)/netlist/rgr.v $(HANDOFF_DIR)/netlist/rgr_physical.v
	HANDOFF_DB=$< HANDOFF_LIBS="$(call handoff_libs,TT)" HANDOFF_OUT=$(HANDOFF_DIR) \
		$(HANDOFF_SESSION) scripts/handoff_physical.tcl > $(HANDOFF_DIR)/logs/physical.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/physical.log; exit 1; }
	$(call handoff_filled,$(HANDOFF_DIR)/rgr.lef $(HANDOFF_DIR)/netlist/rgr.v $(HANDOFF_DIR)/netlist/rgr_physical.v)

$(HANDOFF_DIR)/rgr_pins.csv: $(HANDOFF_FINAL).odb scripts/handoff_pins.tcl
	$(call handoff_filled,$<)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DB=$< HANDOFF_RUN='$(if $(HANDOFF_RUN),run $(HANDOFF_RUN),this build)' HANDOFF_PINS=$(HANDOFF_DIR)/rgr_pins.rst \
		HANDOFF_PIN_LIST=$@ $(HANDOFF_SESSION) scripts/handoff_pins.tcl > $(HANDOFF_DIR)/logs/pins.log 2>&1 \
		|| { tail -5 $(HANDOFF_DIR)/logs/pins.log; exit 1; }
	$(call handoff_filled,$@ $(HANDOFF_DIR)/rgr_pins.rst)

# The pin table of the integration notes, from the final database of the run named.
integration_pins: $(HANDOFF_FINAL).odb scripts/handoff_pins.tcl
	test -n "$(HANDOFF_RUN)" || { echo "integration_pins: name the run, as in HANDOFF_RUN=r10" >&2; exit 1; }
	HANDOFF_DB=$< HANDOFF_RUN='run $(HANDOFF_RUN)' HANDOFF_PINS=doc/integration_pins.rst \
		$(HANDOFF_SESSION) scripts/handoff_pins.tcl
	$(call handoff_filled,doc/integration_pins.rst)

# constraints of each mode, resolved on the final database at SS
$(HANDOFF_CONSTRAINTS): $(HANDOFF_DIR)/constraints/%.sdc: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef \
		constraints/%.sdc scripts/handoff_timing.tcl
	$(call handoff_filled,$(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef)
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@ $(HANDOFF_DIR)/work/$*_model.sdc
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_CORNER=SS HANDOFF_LIBS="$(call handoff_libs,SS)" \
		HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef HANDOFF_OUT=$(HANDOFF_DIR) \
		$(HANDOFF_SESSION) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
		|| { grep -m5 Error $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	$(call handoff_filled,$@ $(HANDOFF_DIR)/work/$*_model.sdc)

# timing models, one session for each mode and corner
$(HANDOFF_MODELS): $(HANDOFF_DIR)/lib/rgr_%.lib: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef $(HANDOFF_CONSTRAINTS) \
		scripts/handoff_timing.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $@
	HANDOFF_VIEW=liberty HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		HANDOFF_LIBS="$(call handoff_libs,$(word 2,$(subst _, ,$*)))" \
		HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef HANDOFF_OUT=$(HANDOFF_DIR) \
		$(HANDOFF_SESSION) scripts/handoff_timing.tcl > $(HANDOFF_DIR)/logs/lib_$*.log 2>&1 \
		|| { grep -m5 Error $(HANDOFF_DIR)/logs/lib_$*.log; exit 1; }
	$(call handoff_filled,$@)
	grep -q 'cell ("rgr")' $@ || { echo "handoff: $@ has no cell rgr" >&2; exit 1; }
