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
# so the target is the 8,695 ps period less the 0.26 ns setup uncertainty, the 5% late derate
# (0.43 ns) and about 1 ns of wire and flop overhead.
export ABC_DELAY_PS    = 7000
export DONT_USE_CELLS  = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export TIE_HI          = sg13g2_tiehi L_HI
export TIE_LO          = sg13g2_tielo L_LO
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF     = 6.0

# FLOORPLAN
export CORE_UTILIZATION = 0.53
export MIN_CORE_WIDTH   = 1730
export UTILIZATION_BAND = 50 56
export SEAL_RING_WIDTH  = 70
export RING_TO_PAD      = 7
export PAD_SPACER       = sg13g2_Filler400
# The 1 um filler alone breaks the latch-up rule LU.d, and the 5 um one would leave the
# largest-first fill an odd micron, so gaps on the 2 um pad grid take only these.
export PAD_FILLERS      = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400
# Metal1 carries only pins and rails.
export SIGNAL_LAYERS    = Metal2-Metal5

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

# REPAIR
export SETUP_MARGIN       = 0.0
export MAX_BUFFER_PERCENT = 20
