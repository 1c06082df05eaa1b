# Nampula-DRU release tables

# Every table names its run, so RELEASE_RUN (such as r14) must be given.
# SIGNOFF_DIR is the sign-off run that SPEF_DIR comes from.
RELEASE_RUN ?=
RELEASE_OUT ?= $(CURDIR)/build/release/$(VARIANT)
SIGNOFF_DIR ?= $(patsubst %/,%,$(dir $(SPEF_DIR)))
DOC_TABLES  ?= $(CURDIR)/doc/tables
release_run  = $(or $(RELEASE_RUN),$(error set RELEASE_RUN to the run the tables come from, such as r14))

.PHONY: liberty-arcs recurrence-table integration-tables bank-power

# Compare the hand-off Liberty arcs with the block's own timing
liberty-arcs: $(HANDOFF_LIBERTY) $(HANDOFF_WORK)/nampula_dru.model.sdc
	$(PYTHON) scripts/liberty_arcs.py --handoff $(HANDOFF) --db $(ROUTED_DB) --spef-dir $(SPEF_DIR) \
	  --sram-views $(VIEWS) --sdc $(HANDOFF_WORK)/nampula_dru.model.sdc --run $(release_run) \
	  --out $(RELEASE_OUT)/liberty_arcs.rst

# Time the lanes' recurrence at the slow corner, with the stages of the worst
recurrence-table: views
	mkdir -p $(RELEASE_OUT)
	set -o pipefail; DB=$(ROUTED_DB) SPEF=$(SPEF_DIR) SRAM_VIEWS=$(VIEWS) RUN=$(release_run) \
	  RECURRENCE_RST=$(RELEASE_OUT)/recurrence.rst $(REPORT_RUN) scripts/recurrence_slack.tcl \
	  | tee $(RELEASE_OUT)/recurrence.log

# Trace the scan chains of the routed database
$(RELEASE_OUT)/chains.txt: $(ROUTED_DB) scripts/scan_chains.tcl
	mkdir -p $(@D)
	set -o pipefail; SCAN_DB=$< SCAN_NETLIST=$(RELEASE_OUT)/scan_chains.v SCAN_CHAINS=$@.tmp \
	  $(REPORT_RUN) scripts/scan_chains.tcl | tee $(RELEASE_OUT)/scan_chains.log
	mv $@.tmp $@

# Write the per-run tables that doc/integration.rst includes
integration-tables: liberty-arcs $(RELEASE_OUT)/chains.txt $(HANDOFF)/nampula_dru.lef
	$(PYTHON) scripts/integration_tables.py --handoff $(HANDOFF) --report $(SIGNOFF_DIR)/report.json \
	  --chains $(RELEASE_OUT)/chains.txt \
	  --liberty-arcs $(RELEASE_OUT)/liberty_arcs.rst --run $(release_run) --out $(DOC_TABLES)

# Estimate the row banks' power from their read and write counts, beside
# sign-off's figure for each bank
bank-power:
	mkdir -p $(RELEASE_OUT)
	set -o pipefail; $(PYTHON) scripts/bank_power.py --liberty $(KIT_LIB)/$(SRAM)_typ_1p20V_25C.lib \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --instances $(SIGNOFF_DIR)/power/instances.tsv \
	  --run $(release_run) --out $(DOC_TABLES)/bank_power.inc | tee $(RELEASE_OUT)/bank_power.log
