# Abstract view of the slice for the top

write_abstract_lef -bloat_occupied_layers $::env(TARGET)
