# Generates the layout pictures under doc/images from a DEF (openroad, PICTURE_DEF and PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [glob $platform/RM_IHPSG13_*.lef] { read_lef $lef }
set level [file tail [file dirname $::env(PICTURE_DEF)]]
foreach lef [glob -nocomplain [file join [file dirname $::env(PICTURE_DEF)] .. */abstract/*.lef]] {
  if {[file rootname [file tail $lef]] ne $level} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width $::env(PICTURE_PNG)
