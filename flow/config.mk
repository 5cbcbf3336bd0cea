# ============================================================================
# config.mk : ORFS settings for cacique_sync on ASAP7
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = cacique_sync
export DESIGN_NICKNAME        = cacique_sync
export PLATFORM               = asap7

# Verilog sources come from the make fragment (design.json's file list)
export SYNTH_HDL_FRONTEND     = slang
export FLOW_SDC_DIR           = $(FLOW_DIR)/sdc
export SDC_FILE               = $(FLOW_SDC_DIR)/cacique_sync_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT and SLVT is left to repair
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC

MACRO_LEF_DIR                 = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR                 = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LEFS        = $(MACRO_LEF_DIR)/fakeregfile_64x64.lef \
                                $(MACRO_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(MACRO_LIB_DIR)/fakeregfile_64x64.lib \
                                $(MACRO_LIB_DIR)/fakeram_256x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# The macros have a typical view only, so the same file serves both corners
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Cells are mapped by ABC with the flow's delay script (ABC_AREA unset).
# Yosys's own quick ABC pass runs ahead of that mapping. Without it
# (SYNTH_ARGS = -noabc) the placed netlist missed setup by 0.9 ps after six
# minutes of repair; with it the slack is +67 ps (runs b and c, run table).
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 193.32 x 113.94 um (3580 sites by 422 rows), 2.16 um from the die.
# Core area = 1.08 x 7,343 um2 (scan-inserted cells, MONITORS = 24) / 0.47
# + 5,150 um2 of macros, at 1.70:1 (design specification, section 9.4).
export DIE_AREA               = 0 0 197.64 118.26
export CORE_AREA              = 2.16 2.16 195.48 116.10

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan/dont_use.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/floorplan/pins.tcl
export PIN_ORDER_FILE         = $(FLOW_DIR)/pins/pin_order.csv
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/floorplan/macros.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan/scan_swap.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/floorplan/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/floorplan/pdn.tcl

# Rows are cut this far from every macro edge
export MACRO_ROWS_HALO_X      = 0.54
export MACRO_ROWS_HALO_Y      = 0.54

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place/global_place_post.tcl
export SKIP_REPORT_METRICS    = 1

# Repair keeps slew 20% under the library's 320 ps. Sign-off's extracted
# wires read a BUFx10 into 100 loads at 393 ps (SS) and 415 ps (FF) where
# the flow's estimate saw it within the limit (run "base, closure").
export SLEW_MARGIN            = 20

# Settings from the clock tree on, kept apart so that a change to them
# reruns only those stages
include $(FLOW_DIR)/config_late.mk
