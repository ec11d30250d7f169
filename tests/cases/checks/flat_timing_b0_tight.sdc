# The top's constraints and the B0 stepping's, with 300 ps more uncertainty
# on the core clock than B0 gives, for setup and for hold. No register path
# of the block meets either.
source flow/constraints/pequin_ece.sdc
source eco/b0.sdc

set_clock_uncertainty -setup 328 [get_clocks core_clk]
set_clock_uncertainty -hold 310 [get_clocks core_clk]
