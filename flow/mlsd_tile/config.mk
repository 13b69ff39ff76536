export DESIGN_NAME     = mlsd_tile
export DESIGN_NICKNAME = mlsd_tile
export PLATFORM        = asap7

# sources
TILE_RTL = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(TILE_RTL)/clock_gate.v \
                       $(TILE_RTL)/mlsd_delay_line.v \
                       $(TILE_RTL)/mlsd_branch_metrics.v \
                       $(TILE_RTL)/mlsd_acs.v \
                       $(TILE_RTL)/mlsd_survivors.v \
                       $(TILE_RTL)/mlsd_final_select.v \
                       $(TILE_RTL)/mlsd_tile.v
export VERILOG_INCLUDE_DIRS = $(TILE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/mlsd_tile_flow.sdc
export TILE_SDC = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/wire_rc.tcl

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 903.3
export ADDER_MAP_FILE    =
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS        ?= -noabc
export ABC_AREA          ?= 1

# floorplan
export FLOORPLAN_UTILIZATION = 0.58
export FLOORPLAN_GROWTH      = 0.07
export FLOORPLAN_ASPECT      = 1.9
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/mlsd_tile/floorplan.tcl
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/mlsd_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/mlsd_tile/post_floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/mlsd_tile/pdn.tcl
# supply pins at the top's stack points, from the tile's feed points
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/mlsd_tile/post_pdn.tcl
export TILE_POWER_SOURCES = $(PROJECT_DIR)/signoff/mlsd_tile.power.toml
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# placement
export PLACE_DENSITY       ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/mlsd_tile/post_global_place.tcl
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/mlsd_tile/post_detail_place.tcl

# clock tree
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/mlsd_tile/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

export SKIP_REPORT_METRICS ?= 0
