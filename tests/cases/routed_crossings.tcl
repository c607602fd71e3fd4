source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results 10_final.def]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set parts [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set west [tcl::mathfunc::min {*}[lmap inst $parts {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $parts {[$inst getBBox] xMax}]]

proc x_of {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc reach {from to} {
    lassign [$from getAvgXY] - x1 y1
    lassign [$to getAvgXY] - x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# a west tie whose loads all lie near it, moved 500 um north or south
set tie ""
foreach inst [$block getInsts] {
    if {![string match tie_* [$inst getName]] || ![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [x_of $inst] >= $west} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8 || [llength [[$output getNet] getBTerms]] > 0} {
        continue
    }
    set near 1
    foreach load $loads {
        if {[reach $output $load] > 100 * $units || [x_of [$load getInst]] >= $west} {
            set near 0
        }
    }
    if {$near} {
        set tie $inst
        break
    }
}
if {$tie eq ""} {
    error "no west tie cell with every load within 100 um"
}
lassign [$tie getLocation] x y
set step [expr {500 * $units}]
set y [expr {$y + $step < [$core yMax] - $step ? $y + $step : $y - $step}]
$tie setLocation $x $y

# a net of the west column joined to an input pin of the east column
set joined ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![regexp {^[A-Za-z0-9_]+$} [$net getName]] || [string match tie_* [$net getName]]
            || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
        continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
        if {[x_of [$iterm getInst]] >= $west} {
            set inside 0
        }
    }
    if {$inside} {
        set joined $net
        break
    }
}
set pin ""
foreach inst [$block getInsts] {
    if {[x_of $inst] <= $east || [[$inst getMaster] isBlock] || ![string match *_DFF* [$inst getName]]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" && [[$data getNet] getSigType] eq "SIGNAL"} {
        set pin $data
        break
    }
}
if {$joined eq "" || $pin eq ""} {
    error "no west net or east register to join"
}
$pin disconnect
$pin connect $joined

write_def $env(BAD_DEF)
set channel [open $env(BAD_NAMES) w]
puts $channel "tie [$tie getName]"
puts $channel "net [$joined getName]"
puts $channel "pin [[$pin getInst] getName]/D"
close $channel
