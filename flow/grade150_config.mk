# Nampula-DRU 150 MHz grade flow settings

# Release 1.1's settings, stage by stage, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

#-------------------------------------------------------------------------------
# Sources and views
export SDC_FILE = $(NAMPULA_ROOT)/constraints/nampula_dru_150.flow.sdc

#-------------------------------------------------------------------------------
# Floorplan
# Release 1.1's pins, each at its place and layer, fixed before the macros.
# With every pin placed the flow skips place_pins and the pin-free global
# placement, so the chain hook runs that placement itself.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/grade_pins.tcl
export GRADE_PINS    = $(NAMPULA_ROOT)/flow/grade150_pins.txt

#-------------------------------------------------------------------------------
# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/grade150_stitch.tcl

#-------------------------------------------------------------------------------
# Clock tree
# The row banks' clock pins leave the tree before it is built, and each
# lane's pair is hung on a branch of its own after it (Clocking, in the
# specification), ahead of release 1.1's repair
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/grade150_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/grade150_post_cts.tcl

# First cycle slack that each lane's bank clock must leave at the tree's
# estimate. Sign-off's extraction reads the A_DOUT wires at about 0.27 fF/um
# against the estimate's 0.175 (run r16), so the goal keeps 0.25 ns above
# the routed floor of 0.15 ns.
export GRADE_FIRST_CYCLE_SLACK = 0.40

# Buffers below their leaf for the registers behind m_isp_tready. Run r30's
# tree left those paths 0.26 ns short after repair, and a sg13g2_buf_4 stage
# on a leaf's cluster adds about 0.15 to 0.2 ns.
export GRADE_ISP_STAGES = 2
