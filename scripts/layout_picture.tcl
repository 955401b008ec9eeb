# Layout picture from a DEF, for openroad with QT_QPA_PLATFORM=offscreen
source flow/settings.tcl
set def_file $::env(DEF_FILE)
set picture $::env(PICTURE)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Layers shown
# The rails, straps and tap columns hide the cells at this scale, so the
# picture shows cells, macros and pins with only the met5 straps.
set options {}
foreach layer {li1 met1 met2 met3 met4 met5} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Instances/Physical/*" false]

# Cells draw only where they span a pixel, so the picture is drawn at about
# one micron a pixel and then scaled down.
set full [file rootname $picture].full.png
save_image -resolution 1.0 {*}$options $full
exec convert $full -resize ${width}x $picture
file delete $full
