# Abstract of a final database

read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# Write the abstract with every layer that carries wires blocked whole
file mkdir [file dirname $::env(VIEW_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).new
file rename -force $::env(VIEW_LEF).new $::env(VIEW_LEF)
puts "views: abstract of $design from [file tail $::env(VIEW_ODB)]"
