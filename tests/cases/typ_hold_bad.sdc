set_clock_uncertainty -hold 3.0 [all_clocks]
