# KIT
# Technology and cell views are the platform's, as sign-off reads them. Pads and SRAMs come
# from the kit itself. The kit has no bond pad view, so the platform's is used.
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

export TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export PAD_LEF      = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
export BONDPAD_LEF  = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SRAM_NAME    = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_LEF     = $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef

export CELL_LIB_SLOW  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS_SLOW = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export RC_SCRIPT      = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
# ABC's own delay-driven script maps to this target. ABC sees no wires, derates or uncertainty,
# so the target is the 8,000 ps period of the 125 MHz grade less the 0.26 ns setup uncertainty,
# the 5% late derate (0.40 ns) and about 1 ns of wire and flop overhead.
export ABC_DELAY_PS    = 6300
export DONT_USE_CELLS  = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export TIE_HI          = sg13g2_tiehi L_HI
export TIE_LO          = sg13g2_tielo L_LO
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF     = 6.0

# FLOORPLAN
export CORE_UTILIZATION = 0.53
# Fixed at RTL freeze from 53% utilization of the scan netlist and SRAMs
export CORE_WIDTH       = 1965.60
export MIN_CORE_WIDTH   = 1730
export UTILIZATION_BAND = 50 56
export SEAL_RING_WIDTH  = 70
export RING_TO_PAD      = 7
export PAD_SPACER       = sg13g2_Filler400
# The 1 um filler alone breaks the latch-up rule LU.d, and the 5 um one would leave the
# largest-first fill an odd micron, so gaps on the 2 um pad grid take only these.
export PAD_FILLERS      = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
# Metal1 carries only pins and rails. Clock nets take the two upper layers, whose
# resistance is a quarter of the average, and are estimated on them before routing.
export SIGNAL_LAYERS    = Metal2-Metal5
export CLOCK_LAYERS     = Metal4-Metal5

# MACROS
export MACRO_HALO  = 20
export MIN_CHANNEL = 150
export MIN_TOP_GAP = 130

# POWER GRID
export CORE_RING_WIDTH   = 10
export CORE_RING_SPACING = 4
export CORE_RING_OFFSET  = 4
export STRAP_WIDTH       = 5
export STRAP_PITCH       = 75.6
export MACRO_STRIPE_WIDTH = 2
export MACRO_STRIPE_PITCH = 20

# PLACEMENT
export PLACE_DENSITY = 0.60
export CELL_PADDING  = 1

# SPARE CELLS
# A grid cell of 180 um has its corners 127 um from its centre, which leaves 23 um of the
# 150 um reach for the cluster's own size and for clusters moved off the SRAMs.
export SPARE_PITCH = 180
export SPARE_REACH = 150

# REPAIR
export SETUP_MARGIN       = 0.0
export MAX_BUFFER_PERCENT = 20

# CLOCK TREE
# Line repeaters stand at most 480 um apart. On run R13's routed layout at the slow corner,
# buf_16 stages of 500 to 730 um put up to 161 ps of slew on the next repeater, where the
# wire ran partly on the lower metals (up to 1.6 ohm/um), and stages under 500 um at most
# 123 ps. A domain wider than 700 um is cut into regions of 600 um, each with a subtree of
# fanout 8 (three levels for up to 512 registers). A padding stage is one buf_4 ahead of a
# line's head. Such a stage takes 0.11 to 0.13 ns at slow, but the balance counts it as
# 0.16 ns, which damps the rounds. Counted as 0.12 ns, buf_4 stages over-padded the tree
# until its registers reached 3.47 ns at placement. The spread limit holds with placement parasitics, short of the 0.6 ns allowed
# on the routed chip.
export CLOCK_LINE_STAGE   = 480
export CLOCK_REGION_PITCH = 600
export CLOCK_REGION_SPAN  = 700
export CLOCK_STAGE_DELAY  = 0.16
export CLOCK_SPREAD_LIMIT = 0.45
