# Wide derivative: the engine laid out in an outline with east-west 1.25
# times north-south
include = ["signoff/mte.limits.toml", "signoff/mte_partition.toml"]
design = "design.json"

[files]
synth = "build/synth/mte.v"
def = "build/wide/final/mte.def"
gds = "build/wide/final/mte.gds"

[decks]
extra_rules = false

# Hand-off views of the derivative, committed under views/wide/ by make
# views-commit VARIANT=wide
[[rebuilt]]
committed = "views/wide/mte.lef"
built = "build/wide/views/mte.lef"

[[rebuilt]]
committed = "views/wide/*.lib"
built = "build/wide/views/*.lib"

[[rebuilt]]
committed = "views/wide/mte_*.sdc"
built = "build/wide/views/mte_*.sdc"

[[rebuilt]]
committed = "views/wide/mte.scandef"
built = "build/wide/views/mte.scandef"

# Outline of the derivative's slot
[[goal]]
figure = "die_area_um2"
max = 2400000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.2375
max = 1.2625

# Targets of the derivative, with the base's margins
[[goal]]
figure = "setup_slack_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.15

[[goal]]
figure = "power_mw"
max = 19.62
