# Clock-domain crossings and asynchronous inputs of cls_lane

# The lane runs on clk alone, and its rst_n comes from a core-clock register
# of the top and is timed as a synchronous input, so it has no entry.
