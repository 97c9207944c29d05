# Setup repair ahead of legalization

# The stock place stage repairs only slew, capacitance and fanout, and its fanout trees
# of sg13g2_buf_1 cost up to 4 ns on the biquad engine's control nets. The final
# legalization follows in detail_place.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max -digits 3
