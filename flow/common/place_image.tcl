# Picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Draw cells and macros, without the power straps and routing.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -width 2000 {*}$options $::env(IMAGE)
puts "image: $::env(IMAGE) from $::env(PLACED_DEF)"
