# Abstract view of the block

read_db $::env(BPU_VIEW_ODB)

# Obstruct each occupied layer over the whole block
write_abstract_lef -bloat_occupied_layers $::env(BPU_VIEW_LEF)
puts "views: wrote $::env(BPU_VIEW_LEF)"
