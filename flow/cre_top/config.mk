#-------------------------------------------------------------------------------
# config.mk
# ORFS settings of the cre_top level
#-------------------------------------------------------------------------------

TOP_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
COMMON_DIR  := $(PROJECT_DIR)/flow/common

export DESIGN_NAME     = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

# Library interface: hooks source setup.tcl, which reads these
export FLOW_PROJECT_DIR = $(PROJECT_DIR)
export FLOW_COMMON_DIR  = $(COMMON_DIR)
export FLOW_BLOCK_DIR   = $(TOP_DIR)
export FLOW_SDC         = $(PROJECT_DIR)/constraints/cre_top_func.sdc
export MODE_SDC_FILES   = $(PROJECT_DIR)/constraints/cre_top_func.sdc \
                          $(PROJECT_DIR)/constraints/cre_top_scan.sdc

#-------------------------------------------------------------------------------
# Hardened slice
#-------------------------------------------------------------------------------

# The hand-off views of the slice, as make cre_slice-views writes them
SLICE_VIEWS              ?= $(PROJECT_DIR)/build/views/cre_slice
export SLICE_LEF         ?= $(SLICE_VIEWS)/cre_slice.lef
export SLICE_LIB_SLOW    ?= $(SLICE_VIEWS)/cre_slice_slow.lib
export SLICE_LIB_FAST    ?= $(SLICE_VIEWS)/cre_slice_fast.lib
export SLICE_LIB_TYPICAL ?= $(SLICE_VIEWS)/cre_slice_typical.lib

export ADDITIONAL_LEFS    = $(SLICE_LEF) \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef

TOP_MACRO_LIBS            = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LIBS    = $(SLICE_LIB_SLOW) $(TOP_MACRO_LIBS)

# The slice's layout is merged into the top's GDS.
export SLICE_GDS         ?= $(SLICE_VIEWS)/cre_slice.gds
export ADDITIONAL_GDS     = $(SLICE_GDS)

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------

# The slice is a black box here: its Liberty in ADDITIONAL_LIBS makes the
# front end skip its RTL, and the units used only inside it are left out.
SLICE_ONLY_RTL = cre_slice.sv cre_lane%.sv cre_psum_ram.sv cre_result_ram.sv
DESIGN_JSON   ?= $(PROJECT_DIR)/designs/cre_top.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
else
RTL_FILES := $(PROJECT_DIR)/rtl/cre_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/cre_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/cre_*.sv)))
endif
export VERILOG_FILES ?= $(foreach file,$(RTL_FILES),$(if $(filter $(SLICE_ONLY_RTL),$(notdir $(file))),,$(file)))
export SDC_FILE      = $(FLOW_SDC)

# LVT first gives LVT flops and clock buffers.
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

# The platform assigns this list outright, so only override keeps DFFHQx4 out.
# It is the one flop without a scan twin. The platform's *xp* cells stay
# barred but for the delay cells HB1xp67 to HB4xp67, which hold repair then
# takes: freeing them cut the slice's hold cell area by 18% at global route
# (run slice-hb-1). The patterns cover every *xp* name of the kit's libraries.
XP_CELLS = A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
           O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) SDF* ICG* DFFHQx4_*

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export GDS_ALLOW_EMPTY        = fake.*

export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SE
export SCAN_ENABLE_PORT    = scan_en
export SCAN_CHAINS         = 16
export SCAN_CHAIN_LENGTH   = 600

#-------------------------------------------------------------------------------
# Corners
#-------------------------------------------------------------------------------

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW) $(TOP_MACRO_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST) $(TOP_MACRO_LIBS)
# No stage times the typical corner; the top's typical view does, in a
# session of its own after the last stage.
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(SLICE_LIB_TYPICAL) $(TOP_MACRO_LIBS)

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------

# Outline from the slice LEF: four slices and three 10 um channels tall with
# 5 um margins, a 35 um west strip, 10 um channels either side of the column
# and a 60 um east strip.
SLICE_SIZE               := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
DIE_WIDTH                := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 35 + 10 + $$1 + 10 + 60}')
DIE_HEIGHT               := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 4 * $$2 + 3 * 10 + 2 * 5}')
export DIE_AREA           = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA         := 1.08 1.08 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')

export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(TOP_DIR)/pdn.tcl

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------

export PLACE_DENSITY      = 0.50
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# floorplan.tcl fixes every pin. The stock pin placer then has nothing to do
# and fails, and an empty footprint script makes the flow skip it.
export FOOTPRINT_TCL      = $(FLOW_HOME)/scripts/noop.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_DIR)/place.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

#-------------------------------------------------------------------------------
# Clock tree
#-------------------------------------------------------------------------------

# Port budgets follow the built tree, so the flow SDC is read again after it
# and repair runs there, not in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/clock.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_clock.tcl

# The slices' and the AXI clock gate's clock pins are off the net while the
# tree is built (clock.tcl). Without a buffer distance, branches of the
# register tree ran up to 150 um unbuffered and gave leaves 150 to 180 ps
# late (runs top-cts-2 and top-cts-4).
# SLVT buffers give about 14% less delay than LVT over the same row of the
# SS table (BUFx24: 27.6 to 105.9 ps against 32.4 to 121.7), and the top's
# insertion misses its limit.
export CLOCK_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -distance_between_buffers 40 \
                                -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)}
# Hold repair after the tree stopped at its default limit of buffers
# (RSZ-0060 at 8,618 hold buffers, run top-final-1): most of them delay the
# scan paths from QN to the next SI, 7,770 of them.
export CTS_REPAIR_ARGS        = -max_buffer_percent 40

# Routed clock wires moved register arrivals by up to 65 ps against the
# estimate that hold was repaired on, and 28 setup paths missed by 36 ps
# (run top-signoff-3), so both repairs keep a margin.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 10

# Long nets reached 377 ps of slew against 320 after routing (run
# top-signoff-3), so repair aims 20% under the limit.
export SLEW_MARGIN            = 20

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1

#-------------------------------------------------------------------------------
# Repair on the routed database (eco.tcl, variant eco)
#-------------------------------------------------------------------------------

# Routing left setup 28.7 ps short on 11 endpoints, hold 1.6 to 4.4 ps short
# on 7, 43 pins over the slew limit and one clock leaf over the clock slew
# limit (run top-signoff-5). The repair reads the routed parasitics, so small
# margins are enough, and every net that it leaves alone keeps its wires.
# The first round left one setup path, one scan_in hold path and one slew pin
# about 1 ps short (run top-signoff-6), so a second round (Makefile) repairs
# its result. In clean-signoff-14 the first round's own reading of setup,
# +15.2 ps at SS on the placement estimate, came to -8.4 ps in the flat
# reading once routed (run clean14-dry-2), so its setup margin is 30 ps.
export ECO_SLEW_MARGIN        = 10
export ECO_SETUP_MARGIN       = 30
export ECO_HOLD_MARGIN        = 6
export ECO_CLOCK_SLEW_PS      = 85
export ECO_SCAN_IN_ADVANCE_PS = 10 25
export ECO_SHIFT_HOLD_INPUTS  = s_axi_*

# The second round loads the fast corner alone, so its hold repair reads
# setup with late data delays 2.4 times the SDC's 5% (flow/common/eco.tcl).
# The guard scales data delays only. In clean-signoff-14, at a factor of
# 2.1, the round put HB4 hold13550 ahead of the only load of
# u_ingress_queue.entry_header[0][44]'s output; the path from that register
# to the clock gate _53350__split59 read +423.0 ps of setup at FF and
# -32.7 ps at SS, since between the corners its data delay grew by about
# 2.0 times and its launch clock, behind a gated branch, by about 170 to
# 200 ps against 78 ps for the gate's clock. Estimated from those two
# readings (not read on the database before the buffer), the path had about
# +70 ps of guarded setup ahead of the buffer at 2.1 and about -37 ps at
# 2.4, which refuses it.
export ECO_LATE_DERATE        = 1.05
export ECO_HOLD_SETUP_GUARD   = 1.0 2.4

# The delay cells serve hold repair only, not the rounds' slew and setup
# repair (flow/common/eco.tcl).
export ECO_HOLD_ONLY_CELLS    = HB*_ASAP7_75t_*

# The first round of clean-signoff-6 stopped twice on DRT-1231, 47 minutes in
# each time, at flop pins whose kept wire ends beyond a gcell line from their
# access point. Such nets lose their wires ahead of routing (run
# access-probe-1, which predicted both pins; not yet routed).
export ECO_SPLIT_PINS         = 1

# Output ports further than ECO_PORT_REACH_UM from their driver get a chain
# of ECO_PORT_BUFFER to the pin (flow/common/eco.tcl). clean-signoff-8's
# first round left five slice scan_out ports at 344 to 472 ps of slew, their
# port buffers up to 168 um from the pins on the north edge.
export ECO_PORT_REACH_UM      = 60
export ECO_PORT_BUFFER        = BUFx4_ASAP7_75t_L
