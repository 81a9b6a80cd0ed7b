source [file join [file dirname [info script]] synth_read.tcl]

set cell_lib $::env(CELL_LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Pads stay even where the core leaves an input unread.
setattr -set keep 1 */t:sg13g2_IOPad*

# GENERIC LOGIC
synth -top $::env(DESIGN_TOP) -flatten

# Name every flop after the register it holds, so that equivalence and scan reports read like
# the RTL.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# LOGIC
set constraints [file join $::env(BUILD_DIR) abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(ABC_DELAY_PS)

# CLEAN UP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
check -assert -mapped

# OUTPUT
tee -o [file join $::env(BUILD_DIR) 1_synth_stat.txt] stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec [file join $::env(BUILD_DIR) 1_synth.v]
