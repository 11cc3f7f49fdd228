# Madaripuro-RSS chip sign-off, metal-only ECO

# The ECO is judged by every check and limit of the base. Give it its layout
# with -D layout=build/flow/7_eco: the included configuration already sets
# the layout variable, and an including file cannot set it again.
include = "signoff/rss_chip.toml"
name = "rss_chip-eco"

[vars]
base = "build/flow/6_finish"

# Only signal wiring may change
# Front-end layers, ports and outline are held by keep. The listed layers are
# held too: they carry the TopMetal1 and TopMetal2 mesh and no signal, so a
# change there can only be a damaged grid. The router works on Metal1 to
# Metal5, so those layers and Via1 to Via4 are free to change.
[frozen]
start = "$base.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO connects spare cells placed in the base, and reroutes only signal nets on Metal1 to Metal5"

# The ECO's aim
# The base's worst setup path at the slow corner had 0.776 ns of slack; the
# ECO gives its weakest driver a drive-4 spare, and the next paths lie just
# above 1 ns.
[[goal]]
figure = "setup_slack_ns"
min = 1.0
