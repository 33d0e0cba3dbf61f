# Database to DEF

read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
puts "wrote $::env(DESIGN_DEF)"
