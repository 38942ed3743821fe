# ----------------------------------------------------------------------
# settings.mk
# Implementation settings of rrq_1g by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and kit
# ======================================================================

export DESIGN_TOP    = rrq
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export THREADS      ?= 4

LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR  = $(PLATFORM_DIR)/lef

# Slow corner only: the targets stand at SS, 0.63 V, 100 C.
# LVT leads the list, so flops and clock buffers take LVT; RVT is there for
# the clock gate cell that the RTL instantiates and for leakage on slack.
VTS          ?= LVT RVT
VT_SUFFIX_LVT  = L
VT_SUFFIX_RVT  = R
VT_SUFFIX_SLVT = SL

ss_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

export SS_LIBS    = $(foreach vt,$(VTS),$(call ss_libs,$(vt)))
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_1x_220121a.lef)

# Late kit release
# Written from the installed kit by make kit-update. Its banned cells are
# don't-use and its wire RC is used in every stage, synthesis included.
export KIT_UPDATE ?= build/kit_update
KIT_BANNED         = $(KIT_UPDATE)/banned_cells.txt
KIT_FILES          = $(KIT_BANNED) $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules

# Macros
# Only typical views exist; the SDC derates them by the kit's corner ratios.
MACROS            = fakeram_256x64 fakeram7_256x256 fakeregfile_128x64
export MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
export MACRO_LEFS = $(MACROS:%=$(LEF_DIR)/%.lef)

# ======================================================================
# Synthesis
# ======================================================================

export SYNTH_EFFORT ?= medium

# Cells that this flow cannot use, in synthesis and every repair
#   DFFHQx4, DFFLQx4   Q output only, every scan twin (SDF*) has QN only
#   DFFASRHQNx1        asynchronous set and clear, no scan twin
#   DHL*, DLL*         latches, no scan twin
#   SDF*               scan twins come from the scan swap, which finds
#                      flops by their plain cell
export DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                  DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* \
                  DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*

SYNTH_VARS = VTS SYNTH_EFFORT DONT_USE

# ======================================================================
# Floorplan
# ======================================================================

# Outline
# Release 1.2's, which was fixed at RTL freeze when the synthesized cells
# and macros filled 53% of a core twice as wide as tall: 4410 sites by
# 442 rows. The die keeps 2.16 um around the core for the port pins, so
# the core starts on the common grid of rows and M4 tracks.
export FP_CORE_WIDTH   = 238.14
export FP_CORE_HEIGHT  = 119.34
export FP_CORE_MARGIN  = 2.16
export FP_SITE         = asap7sc7p5t

# Release 1.2
# Its final DEF gives the die, the block pins and the macro placement.
export FP_RELEASE_DEF ?= build/release-1.2/src/build/rrq_eco3/final.def

# Macros
# Three columns of three data macros in the centre west, each behind a
# pin channel on its west side, and the tag and bias macros side by side
# on the south edge in the centre east, pins facing each other.
export FP_DATA_CHANNEL  = 10.8
export FP_DATA_PATTERN  = *u_data_ram_*
export FP_BIAS_PATTERN  = *u_bias_ram*
export FP_TAG_PATTERN   = *u_tag_ram*

# Keep-outs
# No rows within 2.16 um (8 rows) of a macro. On the pin edge that leaves
# the router room to reach every M4 pin stub and turn up to M5; the other
# edges keep the same halo for the supply vias of the macro's bars.
export FP_HALO = 2.16

# Taps
# Every cell must lie within 30 um of a tap. Taps 50 um apart in each row
# leave at most 25 um, with room for the cell's own width.
export FP_TAP_CELL     = TAPCELL_ASAP7_75t_L
export FP_TAP_DISTANCE = 50

# Routing
# Signals use M2 to M7 (M1 holds the cell pins and rails); M8 and M9 carry
# power only.
export ROUTE_SIGNAL_LAYERS = M2-M7
export ROUTE_CLOCK_LAYERS  = M4-M7

# Pins
# Release 1.2's: AXI on the west edge, CXL on the east edge, the memory
# port on the north edge, and clocks, resets, the register port and scan
# in the south-west fifth of the south edge.
export PIN_CORNER_SHARE     = 0.20

FLOORPLAN_VARS = FP_CORE_WIDTH FP_CORE_HEIGHT FP_CORE_MARGIN FP_SITE FP_DATA_CHANNEL \
                 FP_DATA_PATTERN FP_BIAS_PATTERN FP_TAG_PATTERN FP_HALO FP_TAP_CELL \
                 FP_TAP_DISTANCE ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS PIN_CORNER_SHARE

# ======================================================================
# Power grid
# ======================================================================

# Rails on M1 and M2 follow the rows. M5 straps every 5.4 um (20 rows)
# take the rails' current up and cross the macros' M4 bars; M6 straps at
# the same pitch tie the M5 straps together. M6 and M8 both run east and
# west, so narrow M7 straps under each M9 strap join them. The M8 and M9
# mesh at 10.8 um spreads the feed from the M9 block pins. Widths above M6
# follow straps that passed the kit's deck; the M6 to M7 and M8 to M9 cut
# pitches keep its via spacing rules.
export PDN_RAIL_WIDTH  = 0.018
export PDN_M5_WIDTH    = 0.12
export PDN_M5_PITCH    = 5.4
export PDN_M6_WIDTH    = 0.288
export PDN_M6_PITCH    = 5.4
export PDN_M7_WIDTH    = 0.544
export PDN_M8_WIDTH    = 1.6
export PDN_M9_WIDTH    = 1.6
export PDN_MESH_PITCH  = 10.8
export PDN_M7_CUT      = 0.078
export PDN_M9_CUT      = 0.114

PDN_VARS = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH \
           PDN_M7_WIDTH PDN_M8_WIDTH PDN_M9_WIDTH PDN_MESH_PITCH PDN_M7_CUT \
           PDN_M9_CUT FP_HALO

# ======================================================================
# Scan
# ======================================================================

# Chains 0 to 6 hold the clk flops, chain 7 the cfg_clk flops. The scan
# enable tree gives each buffer 24 loads, about 10 um of flops on a chain.
export SCAN_CHAINS        = 8
export SCAN_CORE_CLOCK    = clk
export SCAN_CONFIG_CLOCK  = cfg_clk
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export SCAN_PORT_BUFFER   = BUFx2_ASAP7_75t_L

# Each chain's last flop reaches its scan output through an AND with
# scan_en, so scan_out stays 0 in mission mode as the RTL ties it.
export SCAN_OUTPUT_GATE   = AND2x2_ASAP7_75t_L

SCAN_VARS = SCAN_CHAINS SCAN_CORE_CLOCK SCAN_CONFIG_CLOCK SCAN_ENABLE_BUFFER \
            SCAN_ENABLE_FANOUT SCAN_PORT_BUFFER SCAN_OUTPUT_GATE

# ======================================================================
# Spare cells
# ======================================================================

# Groups of 16 gates with their ties, spread over a grid of 6 by 3 bins by
# the cells of each bin, those of the flip tracker, issue logic and bias
# cache counting four times. The scan flops go by the registers of each
# bin, at least one in every bin with registers and two in each of the
# four south-west bins, where the register file and the clock entry stand.
export SPARE_GATES        = 400
export SPARE_FLOPS        = 32
export SPARE_GRID         = 6x3
export SPARE_FLOP_MIN     = 1
export SPARE_CORNER_BINS  = r0c0 r0c1 r1c0 r1c1
export SPARE_CORNER_FLOPS = 2

SPARE_VARS = SPARE_GATES SPARE_FLOPS SPARE_GRID SPARE_FLOP_MIN SPARE_CORNER_BINS SPARE_CORNER_FLOPS

# ======================================================================
# Placement
# ======================================================================

# Target density a little above the 53% start, so that the placer spreads
# the logic over the whole core and leaves room for the clock tree.
export PLACE_DENSITY = 0.62

PLACE_VARS = PLACE_DENSITY

# ======================================================================
# Corners after placement
# ======================================================================

# From the clock tree on, every stage times setup and hold at SS and at FF.
# SLVT joins the libraries there for the clock tree and for timing repair;
# the specification allows it on at most 35% of the cells.
LAYOUT_VTS = LVT RVT SLVT

corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

export SLOW_LIBS         = $(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),SS))
export FAST_LIBS         = $(foreach vt,$(LAYOUT_VTS),$(call corner_libs,$(vt),FF))
export LAYOUT_EXTRA_LEFS = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export SLVT_SHARE_MAX    = 0.35

CORNER_VARS = LAYOUT_VTS SLVT_SHARE_MAX

# ======================================================================
# Clock tree
# ======================================================================

# The clock enters at the south-west corner and the farthest registers,
# on the east edge, lie about 350 um away. SLVT buffers keep insertion under
# the 320 ps target there (the specification allows 350); the strongest one
# drives the trunk out of the corner. Clock wires are estimated on M5 (19
# ohm/um against the platform's mean of 51), where the trunk routes.
export CTS_ROOT_BUFFER  = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_WIRE_LAYER   = M5

# Skew 50 ps against the 70 ps target (80 allowed) leaves 20 ps for the
# routed wires, and holds every port register within 30 ps of the mean.
export CTS_MAX_SKEW     = 50

# Leaf clusters of 20 flops within 15 um keep clock pin slew well under the
# 60 ps that sign-off allows.
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 15

# The upper half of each tree, from the root towards the leaf buffers,
# routes at double width and spacing.
export CTS_NDR = half

# Repair after the tree
# Setup keeps 15 ps for the routed wires, which read worse than the placed
# estimate. Hold keeps 15 ps: flat timing of a parent reads hold inside a
# block 4 to 6 ps worse, and sign-off extracts afresh.
export CTS_SETUP_MARGIN = 15
export CTS_HOLD_MARGIN  = 15

# Each macro's clock pins (two of 25 fF at a data macro) hang on a leaf
# buffer of their own, strong enough to give them the registers' edge.
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL

CTS_VARS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_WIRE_LAYER CTS_MAX_SKEW CTS_CLUSTER_SIZE \
           CTS_CLUSTER_DIAMETER CTS_NDR CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_MACRO_BUFFER

# ======================================================================
# Global route
# ======================================================================

# Trunk nets of the clock trees, above the leaf buffers, route on M6 and M7
# alone, clear of the signal congestion below; leaf nets take the signal
# layers like any other net.
export GRT_TRUNK_LAYERS = M6-M7

# Capacity cuts: 25% on M2 and M3, as the platform gives, leaves the
# detailed router room for pin access under the supply vias; M4 to M7 keep
# 10%, since the supply straps already take a quarter to a third of M6 and
# M7 and the memory response bus crosses the data macros there.
export GRT_LOWER_LAYERS     = M2-M3
export GRT_LOWER_ADJUSTMENT = 0.25
export GRT_UPPER_LAYERS     = M4-M7
export GRT_UPPER_ADJUSTMENT = 0.10

# Margins of the repair on the routed guides; smaller than after the tree,
# since the guides already carry the wires.
export GRT_SETUP_MARGIN = 5
export GRT_HOLD_MARGIN  = 10

# Slew margin of the electrical repair on the guides, in percent of the
# 250 ps limit. The routed CXL data nets from the east edge, about 200 um
# long, read up to 30% more slew extracted than on their guides.
export GRT_SLEW_MARGIN  = 25

GRT_VARS = GRT_SLEW_MARGIN ROUTE_SIGNAL_LAYERS GRT_TRUNK_LAYERS GRT_LOWER_LAYERS GRT_LOWER_ADJUSTMENT GRT_UPPER_LAYERS \
           GRT_UPPER_ADJUSTMENT GRT_SETUP_MARGIN GRT_HOLD_MARGIN

# ======================================================================
# Input hold
# ======================================================================

# Hold margin from the inputs at FF without drivers and with zero minimum
# input delay, for the chip's timing model. The repair on the routed
# database speeds up long input nets to clear their slew and takes most of
# it (25 ps before routing left 1.6 ps on a CXL data input), so it is 25 ps.
export INPUT_HOLD_MARGIN = 25

# ======================================================================
# Detailed route
# ======================================================================

# The router's own limit of iterations; a route that has not closed by then
# is left with its violations and the stage fails.
export DRT_END_ITERATION = 64
export DRT_REPAIR_ROUNDS = 3

DRT_VARS = ROUTE_SIGNAL_LAYERS DRT_END_ITERATION DRT_REPAIR_ROUNDS

# ======================================================================
# Repair on the routed database
# ======================================================================

# The last slew, setup and hold misses are repaired on extracted wires,
# cells held in place, and only the nets that change are routed again.
# The nets routed again come out up to 11% longer than the wires that the
# repair sized them on (the CXL data inputs), so slew keeps a 30% margin.
export ROUTE_ECO_SLEW_MARGIN  = 30
export ROUTE_ECO_SETUP_MARGIN = 5
export ROUTE_ECO_HOLD_MARGIN  = 5

ROUTE_ECO_VARS = ROUTE_ECO_SLEW_MARGIN ROUTE_ECO_SETUP_MARGIN ROUTE_ECO_HOLD_MARGIN

# ======================================================================
# Fill
# ======================================================================

# Plain fillers in every Vt, since a filler takes the implant of the cells
# beside it; decap cells placed after routing can break spacing to the
# wires.
export FILL_CELLS = $(foreach vt,$(LAYOUT_VTS),FILLERxp5_ASAP7_75t_$(VT_SUFFIX_$(vt)) FILLER_ASAP7_75t_$(VT_SUFFIX_$(vt)))

FILL_VARS = FILL_CELLS

# ======================================================================
# GDS
# ======================================================================

# The kit's cell layouts in every Vt. The fakeram and fakeregfile macros
# ship no layout and stay empty cells, which sign-off takes as black boxes.
export GDS_FILES       = $(foreach vt,$(LAYOUT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_SUFFIX_$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = (fakeram|fakeregfile).*

# The platform's layer map puts pin shapes on datatype 251 and drawn metal
# on 0.
export GDS_PIN_DATATYPE = 251

GDS_VARS = GDS_FILES GDS_ALLOW_EMPTY GDS_PIN_DATATYPE
