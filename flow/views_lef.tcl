source [file join [file dirname [info script]] views_load.tcl]

# Each layer that the block uses, M1 to M7, is blocked over the whole die, so the abstract stays small and the
# top routes over the block on M8 and M9 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
