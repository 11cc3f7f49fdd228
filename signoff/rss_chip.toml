# Madaripuro-RSS chip sign-off, standard grade (116 MHz)

include = ["signoff/rss_chip.limits.toml", "signoff/rss_chip_common.toml"]
design = "design.json"

# Modes
# Each mode's constraints take the grade's core period from RSS_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/rss_chip_func.sdc"]
vars = { RSS_CORE_PERIOD = "8.62" }

[[mode]]
name = "shift"
sdc = ["constraints/rss_chip_shift.sdc"]
vars = { RSS_CORE_PERIOD = "8.62" }

[[mode]]
name = "bist"
sdc = ["constraints/rss_chip_bist.sdc"]
vars = { RSS_CORE_PERIOD = "8.62" }

# Functional power of release 3.0
# Ten percent under release 2.2's figure at 116 MHz, on the functional workload.
[[goal]]
figure = "power_mw"
max = 47.5
