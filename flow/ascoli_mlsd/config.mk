export DESIGN_NAME     = ascoli_mlsd
export DESIGN_NICKNAME = ascoli_mlsd
export PLATFORM        = asap7

# sources, with the tile as a hardened block
TOP_RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(TOP_RTL)/core_reset.v \
                       $(TOP_RTL)/stream_window.v \
                       $(TOP_RTL)/decode_valid.v \
                       $(TOP_RTL)/arm_control.v \
                       $(TOP_RTL)/reference_gen.v \
                       $(TOP_RTL)/pattern_match.v \
                       $(TOP_RTL)/trigger_out.v \
                       $(TOP_RTL)/tap_adapt.v \
                       $(TOP_RTL)/axil_regs.v \
                       $(TOP_RTL)/ascoli_mlsd.v
export VERILOG_INCLUDE_DIRS = $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/ascoli_mlsd_flow.sdc

TILE_VIEWS ?= $(PROJECT_DIR)/build/mlsd_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/mlsd_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mlsd_tile_slow.lib

# libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlsd_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlsd_tile_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/ascoli_mlsd/layer_rc.tcl

# synthesis
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0

# floorplan
export FLOORPLAN_MARGIN   = 5
export FLOORPLAN_CHANNEL  = 10
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/ascoli_mlsd/floorplan.tcl
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/ascoli_mlsd/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ascoli_mlsd/post_floorplan.tcl
export MACRO_ROWS_HALO_X  = 5
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(PROJECT_DIR)/flow/ascoli_mlsd/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
# The first routing pass packed the spine's logic at this density into a block
# about 90 um wide at the middle, where M2 and M3 ran out of room for pin access
# (runs: "Top first routing pass"). A lower density and padding (two sites each side in
# global placement, one in detailed placement) spread it along the spine, which is at about 13% utilization as a whole.
export PLACE_DENSITY         = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ascoli_mlsd/post_global_place.tcl
# The scan outputs leave at the north edge, across a tile row: a BUFx2 there
# broke the slew limit (0.43 ns) in the first routed top.
export SCAN_OUT_BUFFER       = BUFx6f_ASAP7_75t_R
# Repair keeps slew and load a fifth inside their limits, since the routed top
# came out above the estimates at global route.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/ascoli_mlsd/post_detail_place.tcl


# clock tree
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/ascoli_mlsd/post_cts.tcl
export TOP_SDC                = $(PROJECT_DIR)/constraints/ascoli_mlsd_flow.sdc
# The third pass repaired hold to 10 ps at global route, reached 6.5, and
# signed off at -1.0 ps (FF); flat timing read a tile's scan input 4.6 ps
# worse than the top's view of it (runs: Top third pass), so 20 ps.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 40
