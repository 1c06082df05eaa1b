# Nampula-DRU flow settings

export DESIGN_NAME = nampula_dru
export PLATFORM    = ihp-sg13g2

NAMPULA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(NAMPULA_ROOT)/flow/scripts
SRAM         := RM_IHPSG13_1P_256x48_c2_bm_bist

#-------------------------------------------------------------------------------
# Sources and views
export VERILOG_FILES ?= $(sort $(wildcard $(NAMPULA_ROOT)/rtl/*.sv))
export SDC_FILE      = $(NAMPULA_ROOT)/constraints/nampula_dru.flow.sdc

# Kept for the post-CTS hook, since SDC_FILE is unset by then
export NAMPULA_SDC   = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds

# The SRAM's Liberty comes from the flow's copies that the top Makefile
# writes, with A_DOUT's max_capacitance in the file's own unit and below
# sign-off's limit
SRAM_VIEWS ?= $(NAMPULA_ROOT)/build/views/flow
export ADDITIONAL_LIBS      = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

# Keep every scan flop sg13g2_sdfrbp_1, so that repair buffers its loads
# rather than swapping it for a stronger twin
export DONT_USE_CELLS += sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# Repair at both corners, with the macros' views in each
export CORNERS = slow fast

# Wire parasitics fitted to sign-off's extraction, by corner, in place of the
# kit's one set (runs/r16)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

#-------------------------------------------------------------------------------
# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Keep only dru_lane, marked by the hook. Flat synthesis merges the lanes'
# equal registers, and a size threshold this high keeps nothing else.
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# The area script gives the faster logic on this kit. The buffers that ABC
# leaves are removed again at the floorplan.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

#-------------------------------------------------------------------------------
# Floorplan
# Die 1.5:1, core at 53% of the first synthesis' area (runs/r01_first_synthesis.rst)
export DIE_AREA  = 0 0 1695.84 1130.22
export CORE_AREA = 11.04 11.34 1684.80 1118.88

export MAKE_TRACKS   = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl

# Swap in the scan flops after the floorplan's area is taken and before the
# grid is built
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL     = $(FLOW_SCRIPTS)/pdn.tcl

#-------------------------------------------------------------------------------
# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY        = 0.60

# Wirelength-driven placement, with timing repaired after it
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Chains follow the first, pin-free global placement, so that pin placement
# and the main placement already see them
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Give the write bus one repeater for each bit and lane row in the column
# channel before the resizer buffers the rest
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/write_bus_tree.tcl

# Place the spare groups for metal-only changes once the chains are stitched
# and the resizer is done, so that neither takes them, and let detailed
# placement legalize around them
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/spare_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

#-------------------------------------------------------------------------------
# Clock tree
# The buffers by level are derived in the specification (Clocking): leaves of
# sg13g2_buf_4 for clusters of up to 8 sinks within 100 um, sg13g2_buf_8 for
# the trunks and the roots. The stock choice put sg13g2_buf_16 everywhere,
# 1,279 of them, 27 mW of the 64.86 mW of run r19. Liberty's fanout limit of
# 8 binds the tree too. Trunks are buffered every 200 um: at 100 um most of
# the tree's levels were repeaters with a fanout of one (run r06).
# CTS_ARGS replaces the separate settings, so they are all given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                  -sink_clustering_buffer sg13g2_buf_4 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -distance_between_buffers 200

# Port budgets follow the built tree, so repair runs after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# With the fitted parasitics, the placement estimate of the routed block of
# run r14 read -0.015 ns where sign-off's extraction read -0.129, so setup is
# repaired 0.1 ns beyond zero at every stage
export SETUP_SLACK_MARGIN     = 0.1

#-------------------------------------------------------------------------------
# Routing
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Fill without the kit's decap cells, which break its Metal1 rules when they
# are dropped into a routed block
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
