# Nampula-DRU spares after a metal-only change

# The variant of the change, and the list of the spares it took, one
# instance a line
SPARE_ECO_RESULTS ?= $(WORK)/results/ihp-sg13g2/nampula_dru/depth_eco
SPARE_TAKEN       ?= $(SPARE_ECO_RESULTS)/spares_taken.txt

# Mark the taken spares as used in the table, and skip them in the search.
# SPARE_TAKEN= leaves the list out, for a database from before the change.
spare-table nearest-spare: export SPARE_TAKEN := $(SPARE_TAKEN)

.PHONY: check-floorplan-eco scan-flush-eco

# Check the floorplan and scan of the changed block from its final database.
# A spare on the list may leave its tie nets and its dont_touch mark, and a
# taken spare flop must be on a chain.
check-floorplan-eco:
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --final-db $(SPARE_ECO_RESULTS)/6_final.odb --taken $(SPARE_TAKEN)

# Flush every chain of the changed block, taken spare flops included
scan-flush-eco:
	scripts/scan_flush.sh --taken $(SPARE_TAKEN) --out $(CURDIR)/build/scan_depth_eco \
	  $(SPARE_ECO_RESULTS)/6_final.odb
