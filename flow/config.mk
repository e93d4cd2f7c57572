# ============================================================================
# config.mk  Flow settings for stx_top in ihp-sg13g2
# ============================================================================

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_SETTINGS)/..)

export DESIGN_NAME     = stx_top
export DESIGN_NICKNAME = stx_top
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist

# The platform's technology LEF, which sign-off reads the DEF with: the kit's
# names its generated TopVia1 and TopVia2 rules otherwise, and a DEF written
# with those can't be read there (ODB-0167).
export TECH_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF          = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_SRAMS)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_SRAMS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(KIT_SRAMS)/gds/$(sram).gds)
export GDS_FILES       = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(KIT_SRAMS)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

export SDC_FILE = $(PROJECT_ROOT)/constraints/stx_top.sdc

# Wire values of the estimates in every stage (flow/set_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS)/set_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the specification's locked limits (die area goal, at most
# 5,858,900 um2): the die of 3827.04 x 1530.90 um that 66% utilization
# gives for the frozen RTL at 2.5:1, long side north. The core keeps 16
# sites east and west and two rows south and north inside the die.
export DIE_AREA  = 0 0 3827.04 1530.90
export CORE_AREA = 7.68 7.56 3819.36 1523.34

# The north band is 760 um deep, where 650 were planned. The queue stack
# and its halo take 374 um of it, and the strip above holds the channel
# pipelines and the banks of channels 2 to 5 (376,000 um2 of cells at
# LANES = 2), which at 60% need 302 um of depth between the stacks. At
# 680 um the strip over the queue stack could not pass its wires out
# sideways (GRT-1285, R10), so the band takes 80 um of the south band,
# whose lanes stood at 54%.
export STX_NORTH_BAND = 760
export STX_CHANNEL    = 120
export STX_HALO       = 20

# The calibration channel is closed at the core's edge, so all its nets
# leave by its inner end: 591 of them, where 80 um gave 450 tracks
# (GRT-1285, R11). It is 120 um wide.
#
# The queue SRAMs stand back to back with their pins outward. A strip past
# each pin edge's halo holds the read registers and tie cells.
export STX_PIN_STRIP = 20
export STX_QUEUE_GAP = 20

# Regions are sized for their cells at STX_REGION_FILL. The multiplier
# bands take a partial blockage at STX_MULT_DENSITY percent, which the
# multipliers fill to STX_MULT_FILL. At 0.80 the repairs took the bands
# to 56% (R13), over the blockage's own density. At 0.75 the bands stood
# at 49% and the lane regions around them at 70.7% (R35), so the bands
# give the lanes some of their room.
export STX_REGION_FILL  = 0.60
export STX_MULT_DENSITY = 55
export STX_MULT_FILL    = 0.78

export MAKE_TRACKS          = $(FLOW_SETTINGS)/tracks.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SETTINGS)/scan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SETTINGS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/place.tcl
export MACRO_PLACE_HALO     = $(STX_HALO) $(STX_HALO)
export PDN_TCL              = $(FLOW_SETTINGS)/pdn.tcl

# The floorplan's timing repair has no wires to go by.
export SKIP_LAST_GASP = 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export PLACE_PINS_ARGS      = -exclude bottom:* -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Regions guide global placement and are released after it. Placement
# buffers nothing itself, as buffers of no region would have to stand
# outside all regions.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SETTINGS)/scan_hold.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SETTINGS)/release.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SETTINGS)/place_repair.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the clock nets too, at the leaves and
# on the trunk. No buffer distance is set: at 160 um the tree of clk came out
# 1.7 ns deeper (4.3 ns), and the derates on it cost setup 0.5 ns.
export CTS_CLUSTER_SIZE = 8

# The SDC is read again once the trees stand, so that the port budgets
# count from their mean arrival, and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETTINGS)/cts_post.tcl
export STX_SDC                = $(SDC_FILE)

# SRAM clock lead on the registers that exchange data with each SRAM, and
# the largest gap between the mean insertion delays of clk and axi_clk, ns
export STX_SRAM_LEAD  = 0.30 0.50
export STX_TREE_MATCH = 0.05

# The repairs may not clone gates: a gate cloned behind a flop adds to the
# flop's sinks, which the cloning step after global placement has already
# brought to at most 24 (requirement 11).
export SKIP_GATE_CLONING = 1

# Hold is repaired to a margin on top of the constraints' 0.05 ns of hold
# uncertainty. At 0.1 ns the tree stage and the routed repair put 8,150
# hold cells (98,700 um2) into R36, whose sign-off hold was +0.093 ns. At
# 0.05 ns R38 took 4,675 (51,200 um2) and came to +0.017 ns at sign-off, on
# the template SRAMs' data inputs, which the repairs read some 35 ps better
# than the sign-off extraction. A larger margin at the SRAM clock pins alone
# (R39) gave +0.068 ns but left setup at +0.015 ns.
export HOLD_SLACK_MARGIN = 0.05

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# No repair on the global routes. Their parasitics read setup and hold far
# worse than the tree's estimate, and the hold repair there put 4,426
# delay cells on the wires, one of them driving 0.63 pF into a calibration
# SRAM (-6.76 ns, R14). The routed database is repaired by ECO instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SETTINGS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/groute_post.tcl

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b next to some cells, so fill is fill alone.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SETTINGS)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/route_eco.tcl
