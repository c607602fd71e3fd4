# Runs one stage of flow/ under laypnr --no-guess, which stops at a
# constraint that matches nothing, and ends the run on the checks that the
# stage must pass. STAGE names the script in flow/. Cells stand off the rails
# until they are legalized, so the grid is judged at its own stage and after
# detailed placement.
set checks {
    floorplan {clocked timed}
    scan_swap {clocked timed}
    power_grid {power_grid clocked timed}
    global_place {clocked timed}
    scan_stitch {clocked timed}
    detail_place {placement power_grid clocked timed}
    clock_tree {placement power_grid clocked timed setup hold}
    global_route {placement power_grid clocked timed setup hold}
    detail_route {placement power_grid routed route_violations antennas clocked timed setup hold}
    final {placement power_grid routed route_violations antennas clocked timed setup hold}
}
# STA-1556 comes from the closing checks in a
# session with two corners; the stages' own reports name their corner.
# DRT-9890 lists LEF rules that no routing step holds (density, current,
# preferred enclosure), which the sign-off decks judge.
check_run -allow {STA-1556 DRT-9890} [dict get $checks $::env(STAGE)]
source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
