include = ["signoff/iquique_cmp.limits.toml", "signoff/iquique_cmp.common.toml", "signoff/iquique_cmp.crossings.toml", "signoff/iquique_cmp.sources.toml"]
design = "design.json"

[files]
synth = "build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/base/1_2_yosys.v"
odb = "build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/eco/6_final.odb"
gds = "build/iquique_cmp/results/ihp-sg13g2/iquique_cmp/eco/6_final.gds"

# The hardened partition; its views come from the partition's own run
[[macro]]
name = "cmp_partition"
lef = "build/cmp_partition/views/cmp_partition.lef"
gds = "build/cmp_partition/views/cmp_partition.gds"
lib = { slow = "build/cmp_partition/views/cmp_partition_slow.lib", typical = "build/cmp_partition/views/cmp_partition_typ.lib", fast = "build/cmp_partition/views/cmp_partition_fast.lib" }
report = "build/signoff/cmp_partition/report.json"

