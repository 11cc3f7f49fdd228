# Madaripuro-RSS chip sign-off, speed grade rss_chip_133 (133 MHz)

include = ["signoff/rss_chip_133.limits.toml", "signoff/rss_chip_common.toml"]
name = "rss_chip_133"
design = "design_133.json"

# Modes
# Each mode's constraints take the grade's core period from RSS_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/rss_chip_func.sdc"]
vars = { RSS_CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/rss_chip_shift.sdc"]
vars = { RSS_CORE_PERIOD = "7.5" }

[[mode]]
name = "bist"
sdc = ["constraints/rss_chip_bist.sdc"]
vars = { RSS_CORE_PERIOD = "7.5" }

# Functional power of release 3.0
# Ten percent under release 2.2's figure at 133 MHz, on the functional workload.
[[goal]]
figure = "power_mw"
max = 54.0
