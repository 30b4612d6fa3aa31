# Picture of a routed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# Draw cells, macros and signal routing, without the power grid and the filler cells.
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 2000 {*}$options $::env(IMAGE)
puts "image: $::env(IMAGE) from $::env(FINAL_DEF)"
