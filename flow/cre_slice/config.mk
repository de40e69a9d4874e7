#-------------------------------------------------------------------------------
# config.mk
# ORFS settings of the reduction slice
#-------------------------------------------------------------------------------

SLICE_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = cre_slice
export DESIGN_NICKNAME = cre_slice
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

# Library interface: hooks source setup.tcl, which reads these
export FLOW_PROJECT_DIR = $(PROJECT_DIR)
export FLOW_COMMON_DIR  = $(COMMON_DIR)
export FLOW_BLOCK_DIR   = $(SLICE_DIR)
export FLOW_SDC         = $(SLICE_DIR)/flow.sdc
export MODE_SDC_FILES   = $(PROJECT_DIR)/constraints/cre_slice_func.sdc \
                          $(PROJECT_DIR)/constraints/cre_slice_scan.sdc
export GATE_STAGE      ?= 3_5_place_dp

#-------------------------------------------------------------------------------
# Libraries and corners
#-------------------------------------------------------------------------------

# LVT first gives LVT flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACROS = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the hand-off view of TT, which the top's
# sign-off reads (make cre_slice-views).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so only override keeps DFFHQx4 out.
# It is the one flop without a scan twin. The platform's *xp* cells stay
# barred but for the delay cells HB1xp67 to HB4xp67, which hold repair then
# takes: freeing them cut the slice's hold cell area by 18% at global route
# (run slice-hb-1). The patterns cover every *xp* name of the kit's libraries.
XP_CELLS = A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
           O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) SDF* ICG* DFFHQx4_*

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------

DESIGN_JSON ?= $(PROJECT_DIR)/designs/cre_slice.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE      = $(FLOW_SDC)

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SE
export SCAN_ENABLE_PORT    = scan_en
export SCAN_CHAINS         = 6
export SCAN_CHAIN_LENGTH   = 600

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------

export DIE_AREA  = 0 0 98.496 75.6
export CORE_AREA = 1.08 1.08 97.416 74.52

export POST_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export PDN_TCL            = $(SLICE_DIR)/pdn.tcl

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(SLICE_DIR)/place.tcl

#-------------------------------------------------------------------------------
# Clock tree
#-------------------------------------------------------------------------------

# SLVT buffers give about 14% less delay than LVT, and the top's insertion
# limit counts the slice's tree behind its pin.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/clock.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_clock.tcl
# Routing took 6.4 ps of hold at FF from the repair at global route (run
# slice-route-3: -1.4 ps at sign-off from a 5 ps margin). The repair round
# on the routed database now mends what routing takes, so the earlier stages
# keep only 8 ps, and the slice's utilization, over its limit by 0.29 points
# with 139.5 um2 of hold buffers at 15 ps (run slice-next-3), comes down.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 10

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------

# M7 and above belong to cre_top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

#-------------------------------------------------------------------------------
# Repair on the routed database (eco.tcl, variant eco_1)
#-------------------------------------------------------------------------------

# Global routing's repair left one partial-sum memory's write-data pin 11.2 ps
# short of hold (RSZ-0064), and a hold repair on the routed database mended
# it with one buffer. The round reads the routed parasitics, so its hold
# margin covers only the 4 to 6 ps by which flat timing reads hold inside a
# block worse than alone, with 2 ps to spare.
export ECO_HOLD_MARGIN   = 8
# Setup is repaired to the 10 ps that the earlier stages aim at, which
# touches only the paths that routing took under it.
export ECO_SETUP_MARGIN  = 10
# New and split nets are judged on estimated wires until they are routed,
# and repair aims 10% under the slew and capacitance limits to allow for them.
export ECO_SLEW_MARGIN   = 10
# Leaf slews are read at the slow corner, about 1.45 times the typical slew
# that sign-off holds to 60 ps at a clock pin.
export ECO_CLOCK_SLEW_PS = 85
