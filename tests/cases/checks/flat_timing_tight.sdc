# The top's constraints with 300 ps more uncertainty on the core clock, for
# setup and for hold. No register path of the block meets either.
source flow/constraints/pequin_ece.sdc

set_clock_uncertainty -setup 328 [get_clocks core_clk]
set_clock_uncertainty -hold 305 [get_clocks core_clk]
