# hand-off views: corners with their libraries and extraction rules, and the
# tolerance of the timing view check

VIEW_THREADS = 4
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

# The SRAM has a typical view only, which every corner takes.
VIEW_SRAM_LIB = $(LAYOUT_BUILD)/views/$(SRAM_MASTER).lib
VIEW_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_LIBS_slow = $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_SRAM_LIB)
VIEW_LIBS_typ = $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEW_SRAM_LIB)
VIEW_LIBS_fast = $(VIEW_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEW_SRAM_LIB)

# slow with maximum wire RC, fast with minimum, as sign-off extracts them
VIEW_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RULES_slow = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RULES_typ = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RULES_fast = $(VIEW_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# largest difference in port slack between a timing view and the flat layout, ns
VIEW_CHECK_TOLERANCE = 0.020
