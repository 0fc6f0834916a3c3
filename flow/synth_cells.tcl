# CELL-LEVEL WRAPPERS
# The RTL clock_gate is a latch and an AND gate for simulation. It was read as a black box, and the ICG
# cell takes its place here, so that no clock gate is ever built from a latch.
read_verilog -overwrite [file join [file dirname [info script]] cells clock_gate.v]
hierarchy -check -top $::env(DESIGN_NAME)
select -assert-count 1 clock_gate/t:ICGx1_ASAP7_75t_L
select -assert-none clock_gate/t:$*
