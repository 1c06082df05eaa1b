# Nampula-DRU build

SHELL := /bin/bash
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

.PHONY: views synth floorplan place cts grt route final eco eco2 eco-round eco-check check-place \
        check-floorplan recurrence power-sources ci clean-flow

# Copy the SRAM's Liberty with A_DOUT's max_capacitance in pF. The kit gives
# 6.4e-14 under a pF unit, which stops repair_design (RSZ-0169).
$(VIEWS)/$(SRAM)_%.lib: $(KIT_LIB)/$(SRAM)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.064"' $@.tmp
	mv $@.tmp $@

# The flow's copy holds A_DOUT to 42 fF. Each bank's 48 outputs run side by
# side on Metal3 and extract at about 0.27 fF/um at the slow corner, against
# the 0.175 fF/um of the flow's estimate, so a net estimated at 42 fF reaches
# sign-off's 64 fF (run r16). The ECO and the reports use the 64 fF copy.
FLOW_SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(VIEWS)/flow/$(SRAM)_$(corner).lib)

$(VIEWS)/flow/$(SRAM)_%.lib: $(KIT_LIB)/$(SRAM)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.042"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.042"' $@.tmp
	mv $@.tmp $@

views: $(SRAM_LIBS) $(FLOW_SRAM_LIBS)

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

# Repair the routed block on sign-off's extraction of it, in two rounds: eco
# from base, and eco2 from eco, since the first round's new nets have no
# extracted parasitics while it repairs
ECO_FROM ?= base
ECO_TO   ?= eco

eco: views
	$(MAKE) --no-print-directory eco-round ECO_FROM=base ECO_TO=eco

eco2: views
	$(MAKE) --no-print-directory eco-round ECO_FROM=eco ECO_TO=eco2

ECO_IN_RESULTS  = $(WORK)/results/ihp-sg13g2/nampula_dru/$(ECO_FROM)
ECO_OUT_RESULTS = $(WORK)/results/ihp-sg13g2/nampula_dru/$(ECO_TO)
ECO_LOGS        = $(WORK)/logs/ihp-sg13g2/nampula_dru/$(ECO_TO)
ECO_PARASITICS  = $(CURDIR)/build/signoff/parasitics_$(ECO_FROM)
ECO_RESULT_PARASITICS = $(CURDIR)/build/signoff/parasitics_$(ECO_TO)
ECO_CHECK = NAMPULA_SDC=$(CURDIR)/constraints/nampula_dru.flow.sdc SRAM_VIEWS=$(VIEWS) \
            $(OPENROAD) flow/scripts/eco_check.tcl

eco-round:
	signoff run signoff/nampula_dru.toml -D variant=$(ECO_FROM) --only parasitics \
	  -j $(NUM_CORES) --out $(ECO_PARASITICS)
	mkdir -p $(ECO_OUT_RESULTS) $(ECO_LOGS)
	set -o pipefail; ECO_CHECK_DB=$(ECO_IN_RESULTS)/6_final.odb ECO_CHECK_SPEF=$(ECO_PARASITICS)/parasitics \
	  ECO_FIGURES=$(ECO_LOGS)/eco_input.figures $(ECO_CHECK) 2>&1 | tee $(ECO_LOGS)/6_0_eco_input.log
	set -o pipefail; ECO_INPUT=$(ECO_IN_RESULTS)/6_final.odb ECO_SPEF=$(ECO_PARASITICS)/parasitics \
	  ECO_OUTPUT=$(ECO_OUT_RESULTS)/6_1_fill.odb NAMPULA_SDC=$(CURDIR)/constraints/nampula_dru.flow.sdc \
	  SRAM_VIEWS=$(VIEWS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed 's/^[^:]*: //')" \
	  FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed 's/^[^:]*: //')" \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_IN_RESULTS)/6_final.sdc $(ECO_OUT_RESULTS)/6_1_fill.sdc
	cp $(ECO_IN_RESULTS)/6_final.sdc $(ECO_OUT_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_TO) do-6_report do-gds
	$(MAKE) --no-print-directory eco-check

# Fail the round when sign-off's extraction of its result times worse than
# its input did
eco-check:
	signoff run signoff/nampula_dru.toml -D variant=$(ECO_TO) --only parasitics \
	  -j $(NUM_CORES) --out $(ECO_RESULT_PARASITICS)
	set -o pipefail; ECO_CHECK_DB=$(ECO_OUT_RESULTS)/6_final.odb ECO_CHECK_SPEF=$(ECO_RESULT_PARASITICS)/parasitics \
	  ECO_FIGURES=$(ECO_LOGS)/eco_result.figures ECO_BASELINE=$(ECO_LOGS)/eco_input.figures \
	  $(ECO_CHECK) 2>&1 | tee $(ECO_LOGS)/6_0_eco_check.log

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(WORK)

# Flush every scan chain of a database (default the placed one)
.PHONY: scan-flush reset-xcheck
SCAN_DB ?= $(RESULTS)/3_place.odb

scan-flush:
	scripts/scan_flush.sh $(SCAN_DB)

# Spare cells: the table for the integration notes, and the free spares of a
# kind nearest a point in um (make nearest-spare KIND=nand2 X=400 Y=700)
.PHONY: spare-table nearest-spare
SPARE_DB ?= $(WORK)/results/ihp-sg13g2/nampula_dru/depth_eco/6_final.odb
COUNT    ?= 5

spare-table:
	$(PYTHON) scripts/spare_table.py $(SPARE_DB) doc/tables/spares.inc

nearest-spare:
	SPARE_DB=$(SPARE_DB) SPARE_KIND=$(KIND) SPARE_X=$(X) SPARE_Y=$(Y) SPARE_COUNT=$(COUNT) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/nearest_spare.tcl

include flow/spares.mk

# Check the control outputs for X after a minimum reset
reset-xcheck:
	scripts/reset_xcheck.sh

# Routed reports that sign-off does not give: the recurrence's second-cycle
# slack by lane, and clock arrival at its registers and the port registers
VARIANT    ?= eco2
ROUTED_DB  ?= $(WORK)/results/ihp-sg13g2/nampula_dru/$(VARIANT)/6_final.odb
SPEF_DIR   ?= $(CURDIR)/build/signoff/nampula_dru/parasitics
REPORTS    := $(CURDIR)/build/reports/$(VARIANT)
REPORT_RUN := openroad -no_init -no_splash -exit -threads 2

.PHONY: recurrence-routed clock-report signoff
recurrence-routed: views
	mkdir -p $(REPORTS)
	set -o pipefail; DB=$(ROUTED_DB) SPEF=$(SPEF_DIR) SRAM_VIEWS=$(VIEWS) \
	  $(REPORT_RUN) scripts/recurrence_slack.tcl | tee $(REPORTS)/recurrence.log

clock-report: views
	mkdir -p $(REPORTS)
	set -o pipefail; for corner in slow fast; do \
	  DB=$(ROUTED_DB) SPEF=$(SPEF_DIR) SRAM_VIEWS=$(VIEWS) CORNER=$$corner \
	    $(REPORT_RUN) scripts/clock_report.tcl | tee $(REPORTS)/clock_$$corner.log || exit 1; \
	done

# The tree after the clock tree stage (or any later database): cells by type,
# insertion delay, skew and slew at each corner, and the tree's power at the
# typical corner (with TREE_ACTIVITY, sign-off's activity file of a workload
# run, for the clock gates' rates)
TREE_DB       ?= $(RESULTS)/4_cts.odb
TREE_REPORTS  ?= $(CURDIR)/build/reports/cts
TREE_ACTIVITY ?=

.PHONY: clock-tree
clock-tree: views
	mkdir -p $(TREE_REPORTS)
	set -o pipefail; for corner in slow typ fast; do \
	  DB=$(TREE_DB) SRAM_VIEWS=$(VIEWS) CORNER=$$corner ACTIVITY=$(TREE_ACTIVITY) \
	    $(REPORT_RUN) scripts/clock_tree_report.tcl | tee $(TREE_REPORTS)/tree_$$corner.log || exit 1; \
	done
	set -o pipefail; for corner in slow fast; do \
	  DB=$(TREE_DB) SPEF= SRAM_VIEWS=$(VIEWS) CORNER=$$corner \
	    $(REPORT_RUN) scripts/clock_report.tcl | tee $(TREE_REPORTS)/clock_$$corner.log || exit 1; \
	done
	set -o pipefail; DB=$(TREE_DB) SRAM_VIEWS=$(VIEWS) \
	  $(REPORT_RUN) scripts/recurrence_slack.tcl | tee $(TREE_REPORTS)/recurrence.log

# Draw the routed block for the README
.PHONY: picture
picture:
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_picture.py $(dir $(ROUTED_DB))6_final.def doc/images/routed.png

# The 150 MHz grade builds beside release 1.1 on GRADE_CORES threads, and its
# checks follow those of releases 1.1 and 1.2, whose views some of them read
GRADE_CORES ?= 6

# Rebuild every stage from the sources, repair the routed block, make the
# release 1.2 change on it, build the release 1.3 grade, and run sign-off of
# the three releases with the project's own checks (SIGNOFF_ARGS=--record
# renews runs/signoff.csv). The SRAM views are written before the two builds
# start, since both would write them at once (run r32).
signoff:
	$(MAKE) --no-print-directory grade-copy
	$(MAKE) --no-print-directory views
	mkdir -p build/grade150/logs
	set -o pipefail; \
	$(MAKE) --no-print-directory grade-build GRADE_CORES=$(GRADE_CORES) > build/grade150/logs/build.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory synth floorplan place cts grt route final eco eco2 \
	  && $(MAKE) --no-print-directory eco-copy eco-synth depth-eco; status=$$?; \
	wait $$grade || { echo "FAIL: the grade's build stopped (see build/grade150/logs/build.log)"; tail -n 20 build/grade150/logs/build.log; exit 1; }; \
	exit $$status
	NUM_CORES=$(NUM_CORES) VARIANT=$(VARIANT) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh; first=$$?; \
	NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/grade_checks.sh; second=$$?; \
	exit $$((first || second))

# Hand-off views and release tables
include flow/handoff.mk
include flow/release.mk
include flow/eco_function.mk
include flow/eco_metal.mk
include flow/grade150.mk

# Load enable share of every register group in the bench's workload run, on
# the RTL of GATING_BASE and on rtl/, for the specification's gating table
GATING_BASE ?= 409fe30
ENABLE_DIR  := $(CURDIR)/build/enable_activity

.PHONY: enable-activity
enable-activity:
	rm -rf $(ENABLE_DIR)/base_rtl
	mkdir -p $(ENABLE_DIR)/base_rtl
	git archive $(GATING_BASE) rtl | tar -x -C $(ENABLE_DIR)/base_rtl
	$(PYTHON) scripts/enable_activity.py measure --rtl $(ENABLE_DIR)/base_rtl/rtl \
	  --label "commit $(GATING_BASE)" --out $(ENABLE_DIR)/before
	$(PYTHON) scripts/enable_activity.py measure --rtl rtl \
	  --label "commit $$(git log -1 --format=%h -- rtl)" --out $(ENABLE_DIR)/after
	$(PYTHON) scripts/enable_activity.py table --before $(ENABLE_DIR)/before/groups.json \
	  --after $(ENABLE_DIR)/after/groups.json --output doc/tables/enable_activity.inc
