# Memory test mode

source constraints/rss_chip_func.sdc

# Memory test strap
# The BIST enable register holds A_BIST_EN high on all eleven macros for the whole march,
# so only the test port of each macro is in use.
set_case_analysis 1 [get_pins */u_macro/A_BIST_EN]
