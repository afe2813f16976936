# Layout picture

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the power grid
save_image -width $env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $env(PICTURE_PNG)
puts "picture: $env(PICTURE_PNG)"
