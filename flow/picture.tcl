# ----------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PNR_PICTURE_DEF)

# The supply grid would hide the cells and signal wires
set options {}
foreach item {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $item false]
}
save_image -resolution 0.25 {*}$options $::env(PNR_PICTURE)
