# Seam ports wired straight to their tile pins

# Each seam port lies on its tile pin, so no port buffer or repeater goes between
set count 0
foreach port [get_ports {seam_tx_track* seam_rx_track*}] {
  set_dont_touch [get_nets [get_full_name $port]]
  incr count
}
puts "Seam nets kept unbuffered: $count"
