# The top's last repair: the route's settings, and hold margin at the tiles'
# inputs for what their Liberty views leave out

source [file join [file dirname [info script]] route_setup.tcl]

# A tile's Liberty hold check at an input holds its internal clock path
# undivided, so the top's derates (late 1.05 on the capture clock, early
# 0.95 on data) never reach that path: about 5% of the tile's clock
# insertion, 255 ps at SS, and of its input buffers. Flat timing of both
# netlists on back end 5 found scan_in[1] into tile 0 at -6.1 ps at FF where
# the Liberty gave +0.7 ps. The repair keeps 15 ps more hold at the tiles'
# clock pins than the clock's own 10 ps; two tile inputs lay within that.
set_clock_uncertainty -hold 25 [get_pins u_tile*/core_clk]
