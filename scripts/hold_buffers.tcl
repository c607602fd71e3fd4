source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

set hold_limit_pct 10.0
set memory_limit_pct 3.0

proc load_layout {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef $::lefs {
            read_lef $lef
        }
        read_def $path
    }
}

proc area {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc hold_buffers {} {
    set layout [setting LAYOUT ""]
    if {$layout eq ""} {
        error "LAYOUT is not set"
    }
    load_layout $layout
    set block [ord::get_db_block]
    if {[$block getName] ne $::design} {
        error "$layout holds [$block getName], not $::design"
    }

    # Hold repair names its cells hold<N>. The delay cell is barred from
    # every other step, so one under another name was also placed by hold
    # repair (the repair also rebuffers with it). Unused spares count in
    # neither the hold cells nor the cell area.
    set spares [spare_state $block]
    set unused [dict get $spares unused]
    set spare_area 0.0
    set cells 0
    set cell_area 0.0
    set hold {}
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        if {[dict exists $unused [$inst getName]]} {
            set spare_area [expr {$spare_area + [area $inst]}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [area $inst]}]
        if {[regexp {^hold\d+$} [$inst getName]] || [$master getName] eq $::delay_cell} {
            dict set hold [$inst getName] $inst
            dict incr masters [$master getName]
        }
    }
    if {$cells == 0} {
        error "$layout has no standard cells"
    }
    set hold_area 0.0
    dict for {name inst} $hold {
        set hold_area [expr {$hold_area + [area $inst]}]
    }
    set hold_pct [expr {100.0 * $hold_area / $cell_area}]

    # hold cells in the fan-in of memory inputs
    set memories 0
    set memory_pins 0
    set delayed_pins 0
    set longest 0
    set memory_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} {
            continue
        }
        incr memories
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr memory_pins
            set chain 0
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set source [driver $net]
                if {$source eq "NULL" || ![dict exists $hold [$source getName]]} {
                    break
                }
                dict set memory_cells [$source getName] $source
                incr chain
                set net [input_net $source]
            }
            if {$chain > 0} {
                incr delayed_pins
            }
            set longest [expr {max($longest, $chain)}]
        }
    }
    set memory_area 0.0
    dict for {name inst} $memory_cells {
        set memory_area [expr {$memory_area + [area $inst]}]
    }
    set memory_pct [expr {100.0 * $memory_area / $cell_area}]

    set report [setting REPORT [file join $::root build checks hold_buffers $::design.rpt]]
    file mkdir [file dirname $report]
    set lines [list \
        "layout $layout" \
        [format "cells %d, cell area %.0f um2 without fill, macros and unused spares" $cells $cell_area] \
        [format "spares: %s; %.0f um2 and %d delay cells left out" [spare_summary $spares] $spare_area \
            [llength [lsearch -all [dict values $unused] [string range $::delay_cell 7 end]]]] \
        [format "hold cells %d, area %.0f um2, %.2f%% of cell area, limit %.0f%%" [dict size $hold] $hold_area $hold_pct $::hold_limit_pct] \
        "hold cell masters [lsort -stride 2 -index 0 $masters]"]
    set failures {}
    if {$hold_pct >= $::hold_limit_pct} {
        lappend failures "hold cells"
    }
    if {$memories > 0} {
        lappend lines [format "memory input delay cells %d on %d of %d inputs of %d memories, longest chain %d, area %.0f um2, %.2f%% of cell area, limit %.0f%%" \
            [dict size $memory_cells] $delayed_pins $memory_pins $memories $longest $memory_area $memory_pct $::memory_limit_pct]
        if {$memory_pct > $::memory_limit_pct} {
            lappend failures "memory input delay cells"
        }
    } else {
        lappend lines "memory input delay cells: no memory at this level"
    }
    lappend lines [format "hold_buffers %s: %.2f%% hold cells%s: %s" $::design $hold_pct \
        [expr {$memories > 0 ? [format ", %.2f%% memory input delay cells" $memory_pct] : ""}] \
        [expr {[llength $failures] == 0 ? "PASS" : "FAIL ([join $failures {, }] over the limit)"}]]

    set channel [open $report w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    return [expr {[llength $failures] == 0}]
}

if {[catch hold_buffers passed]} {
    puts "hold_buffers: FAIL, the check could not run: $passed"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
