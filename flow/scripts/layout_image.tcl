read_db $::env(IMAGE_DB)

set options {}
foreach {key value} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  Instances/Physical/* false
} {
  lappend options -display_option [list $key $value]
}

save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
