yosys -import

# KIT CELLS
read_liberty -lib $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -lib $lib
}

# RTL
read_slang --top $::env(DESIGN_TOP) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_TOP)
