Run 14: chain segments before the partitions
============================================

Run 14 built a clean checkout of commit 59dbc63 with ``make signoff SIGNOFF_FLAGS=--record``. It was the first build with the top's clk registers spread over chains 0 to 8. Each top register went into the gap of a chain where it added the least wire, and almost all went into the gap between scan_in[i] on the south edge and u_part0's scan_in[i] in the north, which removed the eight 4.08 mm links from the scan ports to u_part0. Its quick sign-off had read the top's setup slack at +1.642 ns and hold at +0.052 ns.

The partition passed. The top failed two checks:

::

  FAIL  equiv        5 of 6 items passed
          fail macros: 12 of 628 macro inputs differ from the synthesised netlist: u_part1/scan_in[0], u_part1/scan_in[2], u_part1/scan_in[4], u_part1/scan_in[6], u_part0/scan_in[0] and 7 more
          note: compared only with scan_en = 0, test_mode = 0
  FAIL  rtl          5 of 6 items passed
          fail macros: 12 of 628 macro inputs differ from the RTL: (the same 12 pins)
  SIGNOFF FAIL gsd_top (not signed off): 28 passed; failed: equiv, rtl

Both checks compare every input of a hardened block with the netlist it was built from, in functional mode. The RTL connects scan_in[i] to u_part0's scan_in[i] and each partition's scan_out[i] to the next one's scan_in[i], so a segment stitched in front of a partition gives that partition's scan_in pin a register of the top as its driver. The scan ports themselves are declared as rewired by the layout in the sign-off configuration, but a partition's pins are not ports.

The segments therefore stand only after u_part3, between its scan_out[i] and the scan_out[i] port, which the checks do not compare. That keeps every partition pin as the netlist connects it, and it keeps the eight links from the south scan ports to u_part0. Run 15 is the build with that change.
