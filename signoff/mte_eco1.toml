# ECO 1 of release 1.3: searches since the last wake in search report word 0,
# made on metal alone over the base's spare cells. The RTL now carries this
# function and both layouts are laid out from it, so this configuration, the
# patches in eco/ and the ECO scripts run only at commit 6766e86, whose make
# eco builds build/eco.
include = ["signoff/mte.limits.toml", "signoff/mte_partition.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/mte.v"
def = "build/eco/final/mte.def"
gds = "build/eco/final/mte.gds"

# Design rule decks
# The kit's extra rules are left out, as a release over 10,000 cells leaves
# them out ('signoff help decks'). They run on one core each, and each took
# over 40 minutes on this block; signoff/mte_extra_rules.toml runs them.
[decks]
extra_rules = false

# The base's routed layout is the start: no cell may be added, removed,
# moved or resized, and the pins, outline and ports stay.
[frozen]
start = "build/final/mte.def"
keep = ["base_layers", "pins", "outline", "ports"]

# Hand-off views of the ECO revision, committed under views/ by make
# views-commit FINAL_DIR=build/eco/final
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

# Targets of the change, with the base's margins
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.15

[[goal]]
figure = "power_mw"
max = 19.62
