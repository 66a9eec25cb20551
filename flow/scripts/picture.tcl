# LAYOUT PICTURES
# make picture PICTURE_DB=<final.odb> PICTURE=<runs/NAME.png> writes the
# layout picture of a final database at 1,200 pixels across, and a small one
# at 600 pixels (NAME_small.png), with the same display options as the
# finish stage's picture: power and ground nets hidden. The pictures under
# runs/ are made by this script.
read_db $::env(PICTURE_DB)
set picture $::env(PICTURE)
set small [regsub {\.png$} $picture {_small.png}]
foreach {path width} [list $picture 1200 $small 600] {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
  puts "picture: $path, $width pixels across"
}
