# ============================================================================
# config.mk : ORFS settings of the sublink partition
# ============================================================================

export SUBLINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SUBLINK_FLOW := $(SUBLINK_ROOT)/flow/rpl_sublink

export PLATFORM        = asap7
export DESIGN_NAME     = rpl_sublink
export DESIGN_NICKNAME = rpl_sublink

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SUBLINK_SOURCES ?= $(addprefix $(SUBLINK_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(SUBLINK_ROOT)/designs/rpl_sublink.json))

export VERILOG_FILES           = $(SUBLINK_SOURCES)
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(SUBLINK_ROOT)/constraints/rpl_sublink_func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The slow corner maps the logic. LVT comes first, so flip-flops, tie cells
# and clock buffers are LVT, and SLVT is left to the paths that need it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# Modules keep their names, so that cells and paths can be given by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DONT_USE_CELLS is given on make's command line (flow/flow.mk), because the
# platform overwrites it here. It adds DFFHQx4, which has no scan twin, and
# synthesis leaves out SLVT as well.

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core holds the floorplan's cells (scan flip-flops in, synthesis
# buffers out, 8,479 um2) and taps at 58%. The width follows from the die's
# 1.6:1 L, in which a partition takes one eighth of the die's width less an
# 8 um channel and the ledge partitions keep 40 um of top region above them.
# Sides are multiples of 0.432 um (sites, M3, M4 and M5 tracks) and 2.16 um
# (rows and M4 tracks), and the core stands 1.08 um inside the die as a pin
# keep-out.
export DIE_AREA  = 0    0    76.464 200.88
export CORE_AREA = 1.08 1.08 75.384 199.80

# Synthesis buffers are removed rather than repaired without wires, because
# timing-driven placement removes them again in any case
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL      = $(SUBLINK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SUBLINK_FLOW)/scan_swap.tcl
export TAPCELL_TCL        = $(SUBLINK_FLOW)/tapcell.tcl
export PDN_TCL            = $(SUBLINK_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.65
export POST_GLOBAL_PLACE_TCL = $(SUBLINK_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(SUBLINK_FLOW)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree, so the tree step skips its own
# repair and the hook reads the constraints again before repairing.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SUBLINK_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(SUBLINK_FLOW)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SUBLINK_SDC            = $(SDC_FILE)

# Flat timing of the port reads hold inside a block about 5 ps worse than the
# block alone. With a margin of 8 ps, P5 still ended at -5.86 ps in the
# flow's final report and -2.6 ps at sign-off (output hold at phy_tx1_data
# at FF), since detailed routing takes a few ps of hold back, so hold is
# repaired to 15 ps. The same margin serves the shift-mode session
# (shift_hold.tcl).
export HOLD_SLACK_MARGIN      = 15

# P5 left 3 pins at SS and 8 at FF between 0.32 and 0.363 ns of slew, at the
# scan port buffers and in u_rx_buffer, because repair stops at the limit
# itself and routing adds to the estimate. Repair aims 20% under the limit.
export SLEW_MARGIN            = 20
