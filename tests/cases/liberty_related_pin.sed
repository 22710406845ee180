# ----------------------------------------------------------------------------
# liberty_related_pin.sed : in_data[40] timed from a clock pin that is missing
# ----------------------------------------------------------------------------
/pin("in_data\[40\]")/,/^    }/s/related_pin : "core_clk"/related_pin : "core_clock"/
