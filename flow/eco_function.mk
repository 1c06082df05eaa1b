# Nampula-DRU release 1.2 depth ECO: RTL and function on a patched copy
#
# Release 1.1's RTL, model, bench, cases and scripts stay in the tree, so
# that make still rebuilds release 1.1. eco-copy writes the checkout's files
# to build/eco/tree, applies eco/*.patch there and generates the ECO's cases
# with the patched generator; the other targets work on that copy.
#
# The copy's signoff/pending and runs/signoff.csv are the project's own. A
# run with --record in the copy writes the ECO's figures to the copy's
# runs/signoff.csv, and eco-record-back brings those rows back to the
# project's file:
#
#   make eco-copy
#   cd build/eco/tree && signoff run signoff/nampula_dru_depth_eco.toml --record
#   make eco-record-back

ECO_NAME     := nampula_dru_depth_eco
ECO_CONFIG   := signoff/$(ECO_NAME).toml
ECO_TREE     := $(CURDIR)/build/eco/tree
ECO_WORK     := $(CURDIR)/build/eco/flow
ECO_LOG      := $(CURDIR)/build/eco/function.log
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO_ONLY     ?= design,bench,coverage,mutants
ECO_NETLIST  ?= $(ECO_WORK)/results/ihp-sg13g2/nampula_dru/base/1_2_yosys.v
ECO_RECORD   ?= $(ECO_TREE)/runs/signoff.csv

.PHONY: eco-copy eco-synth eco-synth-check eco-function eco-record-back eco-test-checks

# Copy the files of the checkout, committed or not (git's ignored files, such
# as build/, stay out), and apply every patch with no fuzz
eco-copy:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	set -o pipefail; git ls-files -z --cached --others --exclude-standard \
	  | while IFS= read -r -d '' file; do if [[ -e $$file ]]; then printf '%s\0' "$$file"; fi; done \
	  | tar --null --no-recursion -T - -cf - | tar -xf - -C $(ECO_TREE)
	@[[ -n "$(ECO_PATCHES)" ]] || { echo "FAIL: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch \
	    || { echo "FAIL: $$patch does not apply to the checkout"; exit 1; }; \
	done
	cp signoff/pending $(ECO_TREE)/signoff/pending
	cp runs/signoff.csv $(ECO_TREE)/runs/signoff.csv
	cd $(ECO_TREE) && $(PYTHON) tests/gen_cases.py
	cd $(ECO_TREE) && $(PYTHON) -m unittest discover -s model

# Synthesize the copy's RTL with the block's flow settings, which find the
# RTL beside flow/config.mk, and the flow's SRAM views of this tree
eco-synth: views
	@[[ -f $(ECO_TREE)/flow/config.mk ]] || { echo "FAIL: no copy at $(ECO_TREE); run make eco-copy first"; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(ECO_TREE)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) \
	  SRAM_VIEWS=$(VIEWS)/flow synth
	$(MAKE) --no-print-directory eco-synth-check

# The all-ones test is combinational, so the patched synthesis has exactly
# release 1.1's registers: a new one would need a flop that a metal-only
# change can take only from the spares
ECO_BASE_NETLIST ?= $(RESULTS)/1_2_yosys.v
REGISTERS = grep -oE '^ *sg13g2_[a-z0-9_]*df[a-z0-9_]* +[^ ]+' $1 | awk '{print $$2}' | sort

eco-synth-check:
	@for netlist in $(ECO_NETLIST) $(ECO_BASE_NETLIST); do \
	  [[ -f $$netlist ]] || { echo "FAIL: $$netlist is missing"; exit 1; }; \
	done
	@diff <($(call REGISTERS,$(ECO_BASE_NETLIST))) <($(call REGISTERS,$(ECO_NETLIST))) > $(dir $(ECO_LOG))registers.diff \
	  || { echo "FAIL: the registers of $(ECO_NETLIST) differ from release 1.1's"; cat $(dir $(ECO_LOG))registers.diff; exit 1; }
	@echo "PASS $(ECO_NETLIST) has release 1.1's $$($(call REGISTERS,$(ECO_NETLIST)) | wc -l) registers"

# Only the exit code and the verdict line count: SIGNOFF PARTIAL comes only
# with nothing failed
eco-function:
	@[[ -f $(ECO_TREE)/$(ECO_CONFIG) ]] || { echo "FAIL: no $(ECO_CONFIG) in $(ECO_TREE); run make eco-copy first"; exit 1; }
	@mkdir -p $(dir $(ECO_LOG))
	@set -o pipefail; cd $(ECO_TREE) \
	  && signoff run $(ECO_CONFIG) --only $(ECO_ONLY) -j $(NUM_CORES) 2>&1 | tee $(ECO_LOG); \
	status=$$?; verdict=$$(tail -n 1 $(ECO_LOG)); \
	echo "verdict: $$verdict (exit $$status)"; \
	[[ $$status == 0 && $$verdict == "SIGNOFF PARTIAL $(ECO_NAME) "* ]] \
	  || { echo "FAIL: the ECO's $(ECO_ONLY) run did not end in SIGNOFF PARTIAL"; exit 1; }

# Replace the project's ECO rows with the copy's, and keep every other row
# where it is
eco-record-back:
	@[[ -f $(ECO_RECORD) ]] || { echo "FAIL: $(ECO_RECORD) is missing"; exit 1; }
	@grep -q '^$(ECO_NAME),' $(ECO_RECORD) \
	  || { echo "FAIL: no $(ECO_NAME) row in $(ECO_RECORD); run the copy with --record"; exit 1; }
	{ grep -v '^$(ECO_NAME),' runs/signoff.csv; grep '^$(ECO_NAME),' $(ECO_RECORD); } > runs/signoff.csv.tmp
	mv runs/signoff.csv.tmp runs/signoff.csv
	@echo "runs/signoff.csv: $$(grep -c '^$(ECO_NAME),' runs/signoff.csv) $(ECO_NAME) rows from the copy"

# Each check above fails on a bad input: a patch that does not apply, release
# a netlist with a register that release 1.1 lacks, no netlist,
# a copy without the change, and a copy with no recorded rows. The copy is
# written again at the end.
ECO_BAD := $(CURDIR)/build/eco/bad_inputs

eco-test-checks:
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	@misses=0; expect_fail() { \
	  local name=$$1 pattern=$$2; shift 2; \
	  if "$$@" >$(ECO_BAD)/$$name.log 2>&1; then echo "MISS  $$name: the check passed"; misses=$$((misses + 1)); \
	  elif ! grep -q -- "$$pattern" $(ECO_BAD)/$$name.log; then \
	    echo "MISS  $$name: failed without '$$pattern' (see $(ECO_BAD)/$$name.log)"; misses=$$((misses + 1)); \
	  else echo "OK    $$name: $$(grep -m1 -- "$$pattern" $(ECO_BAD)/$$name.log)"; fi; }; \
	expect_fail patch_does_not_apply "FAIL: eco/faults/ones_valid.patch does not apply" \
	  $(MAKE) --no-print-directory eco-copy ECO_PATCHES=eco/faults/ones_valid.patch; \
	{ cat $(ECO_BASE_NETLIST); printf '  sg13g2_dfrbpq_1 \\%s$$_DFF_PN0_  (\n' u_depth_converter.den_ones; } \
	  > $(ECO_BAD)/extra_register.v; \
	expect_fail netlist_extra_register "FAIL: the registers of $(ECO_BAD)/extra_register.v differ" \
	  $(MAKE) --no-print-directory eco-synth-check ECO_NETLIST=$(ECO_BAD)/extra_register.v; \
	expect_fail netlist_missing "FAIL: $(ECO_BAD)/none.v is missing" \
	  $(MAKE) --no-print-directory eco-synth-check ECO_NETLIST=$(ECO_BAD)/none.v; \
	expect_fail copy_without_change "did not end in SIGNOFF PARTIAL" \
	  bash -c '$(MAKE) --no-print-directory eco-copy \
	    && patch -p1 --batch -d $(ECO_TREE) < eco/faults/ones_valid.patch \
	    && $(MAKE) --no-print-directory eco-function ECO_ONLY=design,bench'; \
	grep -v '^$(ECO_NAME),' runs/signoff.csv > $(ECO_BAD)/signoff.csv; \
	expect_fail record_without_rows "FAIL: no $(ECO_NAME) row" \
	  $(MAKE) --no-print-directory eco-record-back ECO_RECORD=$(ECO_BAD)/signoff.csv; \
	$(MAKE) --no-print-directory eco-copy >$(ECO_BAD)/copy.log 2>&1 \
	  || { echo "FAIL: the copy could not be written again (see $(ECO_BAD)/copy.log)"; exit 1; }; \
	((misses == 0)) || { echo "FAIL: $$misses checks passed a bad input"; exit 1; }; \
	echo "PASS every ECO check failed on its bad input"
