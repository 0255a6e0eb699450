source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
read_def $::env(DEF_FILE)

save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE_FILE)
