# ============================================================================
# config.mk : ORFS settings of the port top level
# ============================================================================

export MARNE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MARNE_FLOW_DIR := $(MARNE_ROOT)/flow/marne_rpl

export PLATFORM        = asap7
export DESIGN_NAME     = marne_rpl
export DESIGN_NICKNAME = marne_rpl

# The stock metrics time every clock pair, including the lane clocks that
# share no period with core_clk, and took minutes a stage. stage_report.tcl
# reports each stage instead.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Partition and SRAM views
# ----------------------------------------------------------------------------

# The partition is a hardened macro, read from its own flow's abstract
MARNE_SUBLINK_VIEWS    ?= $(MARNE_ROOT)/build/rpl_sublink/results/asap7/rpl_sublink/base
export MARNE_SUBLINK_LEF = $(MARNE_SUBLINK_VIEWS)/rpl_sublink.lef

# The timing views are read from run-time copies (flow_view.tcl, made by
# flow/top.mk), which leave out the clock tree paths of a view written
# before the partition's tree was built
export MARNE_SUBLINK_SLOW = $(WORK_HOME)/views/rpl_sublink_slow.lib
MARNE_SUBLINK_FAST        = $(WORK_HOME)/views/rpl_sublink_fast.lib

# fakeram7 has a typical view only, which serves both corners
MARNE_SRAMS     = fakeram7_256x256 fakeram7_256x34
MARNE_SRAM_LEFS = $(foreach sram,$(MARNE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
MARNE_SRAM_LIBS = $(foreach sram,$(MARNE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS = $(MARNE_SRAM_LEFS) $(MARNE_SUBLINK_LEF)
export ADDITIONAL_LIBS = $(MARNE_SRAM_LIBS) $(MARNE_SUBLINK_SLOW)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition's own module is left out: rpl_sublink comes from its Liberty
# view as a black box, and its RTL parameter would not match that view. The
# list is expanded once, because the flow's makefile reads its settings many
# times a stage and a recursive $(shell) started python for every read.
ifndef MARNE_SOURCES
MARNE_SOURCES := $(addprefix $(MARNE_ROOT)/,$(filter-out rtl/rpl_sublink.sv,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(MARNE_ROOT)/designs/marne_rpl.json)))
endif

export VERILOG_FILES          = $(MARNE_SOURCES)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(MARNE_ROOT)/constraints/marne_rpl_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT comes first, so flip-flops, tie cells and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# The platform's adder map gives ripple chains of half adders, 1.5 ns for a
# 32-bit event counter. Without it adders take the prefix structure.
export ADDER_MAP_FILE =

# Units keep their names, so that placement and paths can be read by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing-driven placement removes the synthesis buffers in any case, so the
# floorplan removes them too instead of repairing without wires
export REMOVE_ABC_BUFFERS = 1

# DONT_USE_CELLS is given on make's command line (flow/flow.mk), because the
# platform overwrites it here. It adds DFFHQx4, which has no scan twin.

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MARNE_SRAM_LIBS) $(MARNE_SUBLINK_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MARNE_SRAM_LIBS) $(MARNE_SUBLINK_FAST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The L-shaped die and core follow from the partition outline (outline.tcl)
ifneq ($(MARNE_SUBLINK_BLACKBOX),1)
export DIE_AREA  := $(shell MARNE_SUBLINK_LEF=$(MARNE_SUBLINK_LEF) tclsh $(MARNE_FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell MARNE_SUBLINK_LEF=$(MARNE_SUBLINK_LEF) tclsh $(MARNE_FLOW_DIR)/outline.tcl core)
endif

export POST_FLOORPLAN_TCL   = $(MARNE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(MARNE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MARNE_FLOW_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(MARNE_FLOW_DIR)/channel_rows.tcl
export PDN_TCL              = $(MARNE_FLOW_DIR)/pdn.tcl

# Rows stop 2 um short of every macro, which leaves room at the SRAM pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.60
export PRE_RESIZE_TCL  = $(MARNE_FLOW_DIR)/switch_wires.tcl
export POST_RESIZE_TCL = $(MARNE_FLOW_DIR)/place_repair.tcl

# After global placement the shared units are moved into their boxes
# (unit_boxes.tcl), and then the top's own flip-flops are stitched with the
# partition's script, on scan ports 256 to 287, after the partitions' chains
# on ports 0 to 255
export POST_GLOBAL_PLACE_TCL = $(MARNE_FLOW_DIR)/unit_boxes.tcl
export SCAN_CLOCKS           = core_clk tx_clk apb_clk
export SCAN_FIRST_PORT       = 256

# Timing-driven placement stopped in its buffering pass on the top's long
# nets with an internal logger error (LOG ERROR, argument not found, after
# RSZ-2007). Placement is driven by wire length, and setup is repaired after
# it (place_repair.tcl).
export GPL_TIMING_DRIVEN = 0

# Repair buffers on the scan nets that run down the channels land inside
# the channel keep-outs, and the nearest rows lie up to 100 um away, at the
# band or the lane channel. The legalizer may move cells that far (um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 110}

# The placer's congestion estimate counts every tile over a partition, where
# the top has M7 alone, as overflowed (half the tiles, 50.3%, about the
# partitions' share of the core), and inflated cells against it for 15
# rounds without effect. The trial global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SRAM clock pins leave the macro tree before the tree is built and join the
# register tree after it. Port budgets count from the built tree, so the tree
# step skips its own repair and the hook reads the constraints again first.
export PRE_CTS_TCL            = $(MARNE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(MARNE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MARNE_SDC              = $(SDC_FILE)
export MARNE_CTS_REPAIR      ?= 1

# The tree builder's arguments are given by flow/top.mk (TOP_CTS_ARGS) on
# the tree stage's command line, so that a change to them reruns the tree
# alone. Runs T4 to T17b built the tree without insertion delays.

# fakeram inputs need about 50 ps of hold at every corner, and flat timing
# reads hold inside a partition about 5 ps worse than its view
export HOLD_SLACK_MARGIN = 15

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# M8 and M9 carry the mesh but have no resistance in the platform, which
# stops the final report's drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(MARNE_FLOW_DIR)/final_report.tcl

# The partition's layout joins the top's GDS. Until the partition is routed,
# MARNE_SUBLINK_GDS_EMPTY = 1 streams the top with the partition as an empty
# cell, which only a trial may do.
MARNE_SUBLINK_GDS ?= $(MARNE_SUBLINK_VIEWS)/6_final.gds
ifeq ($(MARNE_SUBLINK_GDS_EMPTY),1)
export GDS_ALLOW_EMPTY = fakeram.*|rpl_sublink
else
export ADDITIONAL_GDS  = $(MARNE_SUBLINK_GDS)
endif

# ----------------------------------------------------------------------------
# Synthesis before the partition has views
# ----------------------------------------------------------------------------

# CI synthesizes the top without running the partition to its abstract, so
# there the partition is a black box taken from its RTL ports.
ifeq ($(MARNE_SUBLINK_BLACKBOX),1)
export SYNTH_BLACKBOXES = rpl_sublink
MARNE_SOURCES          += $(MARNE_ROOT)/rtl/rpl_sublink.sv
export ADDITIONAL_LEFS  = $(MARNE_SRAM_LEFS)
export ADDITIONAL_LIBS  = $(MARNE_SRAM_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MARNE_SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MARNE_SRAM_LIBS)
export DIE_AREA         =
export CORE_AREA        =
endif
