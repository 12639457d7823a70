export DESIGN_NAME = fatsia_cpe
export DESIGN_NICKNAME = fatsia_cpe
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fatsia_cpe/synth/fatsia_cpe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# libraries: slow corner for setup, fast corner for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_MASTERS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# outline
# the core is 184.032 um wide (3408 sites) and 270.0 um tall (1000 rows), 1.47:1. It holds
# 21,089 um2 of macros and the cells, so that the placed design fills 55% of it and the
# buffers of clock tree synthesis and repair bring it to about 56%. The die adds 1.08 um
# on each side.
export DIE_AREA = 0 0 186.192 272.160
export CORE_AREA = 1.080 1.080 185.112 271.080
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT = 1.4 1.6

# macros, keep-outs and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO = 2.0
export CHANNEL_MAX_DENSITY =

# taps
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_repair.tcl
export STRAP_PITCH = 8.0
export M8_MESH_PITCH = 1.62
export M8_MESH_WIDTH = 0.288
export TOP_SUPPLY_LAYER = M9

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk reg_clk
export SCAN_SYNC_PATTERNS = *sync*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# spare cells
# groups of spare gates and a spare scan flop, placed after global placement so that a
# metal-only change finds one within the reach of any point of the logic, with groups beside
# the late change's registers (shared_leaf: the event register and the four decision registers
# that it rewires, placed side by side), the completion check and the posting unit's context
# registers
export SPARE_REACH_UM = 30
export SPARE_SAMPLE_UM = 2
export SPARE_ANCHORS = shared_leaf u_cpl_rx.check* u_post.ctx_*
export SPARE_ANCHOR_GROUPS = 2
export SPARE_STRONG_ANCHORS = shared_leaf
export SPARE_ANCHOR_SPREAD_UM = 6
export SPARE_CLOCK_PORT = clk
# the late change's event register, the counter whose next state carries the event, and the four
# decision registers that the change rewires, side by side on one leaf
export SHARED_LEAF_REGISTERS = u_lookup.retry_hit_q u_lookup.cnt_retry_hit u_lookup.decision_send u_lookup.decision_replay u_lookup.alloc_pending u_lookup.cnt_replay

# placement
export PLACE_DENSITY = 0.45
export NUM_CORES ?= 8

# clock tree
# the memories' clock pins are hung on the register tree after it is built, and timing repair
# waits for the constraints to be read again against the tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_repair.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# memories clocked ahead of their neighbour registers, through a clock gate of their own of at
# least the drive given here, within the reach given here of the memory's clock pin
# (macro_clocks_attach.tcl, scripts/check_floorplan.py). Each gate is fed two buffer levels
# above the nearest leaf: fed one level above, as the buffer that it replaces was, the ICGx4,
# about 5 ps slower than that buffer at FF and 17 ps at SS, clocked the memories after their
# registers on average and took 1,920 hold buffers against 1,643 in run s9; two levels above
# took 1,204 and left the gates' enables at least 169 ps of setup slack at SS (run record g1)
export MACRO_CLOCK_ADVANCE = 2
export MEMORY_CLOCK_GATE_MIN_DRIVE = 4
export MEMORY_CLOCK_GATE_REACH_UM = 5

# timing repair
# hold is repaired at both corners, the fast one binding, with margin for the extracted wires
export HOLD_SLACK_MARGIN = 15
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 5
# repair of slew keeps 10% in hand: two hold buffer nets, sized against estimated wires, came
# out 11 ps over the 320 ps limit once extracted
export SLEW_MARGIN = 10

# checks that stop the flow
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placed.tcl
