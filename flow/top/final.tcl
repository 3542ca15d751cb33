# The top's final stage: flow/final.tcl as it is, read from the clock slew
# ECO's database (5_4_clock.odb) in place of the fill stage's. final.tcl is
# shared with the slice, whose final files and sign-off stay as they are, so
# the top names its own checkpoint here.
set channel [open flow/final.tcl]
set text [read $channel]
close $channel
set from {$results/5_3_fill.odb}
if {[string first $from $text] < 0} {
  puts "FLOW ERROR: flow/final.tcl no longer reads $from"
  exit 1
}
eval [string map [list $from {$results/5_4_clock.odb}] $text]
