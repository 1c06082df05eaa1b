# Nampula-DRU release 1.2 depth ECO: the metal-only change of the layout

DEPTH_START     := $(WORK)/results/ihp-sg13g2/nampula_dru/eco2
DEPTH_RESULTS   := $(WORK)/results/ihp-sg13g2/nampula_dru/depth_eco
DEPTH_LOGS      := $(WORK)/logs/ihp-sg13g2/nampula_dru/depth_eco
DEPTH_REPORTS   := $(CURDIR)/build/reports/depth_eco
DEPTH_ROUNDS    ?= 3
DEPTH_ITERATIONS ?= 8
DEPTH_START_SUM ?= eco/start.sha256
DEPTH_START_GDS ?= $(DEPTH_START)/6_final.gds
BASE_PARASITICS ?= $(CURDIR)/build/signoff/parasitics_eco2/parasitics
DEPTH_LEFS       = $(shell $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[^:]*: //')

.PHONY: depth-eco depth-eco-start depth-eco-patch depth-eco-route depth-eco-splice \
        depth-eco-final depth-eco-plan

# Stop unless the start is release 1.1's layout: its hand-off GDS, written
# without header dates, must have the recorded checksum
depth-eco-start:
	mkdir -p $(DEPTH_LOGS)
	$${PYTHON_EXE:-$(PYTHON)} scripts/handoff_gds.py $(DEPTH_START_GDS) $(DEPTH_LOGS)/start.gds
	@expected=$$(awk '{print $$1}' $(DEPTH_START_SUM)); actual=$$(sha256sum $(DEPTH_LOGS)/start.gds | awk '{print $$1}'); \
	if [[ $$actual != $$expected ]]; then \
	  echo "FAIL: the start's GDS has checksum $$actual, not release 1.1's $$expected"; exit 1; \
	fi; echo "PASS the start is release 1.1's layout ($$actual)"

# Connect the spares, with the patch's nets left unrouted
depth-eco-patch: depth-eco-start
	mkdir -p $(DEPTH_RESULTS)
	set -o pipefail; ECO_INPUT=$(DEPTH_START)/6_final.odb ECO_OUTPUT=$(DEPTH_RESULTS)/6_0_patch.odb \
	  ECO_LISTS=$(DEPTH_RESULTS) $(OPENROAD) flow/scripts/depth_eco_patch.tcl 2>&1 | tee $(DEPTH_LOGS)/6_0_patch.log

# Time the start on sign-off's extraction, and the patch on the placement
# estimate, before any routing
depth-eco-plan: views
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; DB=$(DEPTH_START)/6_final.odb SPEF_DIR=$(BASE_PARASITICS) \
	  NAMPULA_SDC=$(CURDIR)/constraints/nampula_dru.flow.sdc SRAM_VIEWS=$(VIEWS) \
	  $(REPORT_RUN) flow/scripts/depth_eco_report.tcl | tee $(DEPTH_REPORTS)/start.log
	set -o pipefail; DB=$(DEPTH_RESULTS)/6_0_patch.odb SPEF_DIR= NETS=$(DEPTH_RESULTS)/patch_nets.txt \
	  NAMPULA_SDC=$(CURDIR)/constraints/nampula_dru.flow.sdc SRAM_VIEWS=$(VIEWS) \
	  $(REPORT_RUN) flow/scripts/depth_eco_report.tcl | tee $(DEPTH_REPORTS)/plan.log

# Route the patch in rounds. A round that leaves violations names the held
# nets among them, and the next round routes those again whole.
depth-eco-route:
	rm -f $(DEPTH_RESULTS)/freed_nets.txt
	touch $(DEPTH_RESULTS)/freed_nets.txt
	@for round in $$(seq 1 $(DEPTH_ROUNDS)); do \
	  echo "== routing round $$round, freed nets: $$(wc -l < $(DEPTH_RESULTS)/freed_nets.txt)"; \
	  ECO_DEF=$(DEPTH_RESULTS)/6_0_patch.def ECO_LEFS="$(DEPTH_LEFS)" \
	    ECO_NETS="$(DEPTH_RESULTS)/patch_nets.txt $(DEPTH_RESULTS)/freed_nets.txt" \
	    ECO_WIRES=$(DEPTH_RESULTS)/6_1_wires.txt ECO_BLOCKING=$(DEPTH_RESULTS)/blocking.txt \
	    ECO_ROUTE_ITERATIONS=$(DEPTH_ITERATIONS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(OPENROAD) flow/scripts/depth_eco_route.tcl > $(DEPTH_LOGS)/6_1_route_$$round.log 2>&1; \
	  status=$$?; grep -E 'FLW-09(8[0-9])|DRT-0199' $(DEPTH_LOGS)/6_1_route_$$round.log | tail -4; \
	  if [[ $$status == 0 ]]; then exit 0; fi; \
	  if [[ ! -s $(DEPTH_RESULTS)/blocking.txt ]]; then echo "FAIL: round $$round failed with no held net to free"; exit 1; fi; \
	  { cat $(DEPTH_RESULTS)/freed_nets.txt; echo; cat $(DEPTH_RESULTS)/blocking.txt; } | sed '/^$$/d' | sort -u > $(DEPTH_RESULTS)/freed.tmp; \
	  mv $(DEPTH_RESULTS)/freed.tmp $(DEPTH_RESULTS)/freed_nets.txt; \
	done; echo "FAIL: the patch is not routed after $(DEPTH_ROUNDS) rounds"; exit 1

# Build the routed wires in the patched database, then the flow's final
# report and GDS of the variant
depth-eco-splice:
	set -o pipefail; ECO_INPUT=$(DEPTH_RESULTS)/6_0_patch.odb ECO_WIRES=$(DEPTH_RESULTS)/6_1_wires.txt \
	  ECO_OUTPUT=$(DEPTH_RESULTS)/6_1_fill.odb ECO_CHANGED=$(DEPTH_RESULTS)/changed_nets.txt \
	  $(OPENROAD) flow/scripts/depth_eco_splice.tcl 2>&1 \
	  | tee $(DEPTH_LOGS)/6_1_splice.log
	cat $(DEPTH_RESULTS)/patch_nets.txt $(DEPTH_RESULTS)/freed_nets.txt | sed '/^$$/d' | sort > $(DEPTH_RESULTS)/routed_nets.txt
	cp $(DEPTH_START)/6_final.sdc $(DEPTH_RESULTS)/6_1_fill.sdc
	cp $(DEPTH_START)/6_final.sdc $(DEPTH_RESULTS)/6_final.sdc

depth-eco-final:
	$(ORFS) FLOW_VARIANT=depth_eco do-6_report do-gds

depth-eco: views
	$(MAKE) --no-print-directory depth-eco-patch depth-eco-plan depth-eco-route depth-eco-splice depth-eco-final

# Sign-off of the change in the patched copy, whose bench opens the ECO's
# cases from its own root. The copy's build folder links the results here.
ECO_TREE_RESULTS := $(ECO_TREE)/build/flow/results/ihp-sg13g2/nampula_dru
ECO_SIGNOFF      := $(ECO_TREE)/build/signoff
ECO_KEPT         := $(CURDIR)/build/signoff/$(ECO_NAME)
ECO_KEPT_PARASITICS := $(ECO_KEPT)/parasitics

.PHONY: eco-links eco-signoff eco-signoff-keep depth-eco-bank-power depth-eco-report depth-eco-compare handoff-eco

eco-links:
	@[[ -f $(ECO_TREE)/$(ECO_CONFIG) ]] || { echo "FAIL: no copy at $(ECO_TREE); run make eco-copy first"; exit 1; }
	@[[ -f $(ECO_NETLIST) ]] || { echo "FAIL: $(ECO_NETLIST) is missing; run make eco-synth first"; exit 1; }
	mkdir -p $(ECO_TREE)/build/eco_synth $(ECO_TREE_RESULTS)
	cp $(ECO_NETLIST) $(ECO_TREE)/build/eco_synth/1_2_yosys.v
	ln -sfn $(DEPTH_RESULTS) $(ECO_TREE_RESULTS)/depth_eco
	ln -sfn $(DEPTH_START) $(ECO_TREE_RESULTS)/eco2

# Only SIGNOFF PASS counts. The log, report and extraction are kept beside
# the base's, since a new copy starts empty, and with SIGNOFF_ARGS=--record
# the copy's rows come back to runs/signoff.csv.
eco-signoff: eco-links
	mkdir -p $(ECO_SIGNOFF)
	set -o pipefail; cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	  | tee $(ECO_SIGNOFF)/$(ECO_NAME).log; status=$$?; \
	  $(MAKE) --no-print-directory -C $(CURDIR) eco-signoff-keep; exit $$status
	@verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(ECO_KEPT).log | tail -1); echo "verdict: $${verdict:-none}"; \
	[[ $$verdict == "SIGNOFF PASS" ]]
	@if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then $(MAKE) --no-print-directory eco-record-back; fi

eco-signoff-keep:
	rm -rf $(ECO_KEPT)
	mkdir -p $(ECO_KEPT)
	cp $(ECO_SIGNOFF)/$(ECO_NAME).log $(ECO_KEPT).log
	cp $(ECO_SIGNOFF)/$(ECO_NAME)/report.json $(ECO_KEPT)/
	cp -r $(ECO_SIGNOFF)/$(ECO_NAME)/parasitics $(ECO_KEPT)/
	mkdir -p $(ECO_KEPT)/activity $(ECO_KEPT)/power
	cp $(ECO_SIGNOFF)/$(ECO_NAME)/activity/activity.tcl $(ECO_KEPT)/activity/
	cp $(ECO_SIGNOFF)/$(ECO_NAME)/power/instances.tsv $(ECO_KEPT)/power/

# Power with the row banks counted by their reads and writes, which must
# also meet release 1.1's target
DEPTH_POWER_MW ?= 48.0

depth-eco-bank-power:
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; $(PYTHON) scripts/bank_power.py --liberty $(KIT_LIB)/$(SRAM)_typ_1p20V_25C.lib \
	  --activity $(ECO_KEPT)/activity/activity.tcl --instances $(ECO_KEPT)/power/instances.tsv \
	  --run depth_eco --out $(DEPTH_REPORTS)/bank_power.inc --limit-mw $(DEPTH_POWER_MW) | tee $(DEPTH_REPORTS)/bank_power.log

# The patch's paths and wires on sign-off's extraction of the result
depth-eco-report: views
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; DB=$(DEPTH_RESULTS)/6_final.odb SPEF_DIR=$(ECO_KEPT_PARASITICS) NETS=$(DEPTH_RESULTS)/routed_nets.txt \
	  NAMPULA_SDC=$(CURDIR)/constraints/nampula_dru.flow.sdc SRAM_VIEWS=$(VIEWS) \
	  $(REPORT_RUN) flow/scripts/depth_eco_report.tcl | tee $(DEPTH_REPORTS)/routed.log

# Setup and hold at every endpoint on sign-off's extraction, before and after
# the change. Endpoints after the rerouted nets, and after held nets whose
# extraction the new wires changed (coupling), may move and are reported on
# their own; no other endpoint may lose slack.
depth-eco-compare: views
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; $(PYTHON) scripts/changed_nets.py --before $(BASE_PARASITICS)/slow_1p08V_125C.spef \
	  --after $(ECO_KEPT_PARASITICS)/slow_1p08V_125C.spef --routed $(DEPTH_RESULTS)/routed_nets.txt \
	  --output $(DEPTH_REPORTS)/coupled_nets.txt | tee $(DEPTH_REPORTS)/coupled_nets.log
	set -o pipefail; DB=$(DEPTH_START)/6_final.odb SPEF_DIR=$(BASE_PARASITICS) SDC=constraints/nampula_dru.func.sdc \
	  SRAM_VIEWS=$(VIEWS) OUT=$(DEPTH_REPORTS)/endpoints_before.txt \
	  $(REPORT_RUN) flow/scripts/endpoint_slack.tcl | tee $(DEPTH_REPORTS)/endpoints_before.log
	set -o pipefail; DB=$(DEPTH_RESULTS)/6_final.odb SPEF_DIR=$(ECO_KEPT_PARASITICS) SDC=constraints/nampula_dru.func.sdc \
	  SRAM_VIEWS=$(VIEWS) OUT=$(DEPTH_REPORTS)/endpoints_after.txt NETS=$(DEPTH_RESULTS)/routed_nets.txt \
	  COUPLED=$(DEPTH_REPORTS)/coupled_nets.txt $(REPORT_RUN) flow/scripts/endpoint_slack.tcl \
	  | tee $(DEPTH_REPORTS)/endpoints_after.log
	set -o pipefail; $(PYTHON) scripts/compare_endpoints.py --before $(DEPTH_REPORTS)/endpoints_before.txt \
	  --after $(DEPTH_REPORTS)/endpoints_after.txt --reached $(DEPTH_REPORTS)/endpoints_after_reached.txt \
	  --coupled $(DEPTH_REPORTS)/endpoints_after_coupled.txt | tee $(DEPTH_REPORTS)/endpoints.log

# Hand-off views of the changed block, and which of them differ from
# release 1.1's
handoff-eco:
	$(MAKE) --no-print-directory handoff VARIANT=depth_eco SPEF_DIR=$(ECO_KEPT_PARASITICS) \
	  HANDOFF=$(CURDIR)/build/handoff_depth_eco HANDOFF_WORK=$(CURDIR)/build/handoff-work_depth_eco
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; $(PYTHON) scripts/compare_views.py build/handoff build/handoff_depth_eco \
	  | tee $(DEPTH_REPORTS)/views.log

# Masks against release 1.1: only the routing metals and their vias may change
DEPTH_LAYERS ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

# The kit's antenna deck, made stricter at run time so that it counts no
# driver that only a higher metal joins as a diode (closing notes of the
# sign-off tool's help)
DEPTH_ANTENNA := $(CURDIR)/build/depth_eco_antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

depth-eco-antenna:
	mkdir -p $(DEPTH_ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(DEPTH_ANTENNA)/strict.drc
	grep -q "put('has_diode', 0)" $(DEPTH_ANTENNA)/strict.drc
	klayout -b -r $(DEPTH_ANTENNA)/strict.drc -rd input=$(DEPTH_RESULTS)/6_final.gds -rd topcell=nampula_dru \
	  -rd report=$(DEPTH_ANTENNA)/antenna.lyrdb > $(DEPTH_ANTENNA)/antenna.log 2>&1
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; $(PYTHON) scripts/antenna_report.py $(DEPTH_ANTENNA)/antenna.lyrdb | tee $(DEPTH_REPORTS)/antenna.log

.PHONY: gds-compare depth-eco-test-checks depth-eco-antenna
gds-compare:
	mkdir -p $(DEPTH_REPORTS)
	set -o pipefail; $${PYTHON_EXE:-$(PYTHON)} scripts/compare_gds.py $(DEPTH_START)/6_final.gds $(DEPTH_RESULTS)/6_final.gds \
	  --expect-only $(DEPTH_LAYERS) --table $(DEPTH_REPORTS)/masks.inc | tee $(DEPTH_REPORTS)/masks.log

# Each routed check of the change fails on a bad input: a start that is not
# release 1.1's layout, a GDS with a changed base layer and a moved cell, an
# antenna report with a violation, a power limit below the block's, a missing
# view, and an endpoint outside the patch that lost slack
DEPTH_BAD := $(CURDIR)/build/depth_eco_bad_inputs

depth-eco-test-checks:
	rm -rf $(DEPTH_BAD)
	mkdir -p $(DEPTH_BAD)
	$${PYTHON_EXE:-$(PYTHON)} tests/gds_bad_input.py $(DEPTH_RESULTS)/6_final.gds $(DEPTH_BAD)/damaged.gds
	awk 'NR == 1 { $$2 = sprintf("%.4f", $$2 - 0.01) } { print }' $(DEPTH_REPORTS)/endpoints_after.txt > $(DEPTH_BAD)/endpoints_after.txt
	@misses=0; expect_fail() { \
	  local name=$$1 pattern=$$2; shift 2; \
	  if "$$@" >$(DEPTH_BAD)/$$name.log 2>&1; then echo "MISS  $$name: the check passed"; misses=$$((misses + 1)); \
	  elif ! grep -q -- "$$pattern" $(DEPTH_BAD)/$$name.log; then \
	    echo "MISS  $$name: failed without '$$pattern' (see $(DEPTH_BAD)/$$name.log)"; misses=$$((misses + 1)); \
	  else echo "OK    $$name: $$(grep -m1 -- "$$pattern" $(DEPTH_BAD)/$$name.log)"; fi; }; \
	expect_fail start_not_release_1_1 "FAIL: the start's GDS has checksum" \
	  $(MAKE) --no-print-directory depth-eco-start DEPTH_START_GDS=$(DEPTH_RESULTS)/6_final.gds DEPTH_LOGS=$(DEPTH_BAD); \
	expect_fail masks_base_layer "FAIL  layer Activ" \
	  $${PYTHON_EXE:-$(PYTHON)} scripts/compare_gds.py $(DEPTH_START)/6_final.gds $(DEPTH_BAD)/damaged.gds \
	    --expect-only $(DEPTH_LAYERS); \
	printf '<report-database><items><item><category>A.a</category></item></items></report-database>\n' \
	  > $(DEPTH_BAD)/antenna.lyrdb; \
	expect_fail antenna_violation "ANTENNA DECK: 1 violations" \
	  $(PYTHON) scripts/antenna_report.py $(DEPTH_BAD)/antenna.lyrdb; \
	expect_fail bank_power_over "FAIL  block" \
	  $(MAKE) --no-print-directory depth-eco-bank-power DEPTH_POWER_MW=40 DEPTH_REPORTS=$(DEPTH_BAD); \
	expect_fail views_missing "FAIL  nampula_dru.gds" \
	  $(PYTHON) scripts/compare_views.py build/handoff $(DEPTH_BAD); \
	expect_fail endpoint_lost_slack "ENDPOINT CHECK: 1 failures" \
	  $(PYTHON) scripts/compare_endpoints.py --before $(DEPTH_REPORTS)/endpoints_after.txt \
	    --after $(DEPTH_BAD)/endpoints_after.txt --reached /dev/null; \
	((misses == 0)) || { echo "FAIL: $$misses checks passed a bad input"; exit 1; }; \
	echo "PASS every routed check of the change failed on its bad input"
