# SPEED GRADE
# Fast grade: clk_core at 125 MHz. Crossings are bounded to one core period.
set core_period    8.0
set crossing_bound 8.0
