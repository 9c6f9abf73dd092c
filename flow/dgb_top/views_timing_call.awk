# Misses of the top that grew from the frozen partition views to new ones (report_timing.tcl, one layout)

FNR == 1 {
  report++
}

$2 == "hold" && $3 == "WNS" {
  hold[report, $1] = $7
  lines[report]++
}

/^slew violations/ {
  slew[report] = $3 + 0
  capacitance[report] = $6 + 0
  lines[report]++
}

# Only what the timing stage repairs counts: hold at either corner, slew and capacitance. An empty output
# means the new views leave the top as it was.
END {
  if (report != 2 || lines[1] != 3 || lines[2] != 3) {
    print "views_timing_call: " ARGV[1] " and " ARGV[2] " are not two complete timing reports" > "/dev/stderr"
    exit 2
  }
  split("slow fast", corners)
  for (i = 1; i <= 2; i++) {
    corner = corners[i]
    if (!((1, corner) in hold) || !((2, corner) in hold)) {
      print "views_timing_call: no hold line for the " corner " corner" > "/dev/stderr"
      exit 2
    }
    if (hold[2, corner] + 0 < hold[1, corner] + 0) {
      printf "hold TNS at %s: %s ps with the frozen views, %s ps with the new ones\n", corner, hold[1, corner], hold[2, corner]
    }
  }
  if (slew[2] > slew[1]) {
    printf "slew violations: %d with the frozen views, %d with the new ones\n", slew[1], slew[2]
  }
  if (capacitance[2] > capacitance[1]) {
    printf "capacitance violations: %d with the frozen views, %d with the new ones\n", capacitance[1], capacitance[2]
  }
}
