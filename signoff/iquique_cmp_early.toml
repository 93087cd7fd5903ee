include = ["signoff/iquique_cmp.limits.toml", "signoff/iquique_cmp.common.toml", "signoff/iquique_cmp.crossings.toml"]
name = "iquique_cmp"
design = "design.json"

# The hardened partition as a black box, which is all that the landing
# check has: it places no partition and writes no views
[[macro]]
name = "cmp_partition"
