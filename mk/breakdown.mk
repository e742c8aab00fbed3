# Cells by cause and inserting stage, hold buffers by the pins they serve, clock arrival per
# corner and standard-cell power by cause

BREAKDOWN = openroad -no_init -no_splash -exit scripts/cell_breakdown.tcl
BLOCK_STAGES = $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_route.odb \
	$(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_hold.odb $(FLOW_RESULTS)/6_final.odb
LATE_STAGES = $(BLOCK_STAGES) $(ECO_RESULTS)/late_edit.odb $(ECO_RESULTS)/late_route.odb \
	$(ECO_RESULTS)/late_clock.odb $(ECO_RESULTS)/late_hold.odb $(ECO_RESULTS)/late_hold2.odb $(ECO_RESULTS)/6_final.odb

.PHONY: breakdown late_breakdown stage_breakdown breakdown_bad

# the block's final database with its sign-off run
breakdown:
	BREAKDOWN_STAGES='$(BLOCK_STAGES)' BREAKDOWN_NETLIST=$(FLOW_DIR)/1_synth.v \
		BREAKDOWN_SPEF_DIR=$(SIGNOFF_OUT)/parasitics BREAKDOWN_POWER=$(SIGNOFF_OUT)/power/instances.tsv \
		BREAKDOWN_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json BREAKDOWN_OUT=$(FLOW_DIR)/breakdown.txt $(BREAKDOWN)
	cat $(FLOW_DIR)/breakdown.txt

# the late change's final database with its own sign-off run
late_breakdown:
	BREAKDOWN_STAGES='$(LATE_STAGES)' BREAKDOWN_NETLIST=$(FLOW_DIR)/1_synth.v \
		BREAKDOWN_SPEF_DIR=$(LATE_SIGNOFF_OUT)/parasitics BREAKDOWN_POWER=$(LATE_SIGNOFF_OUT)/power/instances.tsv \
		BREAKDOWN_SIGNOFF_REPORT=$(LATE_SIGNOFF_OUT)/report.json BREAKDOWN_LIMITS=signoff/rgr_eco.limits.toml \
		BREAKDOWN_OUT=$(ECO_DIR)/breakdown.txt $(BREAKDOWN)
	cat $(ECO_DIR)/breakdown.txt

# A screen before routing: the block's stages up to BREAKDOWN_LAST, timed on the placement estimate
# and without power.
BREAKDOWN_LAST ?= 5_1_grt
stage_breakdown:
	stages=""; for stage in $(BLOCK_STAGES); do stages="$$stages $$stage"; \
		case $$stage in */$(BREAKDOWN_LAST).odb) break;; esac; done; \
	BREAKDOWN_STAGES="$$stages" BREAKDOWN_NETLIST=$(FLOW_DIR)/1_synth.v \
		BREAKDOWN_OUT=$(FLOW_DIR)/breakdown_$(BREAKDOWN_LAST).txt $(BREAKDOWN)
	cat $(FLOW_DIR)/breakdown_$(BREAKDOWN_LAST).txt

# The script on a power file whose last line is cut short, which passes only when the script fails
# there and says why.
breakdown_bad:
	@mkdir -p $(FLOW_DIR)/logs
	! BREAKDOWN_STAGES='$(FLOW_DIR)/3_place.odb' BREAKDOWN_NETLIST=$(FLOW_DIR)/1_synth.v \
		BREAKDOWN_POWER=tests/cases/truncated.instances.tsv BREAKDOWN_OUT=$(FLOW_DIR)/breakdown_bad.txt \
		$(BREAKDOWN) > $(FLOW_DIR)/logs/breakdown_bad.log 2>&1
	grep "FAIL tests/cases/truncated.instances.tsv: the last line is cut short" $(FLOW_DIR)/logs/breakdown_bad.log
