# The scan enable gets its own tree after global placement, so the port
# buffer and timing-driven placement leave it alone.
set_dont_touch [get_nets scan_en]
