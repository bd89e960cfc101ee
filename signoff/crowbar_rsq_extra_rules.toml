# The kit's extra DRC rules, which a release run of this size leaves out
include = ["signoff/crowbar_rsq.toml"]

[decks]
extra_rules = true
