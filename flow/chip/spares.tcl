source [file join [file dirname [info script]] .. spares.tcl]

# The band ends hold the control units: band_west three groups spread over
# its height and band_east two. Each pin channel holds the capture rows of
# its two banks and gets a group at a quarter and at three quarters of its
# width. A group inside a fence joins the fence, or legalisation would carry
# it out.
set spare_places {}
lassign $region(band_west) x1 y1 x2 y2
foreach part {0 1 2} {
  lappend spare_places [list bw$part [expr {($x1 + $x2) / 2.0}] [expr {$y1 + ($part + 0.5) * ($y2 - $y1) / 3.0}] band_west]
}
lassign $region(band_east) x1 y1 x2 y2
foreach part {0 1} {
  lappend spare_places [list be$part [expr {($x1 + $x2) / 2.0}] [expr {$y1 + ($part + 0.5) * ($y2 - $y1) / 2.0}] band_east]
}

foreach tile {0 1 2 3} {
  foreach pair {inner outer} {
    set fence pin_channel_${tile}_$pair
    lassign $region($fence) x1 y1 x2 y2
    foreach part {0 1} {
      lappend spare_places [list c${tile}_${pair}_$part [expr {$x1 + ($part * 2 + 1) * ($x2 - $x1) / 4.0}] \
        [expr {($y1 + $y2) / 2.0}] $fence]
    }
  }
}
spare_groups $spare_places
