#!/usr/bin/env tclsh
# usage: tclsh flow/kit/make_kit.tcl [OUTPUT_FOLDER]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "make_kit: PDK_ROOT is not set"
    exit 1
}
set output [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/kit"}]
set stdcell [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc fail {text} {
    puts stderr "make_kit: $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# write beside the target, then rename, so that a failed run leaves no half view
proc write_text {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

# removal list
set removed {}
foreach line [split [read_text [file join [file dirname [info script]] removed_cells.txt]] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { dict set removed $line 1 }
}
if {[dict size $removed] == 0} { fail "the removal list is empty" }

# Liberty: drop each cell group at library level, counting braces outside strings
proc filter_liberty {text removed} {
    set kept {}
    set found {}
    set depth 0
    set skipping 0
    foreach line [split $text \n] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            lappend found $name
            set skipping [dict exists $removed $name]
        }
        regsub -all {"[^"]*"} $line {} bare
        set depth [expr {$depth + [regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {!$skipping} { lappend kept $line }
        if {$skipping && $depth == 1} { set skipping 0 }
    }
    if {$depth != 0} { fail "unbalanced braces in a Liberty file" }
    return [list [join $kept \n] $found]
}

# LEF: drop each MACRO NAME .. END NAME block (PROPERTYDEFINITIONS also says MACRO)
proc filter_lef {text removed} {
    set kept {}
    set found {}
    set skipping ""
    foreach line [split $text \n] {
        if {$skipping eq "" && [regexp {^MACRO\s+(\S+)\s*$} $line -> name]} {
            lappend found $name
            if {[dict exists $removed $name]} { set skipping $name }
        }
        if {$skipping eq ""} {
            lappend kept $line
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $skipping} {
            set skipping ""
        }
    }
    if {$skipping ne ""} { fail "no END for MACRO $skipping in the LEF" }
    return [list [join $kept \n] $found]
}

# Verilog model: each cell is a section from its "// type:" line to the next
proc filter_verilog {text removed} {
    set kept {}
    set found {}
    set section {}
    foreach line [concat [split $text \n] [list "// type: end"]] {
        if {[regexp {^\s*//\s*type:} $line]} {
            set names [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [join $section \n]]
            set names [lmap {match name} $names { set name }]
            if {[llength $names] > 1} { fail "one section of the Verilog model holds [join $names {, }]" }
            if {[llength $names] == 1} { lappend found [lindex $names 0] }
            if {[llength $names] == 0 || ![dict exists $removed [lindex $names 0]]} {
                lappend kept {*}$section
            }
            set section {}
        }
        lappend section $line
    }
    return [list [join $kept \n] $found]
}

# the cells that a view holds after filtering must be exactly the allowed ones
proc check_view {label found kit removed} {
    foreach name [dict keys $removed] {
        if {$name ni $kit} { fail "$name is not a cell of the kit" }
    }
    if {[lsort $found] ne [lsort $kit]} { fail "$label does not hold the same cells as the slow Liberty" }
}

file mkdir $output

set slow_text [read_text [file join $stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set kit [lindex [filter_liberty $slow_text {}] 1]
set allowed [lsort [lmap name $kit { expr {[dict exists $removed $name] ? [continue] : $name} }]]

foreach corner $corners {
    set name sg13g2_stdcell_$corner.lib
    lassign [filter_liberty [read_text [file join $stdcell lib $name]] $removed] text found
    check_view $name $found $kit $removed
    write_text [file join $output $name] $text
    lassign [filter_liberty $text {}] - left
    if {[lsort $left] ne $allowed} { fail "$name still holds a removed cell" }
}

lassign [filter_lef [read_text [file join $stdcell lef sg13g2_stdcell.lef]] $removed] text found
check_view sg13g2_stdcell.lef $found $kit $removed
write_text [file join $output sg13g2_stdcell.lef] $text
file copy -force [file join $stdcell lef sg13g2_tech.lef] [file join $output sg13g2_tech.lef]

lassign [filter_verilog [read_text [file join $stdcell verilog sg13g2_stdcell.v]] $removed] text found
check_view sg13g2_stdcell.v $found $kit $removed
write_text [file join $output sg13g2_stdcell.v] $text
file copy -force [file join $stdcell verilog sg13g2_udp.v] [file join $output sg13g2_udp.v]

write_text [file join $output allowed_cells.txt] "[join $allowed \n]\n"
puts "make_kit: [llength $kit] cells in the kit, [dict size $removed] removed, [llength $allowed] allowed, views in $output"
