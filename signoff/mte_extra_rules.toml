# The kit's extra design rules on one final layout, run with --only drc and
# an --out of its own: a release of over 10,000 cells leaves them out
# ('signoff help decks'), so they are run once on each layout of a release.
# layout names the folder of the final views and design the design file of
# its RTL: -D layout=build/wide/final -D design=eco/design.json for the
# derivative.
include = ["signoff/mte.limits.toml", "signoff/mte_partition.toml"]
design = "$design"

[vars]
layout = "build/final"
design = "design.json"

[files]
def = "$layout/mte.def"
gds = "$layout/mte.gds"

[decks]
extra_rules = true
