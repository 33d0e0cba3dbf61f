# Placement picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Hide the wires and the supply grid, so that the blocks, SRAMs and cell rows show
save_image -resolution 2 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/* true} $::env(IMAGE)
puts "wrote $::env(IMAGE)"
