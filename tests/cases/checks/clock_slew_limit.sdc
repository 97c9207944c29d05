# Clock-path slew limit that an unbuffered clock net can't meet
set_max_transition -clock_path 0.5 [get_clocks clk]
