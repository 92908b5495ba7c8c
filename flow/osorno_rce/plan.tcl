# Top floorplan sizes in um

set site_width   0.054
set row_height   0.270
set margin_x     1.080
set margin_y     1.080

# The north strip holds the ring node and the aclk and rclk gate banks, and
# the engine is fenced into the east column below the SRAM rows of bands 0 to
# 2 (engine_region.tcl). Each lane band is the lane and a channel to its
# south, reserved for lclkN's run east to the column.
set north_strip  20.0
set lane_channel 6.0

# West ports reach the lane over a few port buffers. Every SRAM input needs
# hold buffers beside its pin, and the pins face the gaps: the outer pair's
# face the lane and the east edge, the inner pair's the channel between them.
# With gaps of 4 and 8 um and a 6 um channel these buffers crowded the pin
# edges and the global route overflowed there.
set west_gap     4.0
set column_gap   10.0
set sram_channel 10.0
set east_gap     8.0
set pair_gap     0.2

# rows kept clear around every macro
set macro_halo   1.0
