# Nampula-DRU hand-off views

# The database and extraction that sign-off judges, from the Makefile's
# VARIANT (or ROUTED_DB) and SPEF_DIR
HANDOFF_RESULTS    ?= $(patsubst %/,%,$(dir $(ROUTED_DB)))
HANDOFF_PARASITICS ?= $(SPEF_DIR)
HANDOFF            := $(CURDIR)/build/handoff
HANDOFF_WORK       := $(CURDIR)/build/handoff-work
HANDOFF_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD   := openroad -no_init -no_splash -exit -threads 1

# The SRAM's fast view is at -55 C, against -40 C for the standard cells
corner_libs = $(KIT_LIB)/sg13g2_stdcell_$1.lib $(VIEWS)/$(SRAM)_$(subst m40C,m55C,$1).lib

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nampula_dru_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/nampula_dru_$(corner).spef)
HANDOFF_SDCS    := $(HANDOFF)/nampula_dru.func.sdc $(HANDOFF)/nampula_dru.scan.sdc
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/nampula_dru,.gds .lef .v) $(HANDOFF_LIBERTY) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --dir $(HANDOFF) --def $(HANDOFF_RESULTS)/6_final.def

.PHONY: handoff check-handoff

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

# Write the layout again without the header dates, which the flow's GDS
# holds, so that a rebuild gives the same checksum. The script compares the
# copy with sign-off's GDS and fails on any difference. The rules are static,
# so that a missing source stops make rather than leaving an older view in place.
$(HANDOFF)/nampula_dru.gds: $(HANDOFF_RESULTS)/6_final.gds scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$${PYTHON_EXE:-$(PYTHON)} scripts/handoff_gds.py $< $(HANDOFF_WORK)/nampula_dru.gds
	mv $(HANDOFF_WORK)/nampula_dru.gds $@

# Copy the sign-off extraction with its *DATE header line emptied, so that a
# rebuild gives the same checksum; every other line is copied unchanged
$(HANDOFF_SPEFS): $(HANDOFF)/nampula_dru_%.spef: $(HANDOFF_PARASITICS)/%.spef scripts/handoff_spef.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_spef.py $< $(HANDOFF_WORK)/nampula_dru_$*.spef
	mv $(HANDOFF_WORK)/nampula_dru_$*.spef $@

# Write the abstract and the netlist
$(HANDOFF)/nampula_dru.lef $(HANDOFF)/nampula_dru.v &: $(HANDOFF_RESULTS)/6_final.odb flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_WORK)/abstract
	HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF_WORK)/abstract $(HANDOFF_OPENROAD) flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF)
	mv $(HANDOFF_WORK)/abstract/nampula_dru.lef $(HANDOFF_WORK)/abstract/nampula_dru.v $(HANDOFF)/

# Time the views without the input driving cell, which write_timing_model
# would add to every arc, the clock's included, and without the output load.
# The writer sets the load aside, yet its clock-to-output arcs kept the load's
# delay and each table added its own load on top (0.05 to 0.10 ns too slow at
# the slow corner with the 20 fF of the flow SDC, run r14).
%/nampula_dru.model.sdc: constraints/nampula_dru.flow.sdc
	mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' $< > $@.tmp
	! grep -nE '^[[:space:]]*(set_driving_cell|set_load)' $@.tmp
	mv $@.tmp $@

# Write each corner's Liberty in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output.
$(HANDOFF_LIBERTY): $(HANDOFF)/nampula_dru_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF)/nampula_dru_%.spef \
                    $(HANDOFF_WORK)/nampula_dru.model.sdc $(SRAM_LIBS) flow/scripts/handoff_liberty.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_DB=$< \
	  HANDOFF_SPEF=$(HANDOFF)/nampula_dru_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/nampula_dru.model.sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/nampula_dru_$*.lib $(HANDOFF_OPENROAD) flow/scripts/handoff_liberty.tcl
	mv $(HANDOFF_WORK)/nampula_dru_$*.lib $@

# Write each mode with its budgets resolved to a reference register
$(HANDOFF_SDCS): $(HANDOFF)/nampula_dru.%.sdc: constraints/nampula_dru.%.sdc $(HANDOFF_RESULTS)/6_final.odb \
                 $(HANDOFF_SPEFS) $(SRAM_LIBS) flow/scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call corner_libs,$(corner))})" \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$< \
	  HANDOFF_OUT=$(HANDOFF_WORK)/nampula_dru.$*.sdc $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl
	mv $(HANDOFF_WORK)/nampula_dru.$*.sdc $@
