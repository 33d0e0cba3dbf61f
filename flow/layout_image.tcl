# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)
save_image -resolution 2 $::env(IMAGE)
puts "wrote $::env(IMAGE)"
