# Nampula-DRU build

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

WORK    ?= $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/nampula_dru/base
ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

SRAM      := RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS     := $(CURDIR)/build/views
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(VIEWS)/$(SRAM)_$(corner).lib)

.PHONY: views synth floorplan place cts grt route final check-place check-floorplan recurrence \
        power-sources ci clean-flow

# Copy the SRAM's Liberty with A_DOUT's max_capacitance in pF. The kit gives
# 6.4e-14 under a pF unit, which stops repair_design (RSZ-0169).
$(VIEWS)/$(SRAM)_%.lib: $(KIT_LIB)/$(SRAM)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.064"' $@.tmp
	mv $@.tmp $@

views: $(SRAM_LIBS)

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

# Stop the flow on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal cell or macro, or an unconnected supply
place: views
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

NAMPULA_SDC_CHECK ?= constraints/nampula_dru.flow.sdc

check-place: views
	RESULTS_DIR=$(RESULTS) NAMPULA_SDC=$(NAMPULA_SDC_CHECK) \
	  SRAM_VIEWS=$(VIEWS) $(OPENROAD) flow/scripts/check_place.tcl

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --results $(RESULTS) --config flow/config.mk

recurrence: views
	RESULTS_DIR=$(RESULTS) SRAM_VIEWS=$(VIEWS) $(OPENROAD) scripts/recurrence_slack.tcl

# Write the sign-off feed points from the floorplan's power grid
power-sources:
	$(PYTHON) scripts/power_sources.py $(RESULTS)/2_floorplan.odb signoff/nampula_dru.power.toml

# Run each stage again from the database of the stage before, since the
# stock targets see no change in the settings or hooks
cts: views
	$(ORFS) do-cts
	DB=$(RESULTS)/4_cts.odb $(OPENROAD) flow/scripts/check_address_hold.tcl

grt: views
	$(ORFS) do-grt

route: views
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: views
	$(ORFS) do-finish do-gds

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(WORK)

# Flush every scan chain of a database (default the placed one)
.PHONY: scan-flush reset-xcheck
SCAN_DB ?= $(RESULTS)/3_place.odb

scan-flush:
	scripts/scan_flush.sh $(SCAN_DB)

# Check the control outputs for X after a minimum reset
reset-xcheck:
	scripts/reset_xcheck.sh
