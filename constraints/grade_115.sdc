# SPEED GRADE
# Base grade: clk_core at 115 MHz. The crossing bound is one period of the 125 MHz grade,
# because both grades are timed on the same layout.
set core_period    8.695
set crossing_bound 8.0
