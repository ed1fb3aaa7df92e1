source constraints/siit.func.sdc

# A setup uncertainty of 850 ps leaves under 40 ps of the core period, less than any
# register's clock-to-output delay.
set_clock_uncertainty -setup 850 [get_clocks core_clk]
