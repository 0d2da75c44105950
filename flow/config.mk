PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR = $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = timpani_pmi
export DESIGN_NICKNAME = timpani_pmi
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/sdc/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# LVT first, so flops and clock buffers are LVT. Synthesis reads the slow corner; layout
# repairs at both.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The floorplan script sets the outline to fixed figures (release 1.0's die and core).
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Timing-driven placement keeps no buffers of its own. Kept from its first pass, at an overflow
# of 0.34 when wires are still long, they came to 7,849 cells and 7.6 mW in release 1.2
# (runs/pd_10_power.rst); the repairs after placement and after the tree buffer what timing
# still needs on settled wires.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl

# CLOCK TREE
# LVT buffers; the tree starts at the die centre and the macros join it afterwards.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Measured on release 1.3's first layout (make hold-margin against its sign-off timing run,
# runs/pd_10_power.rst): routed less global-route hold slack at FF has a 0.1% tail of -4.8 ps
# at the ends under 16 ps, and the ECO keeps 5 ps, so 9.8 ps, rounded up.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Hold repair before global routing may use the kit's hold cells (flow/hold_cells.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/power_recovery.tcl
export POWER_RECOVERY_MARGIN ?= 25
export POWER_RECOVERY_XOR ?= 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
