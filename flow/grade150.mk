# Nampula-DRU release 1.3: the 150 MHz grade
#
# The grade carries release 1.2's function in a layout of its own. grade-copy
# writes the checkout's files to build/grade150/tree, applies the depth patch
# and the grade's own patches with no fuzz, and generates the ECO's cases
# there. The copy's build/ is a link to build/grade150/work, which holds the
# flow's results and sign-off's output, so a new copy keeps them and no other
# target writes there. Every grade target works on that copy.
#
#   make grade-copy grade-synth grade-floorplan grade-place grade-cts grade-grt \
#        grade-route grade-final grade-eco grade-eco2 grade-signoff

GRADE_NAME    := nampula_dru_150
GRADE_CONFIG  := signoff/$(GRADE_NAME).toml
GRADE         ?= $(CURDIR)/build/grade150
GRADE_TREE    := $(GRADE)/tree
GRADE_BUILD   := $(GRADE)/work
GRADE_WORK    := $(GRADE_BUILD)/flow
GRADE_VARIANT := grade150
GRADE_ROOT_RESULTS := $(GRADE_WORK)/results/ihp-sg13g2/nampula_dru
GRADE_RESULTS := $(GRADE_ROOT_RESULTS)/$(GRADE_VARIANT)
GRADE_PATCHES ?= $(ECO_PATCHES) $(sort $(wildcard eco/grade150/*.patch))
GRADE_CORES   ?= $(NUM_CORES)
GRADE_SDC     := $(GRADE_TREE)/constraints/nampula_dru_150.flow.sdc
GRADE_LOG     := $(GRADE)/logs
GRADE_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=$(GRADE_TREE)/flow/grade150_config.mk WORK_HOME=$(GRADE_WORK) \
                 NUM_CORES=$(GRADE_CORES) SRAM_VIEWS=$(VIEWS)/flow
GRADE_OPENROAD = openroad -no_init -no_splash -exit -threads $(GRADE_CORES)

.PHONY: grade-build grade-copy grade-tree grade-synth grade-floorplan grade-place grade-cts grade-grt \
        grade-route grade-final grade-eco grade-eco2 grade-eco-round grade-eco-check \
        grade-signoff grade-record-back grade-function grade-check-pins

# Build the grade from its copy, every stage and both ECO rounds
grade-build: views
	$(MAKE) --no-print-directory grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route \
	  grade-final grade-eco grade-eco2

# Write the copy and its link to the results
grade-copy:
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE) $(GRADE_BUILD) $(GRADE_LOG)
	set -o pipefail; git ls-files -z --cached --others --exclude-standard \
	  | while IFS= read -r -d '' file; do if [[ -e $$file ]]; then printf '%s\0' "$$file"; fi; done \
	  | tar --null --no-recursion -T - -cf - | tar -xf - -C $(GRADE_TREE)
	@for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_TREE) < $$patch \
	    || { echo "FAIL: $$patch does not apply to the checkout"; exit 1; }; \
	done
	ln -sfn ../work $(GRADE_TREE)/build
	cd $(GRADE_TREE) && $(PYTHON) tests/gen_cases.py
	cd $(GRADE_TREE) && $(PYTHON) -m unittest discover -s model

# Stop a grade target that finds no copy
grade-tree:
	@[[ -f $(GRADE_TREE)/flow/grade150_config.mk && -L $(GRADE_TREE)/build ]] \
	  || { echo "FAIL: no copy at $(GRADE_TREE); run make grade-copy first"; exit 1; }

# Run each stage from the database of the stage before
grade-synth: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) synth

grade-floorplan: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) floorplan
	$(MAKE) --no-print-directory grade-check-pins

# Compare the floorplan's pins with release 1.1's pin file
grade-check-pins:
	DB=$(GRADE_RESULTS)/2_floorplan.odb OUT=$(GRADE)/floorplan_pins.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_pins.tcl
	$(PYTHON) scripts/check_pins.py --pins flow/grade150_pins.txt --dump $(GRADE)/floorplan_pins.txt

# Copy the pin-free placement over the pin placement step. The flow keeps
# FOOTPRINT_TCL to the floorplan stage, so that step would run place_pins
# over the fixed pins, which stops in createIOGroup.
grade-place: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-3_1_place_gp_skip_io
	cp $(GRADE_RESULTS)/3_1_place_gp_skip_io.odb $(GRADE_RESULTS)/3_2_place_iop.odb
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc
	RESULTS_DIR=$(GRADE_RESULTS) NAMPULA_SDC=$(GRADE_SDC) SRAM_VIEWS=$(VIEWS) \
	  $(GRADE_OPENROAD) flow/scripts/check_place.tcl

grade-cts: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-cts
	DB=$(GRADE_RESULTS)/4_cts.odb $(GRADE_OPENROAD) flow/scripts/check_address_hold.tcl

grade-grt: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-grt

grade-route: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

grade-final: views grade-tree
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_VARIANT) do-finish do-gds

# Repair the routed grade on sign-off's extraction of it, in two rounds, as
# release 1.1 is repaired
GRADE_ECO_FROM ?= $(GRADE_VARIANT)
GRADE_ECO_TO   ?= $(GRADE_VARIANT)_eco
GRADE_ECO_IN   = $(GRADE_ROOT_RESULTS)/$(GRADE_ECO_FROM)
GRADE_ECO_OUT  = $(GRADE_ROOT_RESULTS)/$(GRADE_ECO_TO)
GRADE_ECO_LOGS = $(GRADE_WORK)/logs/ihp-sg13g2/nampula_dru/$(GRADE_ECO_TO)
GRADE_ECO_CHECK = NAMPULA_SDC=$(GRADE_SDC) SRAM_VIEWS=$(VIEWS) $(GRADE_OPENROAD) flow/scripts/eco_check.tcl
grade_parasitics = cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) -D variant=$1 --only parasitics \
                   -j $(GRADE_CORES) --out $(GRADE_BUILD)/signoff/parasitics_$1

grade-eco: views
	$(MAKE) --no-print-directory grade-eco-round GRADE_ECO_FROM=$(GRADE_VARIANT) GRADE_ECO_TO=$(GRADE_VARIANT)_eco

grade-eco2: views
	$(MAKE) --no-print-directory grade-eco-round GRADE_ECO_FROM=$(GRADE_VARIANT)_eco GRADE_ECO_TO=$(GRADE_VARIANT)_eco2

grade-eco-round: grade-tree
	$(call grade_parasitics,$(GRADE_ECO_FROM))
	mkdir -p $(GRADE_ECO_OUT) $(GRADE_ECO_LOGS)
	set -o pipefail; ECO_CHECK_DB=$(GRADE_ECO_IN)/6_final.odb \
	  ECO_CHECK_SPEF=$(GRADE_BUILD)/signoff/parasitics_$(GRADE_ECO_FROM)/parasitics \
	  ECO_FIGURES=$(GRADE_ECO_LOGS)/eco_input.figures $(GRADE_ECO_CHECK) 2>&1 | tee $(GRADE_ECO_LOGS)/6_0_eco_input.log
	set -o pipefail; ECO_INPUT=$(GRADE_ECO_IN)/6_final.odb \
	  ECO_SPEF=$(GRADE_BUILD)/signoff/parasitics_$(GRADE_ECO_FROM)/parasitics \
	  ECO_OUTPUT=$(GRADE_ECO_OUT)/6_1_fill.odb NAMPULA_SDC=$(GRADE_SDC) \
	  SRAM_VIEWS=$(VIEWS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$$($(GRADE_ORFS) print-DONT_USE_CELLS | sed 's/^[^:]*: //')" \
	  FILL_CELLS="$$($(GRADE_ORFS) print-FILL_CELLS | sed 's/^[^:]*: //')" \
	  $(GRADE_OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(GRADE_ECO_LOGS)/6_0_eco.log
	cp $(GRADE_ECO_IN)/6_final.sdc $(GRADE_ECO_OUT)/6_1_fill.sdc
	cp $(GRADE_ECO_IN)/6_final.sdc $(GRADE_ECO_OUT)/6_final.sdc
	$(GRADE_ORFS) FLOW_VARIANT=$(GRADE_ECO_TO) do-6_report do-gds
	$(MAKE) --no-print-directory grade-eco-check GRADE_ECO_TO=$(GRADE_ECO_TO)

# Fail the round when sign-off's extraction of its result times worse than
# its input did
grade-eco-check: grade-tree
	$(call grade_parasitics,$(GRADE_ECO_TO))
	set -o pipefail; ECO_CHECK_DB=$(GRADE_ECO_OUT)/6_final.odb \
	  ECO_CHECK_SPEF=$(GRADE_BUILD)/signoff/parasitics_$(GRADE_ECO_TO)/parasitics \
	  ECO_FIGURES=$(GRADE_ECO_LOGS)/eco_result.figures ECO_BASELINE=$(GRADE_ECO_LOGS)/eco_input.figures \
	  $(GRADE_ECO_CHECK) 2>&1 | tee $(GRADE_ECO_LOGS)/6_0_eco_check.log

# Sign-off in the copy. Only SIGNOFF PASS counts, and with
# SIGNOFF_ARGS=--record the copy's rows come back to runs/signoff.csv.
GRADE_RECORD ?= $(GRADE_TREE)/runs/signoff.csv

grade-signoff: grade-tree
	mkdir -p $(GRADE_BUILD)/signoff
	set -o pipefail; cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) -j $(GRADE_CORES) $(SIGNOFF_ARGS) \
	  | tee $(GRADE_BUILD)/signoff/$(GRADE_NAME).log
	@verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(GRADE_BUILD)/signoff/$(GRADE_NAME).log | tail -1); \
	echo "verdict: $${verdict:-none}"; [[ $$verdict == "SIGNOFF PASS" ]]
	@if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then $(MAKE) --no-print-directory grade-record-back; fi

grade-record-back:
	@[[ -f $(GRADE_RECORD) ]] || { echo "FAIL: $(GRADE_RECORD) is missing"; exit 1; }
	@grep -q '^$(GRADE_NAME),' $(GRADE_RECORD) \
	  || { echo "FAIL: no $(GRADE_NAME) row in $(GRADE_RECORD); run the copy with --record"; exit 1; }
	{ grep -v '^$(GRADE_NAME),' runs/signoff.csv; grep '^$(GRADE_NAME),' $(GRADE_RECORD); } > runs/signoff.csv.tmp
	mv runs/signoff.csv.tmp runs/signoff.csv
	@echo "runs/signoff.csv: $$(grep -c '^$(GRADE_NAME),' runs/signoff.csv) $(GRADE_NAME) rows from the copy"

# The grade's function checks in the copy, as CI runs them
GRADE_ONLY ?= design,bench,coverage,mutants

grade-function: grade-tree
	@set -o pipefail; cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) --only $(GRADE_ONLY) -j $(GRADE_CORES) \
	  2>&1 | tee $(GRADE)/function.log; status=$$?; verdict=$$(tail -n 1 $(GRADE)/function.log); \
	echo "verdict: $$verdict (exit $$status)"; \
	[[ $$status == 0 && $$verdict == "SIGNOFF PARTIAL $(GRADE_NAME) "* ]] \
	  || { echo "FAIL: the grade's $(GRADE_ONLY) run did not end in SIGNOFF PARTIAL"; exit 1; }

# Estimate the power after the tree at the typical corner, from release
# 1.2's workload activity at the grade's clock, with the row banks counted
# by their cycles. Power above GRADE_POWER_LIMIT is recovered before routing.
# The estimate read release 1.2's routed block at 50.03 mW against sign-off's
# 46.81 mW (run r30), so 3.63 mW, that bias at 150 MHz, is allowed above the
# limit.
GRADE_ACTIVITY    ?= $(CURDIR)/build/signoff/nampula_dru_depth_eco/activity/activity.tcl
GRADE_POWER_DB    ?= $(GRADE_RESULTS)/4_cts.odb
GRADE_POWER_LIMIT ?= 53.0
GRADE_POWER_BIAS  ?= 3.63
GRADE_POWER       := $(GRADE)/power

.PHONY: grade-power-estimate
grade-power-estimate: views
	mkdir -p $(GRADE_POWER)
	set -o pipefail; DB=$(GRADE_POWER_DB) SDC=constraints/nampula_dru_150.func.sdc SRAM_VIEWS=$(VIEWS) \
	  ACTIVITY=$(GRADE_ACTIVITY) SCALE=$$($(PYTHON) -c 'print(7.52 / 6.667)') \
	  OUT=$(GRADE_POWER)/instances.tsv ACTIVITY_OUT=$(GRADE_POWER)/activity.tcl \
	  openroad -no_init -no_splash -exit -threads 2 scripts/power_estimate.tcl | tee $(GRADE_POWER)/estimate.log
	set -o pipefail; $(PYTHON) scripts/bank_power.py --activity $(GRADE_POWER)/activity.tcl \
	  --instances $(GRADE_POWER)/instances.tsv --run estimate \
	  --limit-mw $$($(PYTHON) -c 'print($(GRADE_POWER_LIMIT) + $(GRADE_POWER_BIAS))') \
	  | tee $(GRADE_POWER)/bank_power.log

# Release 1.2's hand-off views against the checksums of run r28, so that a
# run that builds the grade also shows releases 1.1 and 1.2 unchanged
RELEASE_12_VIEWS ?= $(CURDIR)/build/handoff_depth_eco

.PHONY: release-1.2-views
release-1.2-views:
	@[[ -d $(RELEASE_12_VIEWS) ]] || { echo "FAIL: no views in $(RELEASE_12_VIEWS); run make handoff-eco first"; exit 1; }
	cd $(RELEASE_12_VIEWS) && sha256sum --check --strict $(CURDIR)/eco/release_1.2_views.sha256
	@echo "PASS release 1.2's hand-off views have run r28's checksums"

# Hand-off views of the grade, written by release 1.1's scripts from the
# grade's routed database, its sign-off extraction and its constraints
GRADE_FINAL        ?= $(GRADE_ROOT_RESULTS)/$(GRADE_VARIANT)_eco2
GRADE_SIGNOFF_DIR  := $(GRADE_BUILD)/signoff/$(GRADE_NAME)
GRADE_HANDOFF      := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_WORK := $(GRADE_BUILD)/handoff-work
GRADE_CORNER_LIBS   = $(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call corner_libs,$(corner))})
RELEASE_11_LEF     ?= $(HANDOFF)/nampula_dru.lef

.PHONY: grade-handoff grade-check-lef
grade-handoff: views
	rm -rf $(GRADE_HANDOFF) $(GRADE_HANDOFF_WORK)
	mkdir -p $(GRADE_HANDOFF) $(GRADE_HANDOFF_WORK)/abstract
	$${PYTHON_EXE:-$(PYTHON)} scripts/handoff_gds.py $(GRADE_FINAL)/6_final.gds $(GRADE_HANDOFF)/nampula_dru.gds
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) scripts/handoff_spef.py $(GRADE_SIGNOFF_DIR)/parasitics/$(corner).spef \
	  $(GRADE_HANDOFF)/nampula_dru_$(corner).spef &&) true
	HANDOFF_DB=$(GRADE_FINAL)/6_final.odb HANDOFF_DIR=$(GRADE_HANDOFF_WORK)/abstract \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_abstract.tcl
	mv $(GRADE_HANDOFF_WORK)/abstract/nampula_dru.lef $(GRADE_HANDOFF_WORK)/abstract/nampula_dru.v $(GRADE_HANDOFF)/
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' constraints/nampula_dru_150.flow.sdc \
	  > $(GRADE_HANDOFF_WORK)/nampula_dru.model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_DB=$(GRADE_FINAL)/6_final.odb HANDOFF_SPEF=$(GRADE_HANDOFF)/nampula_dru_$(corner).spef \
	  HANDOFF_SDC=$(GRADE_HANDOFF_WORK)/nampula_dru.model.sdc HANDOFF_OUT=$(GRADE_HANDOFF)/nampula_dru_$(corner).lib \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_liberty.tcl &&) true
	$(foreach mode,func scan,HANDOFF_CORNER_LIBS="$(GRADE_CORNER_LIBS)" HANDOFF_DB=$(GRADE_FINAL)/6_final.odb \
	  HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_SDC=constraints/nampula_dru_150.$(mode).sdc \
	  HANDOFF_OUT=$(GRADE_HANDOFF)/nampula_dru.$(mode).sdc $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl &&) true
	$(PYTHON) scripts/check_handoff.py --dir $(GRADE_HANDOFF) --def $(GRADE_FINAL)/6_final.def
	$(MAKE) --no-print-directory grade-check-lef
	cd $(GRADE_HANDOFF) && sha256sum * > $(GRADE)/views.sha256

# The grade's abstract against release 1.1's: the same size and every pin
# shape on the same layer at the same place
grade-check-lef:
	$(PYTHON) scripts/check_pins.py --reference-lef $(RELEASE_11_LEF) --lef $(GRADE_HANDOFF)/nampula_dru.lef \
	  --macro nampula_dru

# The grade's recurrence on sign-off's extraction, with each lane's bank
# clock skew, failing below 0.15 ns in either cycle
GRADE_MIN_RECURRENCE ?= 0.15
GRADE_REPORTS        := $(GRADE)/reports

.PHONY: grade-recurrence grade-bank-power grade-test-checks
grade-recurrence: views
	mkdir -p $(GRADE_REPORTS)
	set -o pipefail; DB=$(GRADE_FINAL)/6_final.odb SPEF=$(GRADE_SIGNOFF_DIR)/parasitics \
	  SDC=constraints/nampula_dru_150.func.sdc SRAM_VIEWS=$(VIEWS) CORNER=slow MIN_SLACK=$(GRADE_MIN_RECURRENCE) \
	  $(REPORT_RUN) scripts/grade_reading.tcl | tee $(GRADE_REPORTS)/recurrence.log

# Power with the row banks counted by their cycles, against the grade's
# target of 54.0 mW
GRADE_POWER_TARGET ?= 54.0
GRADE_RUN          ?= grade
GRADE_BANK_OUT     ?=

grade-bank-power:
	mkdir -p $(GRADE_REPORTS)
	set -o pipefail; $(PYTHON) scripts/bank_power.py --activity $(GRADE_SIGNOFF_DIR)/activity/activity.tcl \
	  --instances $(GRADE_SIGNOFF_DIR)/power/instances.tsv --run $(GRADE_RUN) --limit-mw $(GRADE_POWER_TARGET) \
	  $(if $(GRADE_BANK_OUT),--out $(GRADE_BANK_OUT)) | tee $(GRADE_REPORTS)/bank_power.log

# Run a check that must fail, and require its log, in the folder that the
# shell variable bad names, to name the cause
define expect_fail_sh
misses=0; expect_fail() { \
  local name=$$1 pattern=$$2; shift 2; \
  if "$$@" >$$bad/$$name.log 2>&1; then echo "MISS  $$name: the check passed"; misses=$$((misses + 1)); \
  elif ! grep -q -- "$$pattern" $$bad/$$name.log; then \
    echo "MISS  $$name: failed without '$$pattern' (see $$bad/$$name.log)"; misses=$$((misses + 1)); \
  else echo "OK    $$name: $$(grep -m1 -- "$$pattern" $$bad/$$name.log)"; fi; }
endef

# Each grade check fails on a bad input: a patch that does not apply (in a
# copy of its own, so the grade's copy stays), release 1.1's layout at the
# grade's period, a changed release 1.2 view, and a power limit below the
# figure
GRADE_BAD          := $(GRADE)/bad_inputs
RELEASE_11_SIGNOFF ?= $(CURDIR)/build/signoff/nampula_dru

grade-test-checks:
	rm -rf $(GRADE_BAD)
	mkdir -p $(GRADE_BAD)/views
	@bad=$(GRADE_BAD); $(expect_fail_sh); \
	expect_fail patch_does_not_apply "FAIL: eco/faults/ones_valid.patch does not apply" \
	  $(MAKE) --no-print-directory grade-copy GRADE=$(GRADE_BAD)/grade GRADE_PATCHES=eco/faults/ones_valid.patch; \
	expect_fail recurrence_release_1.1 "RECURRENCE FAIL" \
	  $(MAKE) --no-print-directory grade-recurrence GRADE_REPORTS=$(GRADE_BAD)/reports \
	    GRADE_FINAL=$(WORK)/results/ihp-sg13g2/nampula_dru/eco2 GRADE_SIGNOFF_DIR=$(RELEASE_11_SIGNOFF); \
	cp -r $(RELEASE_12_VIEWS)/. $(GRADE_BAD)/views/; \
	printf '\n' >> $(GRADE_BAD)/views/nampula_dru.func.sdc; \
	expect_fail release_1.2_view_changed "nampula_dru.func.sdc: FAILED" \
	  $(MAKE) --no-print-directory release-1.2-views RELEASE_12_VIEWS=$(GRADE_BAD)/views; \
	expect_fail power_over_target "FAIL  block" \
	  $(MAKE) --no-print-directory grade-bank-power GRADE_REPORTS=$(GRADE_BAD)/reports GRADE_POWER_TARGET=10.0; \
	((misses == 0)) || { echo "FAIL: $$misses grade checks passed a bad input"; exit 1; }; \
	echo "PASS every grade check failed on its bad input"

# The grade's placement as CI judges it, besides the placement checks of
# grade-place: sign-off's constraint and tap checks, the floorplan and scan
# targets with release 1.1's settings under the grade's, and a shift through
# every chain
GRADE_PLACED   := $(GRADE_RESULTS)/3_place.odb
GRADE_BAD_PLACE := $(GRADE)/bad_placement

.PHONY: grade-early grade-check-floorplan grade-scan-flush grade-place-test-checks
grade-early: grade-tree
	cd $(GRADE_TREE) && signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED)

grade-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --results $(GRADE_RESULTS) --config flow/config.mk \
	  --config flow/grade150_config.mk

grade-scan-flush:
	scripts/scan_flush.sh --out $(GRADE)/scan_placed $(GRADE_PLACED)

# The grade's placement checks fail on bad inputs: its flow SDC with one port
# pattern that matches nothing, and its placement with the lane column
# channel 10 um short
grade-place-test-checks: views
	rm -rf $(GRADE_BAD_PLACE)
	mkdir -p $(GRADE_BAD_PLACE)
	sed '0,/get_ports m_isp_tready\]/s//get_ports m_isp_ready]/' $(GRADE_SDC) > $(GRADE_BAD_PLACE)/unmatched.sdc
	openroad -no_splash -python -exit tests/cases/narrow_channel.py $(GRADE_PLACED) \
	  $(GRADE_BAD_PLACE)/narrow.odb 10 > $(GRADE_BAD_PLACE)/narrow_make.log 2>&1
	@bad=$(GRADE_BAD_PLACE); $(expect_fail_sh); \
	expect_fail place_unmatched "matches nothing: get_ports m_isp_ready" \
	  env RESULTS_DIR=$(GRADE_RESULTS) NAMPULA_SDC=$(GRADE_BAD_PLACE)/unmatched.sdc SRAM_VIEWS=$(VIEWS) \
	  $(GRADE_OPENROAD) flow/scripts/check_place.tcl; \
	expect_fail floorplan_narrow_channel "FAIL  channel between lane columns 110" \
	  $(PYTHON) scripts/check_floorplan.py --results $(GRADE_RESULTS) --config flow/config.mk \
	  --config flow/grade150_config.mk --placed-db $(GRADE_BAD_PLACE)/narrow.odb; \
	((misses == 0)) || { echo "FAIL: $$misses grade placement checks passed a bad input"; exit 1; }; \
	echo "PASS every grade placement check failed on its bad input"

# Draw the grade's routed block for the README
.PHONY: grade-picture
grade-picture:
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_picture.py $(GRADE_FINAL)/6_final.def doc/images/routed_150.png
