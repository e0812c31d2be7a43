include = ["signoff/mte.limits.toml", "signoff/mte_partition.toml"]
design = "design.json"

[files]
synth = "build/synth/mte.v"
def = "build/final/mte.def"
gds = "build/final/mte.gds"

# Design rule decks
# The kit's extra rules are left out, as a release over 10,000 cells leaves
# them out ('signoff help decks'). They run on one core each, and each took
# over 40 minutes on this block; signoff/mte_extra_rules.toml runs them.
[decks]
extra_rules = false

# Hand-off views, committed under views/ by make views-commit
[[rebuilt]]
committed = "views/mte.lef"
built = "build/views/mte.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/mte_*.sdc"
built = "build/views/mte_*.sdc"

[[rebuilt]]
committed = "views/mte.scandef"
built = "build/views/mte.scandef"

# Targets of the base, beyond the specification's limits
[[goal]]
figure = "setup_slack_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.15

[[goal]]
figure = "power_mw"
max = 19.62
