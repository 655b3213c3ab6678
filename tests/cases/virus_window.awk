# Edges of the slice bench's virus power window at which an SRAM is not written
/^FIGURE power_from_ns / { from = $3; marks++ }
/^FIGURE power_to_ns / { to = $3; marks++ }
/^WINDOW edge / { edge_time[edges] = $3; edge_written[edges] = $4; edges++ }
/^WINDOW edges / { monitor_done = 1 }
/^BENCH PASS$/ { passed = 1 }
/^BENCH FAIL/ { print; failed = 1 }

END {
  if (marks != 2) {
    print "VIRUS WINDOW FAIL: " marks + 0 " of the two power window marks printed"
    exit 1
  }
  if (!passed || failed || !monitor_done) {
    print "VIRUS WINDOW FAIL: the virus run or its SRAM monitor did not finish"
    exit 1
  }

  inside = 0
  idle = 0
  for (i = 0; i < edges; i++) {
    if (edge_time[i] < from || edge_time[i] > to)
      continue
    inside++
    if (edge_written[i] != "1111") {
      idle++
      if (idle <= 5)
        print "VIRUS WINDOW edge at " edge_time[i] " ns: SRAMs 3 to 0 written " edge_written[i]
    }
  }

  if (inside == 0) {
    print "VIRUS WINDOW FAIL: no clock edge between " from " and " to " ns"
    exit 1
  }
  if (idle > 0) {
    print "VIRUS WINDOW FAIL: " idle " of " inside " edges from " from " to " to " ns leave an SRAM unwritten"
    exit 1
  }
  print "VIRUS WINDOW PASS: all four SRAMs written at each of the " inside " edges from " from " to " to " ns"
}
