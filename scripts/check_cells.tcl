#!/usr/bin/env tclsh
# usage: tclsh scripts/check_cells.tcl ALLOWED_LIST NETLIST.v [NETLIST.v ..]

source [file join [file dirname [info script]] spares.tcl]

set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist gsd_partition}
set declarations {
    input output inout wire reg tri wand wor supply0 supply1 assign
    parameter localparam defparam specparam genvar integer real time
}

proc fail {text} {
    puts stderr "check_cells: $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

if {[llength $argv] < 2} {
    fail "usage: tclsh scripts/check_cells.tcl ALLOWED_LIST NETLIST.v \[NETLIST.v ..\]"
}

set allowed {}
foreach line [split [read_text [lindex $argv 0]] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { dict set allowed $line 1 }
}
if {[dict size $allowed] == 0} { fail "the allowed list [lindex $argv 0] is empty" }

# tokens: escaped names, plain names, sized numbers, strings, single characters
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*|"[^"]*"|\S}

# skip to the ';' that ends the statement, outside brackets
proc skip_statement {tokensName indexName} {
    upvar $tokensName tokens $indexName index
    set depth 0
    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        incr index
        switch -- $token {
            ( - \[ - \{ { incr depth }
            ) - \] - \} { incr depth -1 }
            ; { if {$depth == 0} return }
        }
    }
    fail "a statement runs past the end of the file"
}

proc skip_group {tokensName indexName} {
    upvar $tokensName tokens $indexName index
    set depth 0
    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        incr index
        if {$token in {( [ \{}} { incr depth }
        if {$token in {) ] \}}} {
            incr depth -1
            if {$depth == 0} return
        }
    }
    fail "a bracket is not closed"
}

set instances {}
set defined {}
foreach path [lrange $argv 1 end] {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all -line {//.*$} $text {} text
    regsub -all -line {^\s*`.*$} $text {} text
    set tokens [regexp -all -inline $token_pattern $text]
    set index 0
    set count [llength $tokens]
    set module ""
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$module eq ""} {
            if {$token ni {module macromodule}} { fail "$path: expected a module, found '$token'" }
            set module [lindex $tokens [expr {$index + 1}]]
            if {[dict exists $allowed $module] || [string match sg13g2_* $module]} {
                fail "$path: module $module has the name of a library cell"
            }
            dict set defined $module 1
            skip_statement tokens index
            continue
        }
        if {$token eq "endmodule"} {
            set module ""
            incr index
            continue
        }
        if {$token in $declarations} {
            skip_statement tokens index
            continue
        }
        if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
            fail "$path: cannot read the statement at '$token' in module $module"
        }
        # master [#(..)] name [range] (..) [, name (..)] ;
        set master $token
        incr index
        if {[lindex $tokens $index] eq "#"} {
            incr index
            skip_group tokens index
        }
        while 1 {
            set name [lindex $tokens $index]
            incr index
            if {[lindex $tokens $index] eq "\["} { skip_group tokens index }
            if {[lindex $tokens $index] ne "("} {
                fail "$path: cannot read instance '$name' of $master in module $module"
            }
            skip_group tokens index
            lappend instances [list $path $module $name $master]
            set next [lindex $tokens $index]
            incr index
            if {$next eq ";"} break
            if {$next ne ","} { fail "$path: cannot read the statement after instance '$name' in module $module" }
        }
    }
    if {$module ne ""} { fail "$path: module $module has no endmodule" }
}

if {[llength $instances] == 0} { fail "no instance found in [join [lrange $argv 1 end] {, }]" }

# A spare's name gives its master, and the cell list holds for spares too.
set outside {}
set misnamed {}
set masters {}
set spares {}
foreach instance $instances {
    lassign $instance path module name master
    dict incr masters $master
    set bare [string trimleft $name \\]
    if {[string match spare_* $bare]} {
        if {![regexp {^spare_c\d+_(\w+)_\d+$} $bare -> cell] || ![dict exists $spare_pins $cell]} {
            lappend misnamed "$path: $module/$name $master: a spare's name that names no cell of the clusters"
        } elseif {$master ne "sg13g2_$cell"} {
            lappend misnamed "$path: $module/$name $master: a spare's name on another master"
        } else {
            dict lappend spares $module [spare_cluster $bare]
        }
    }
    if {[dict exists $allowed $master] || $master in $macros || [dict exists $defined $master]} continue
    lappend outside "$path: $module/$name $master"
}

set spare_counts [lmap {module clusters} $spares {
    format "%d in %d clusters of %s" [llength $clusters] [llength [lsort -unique $clusters]] $module
}]
set spare_text [expr {[llength $spare_counts] ? "spare cells [join $spare_counts {, }]" : "no spare cells"}]
foreach line $outside { puts $line }
foreach line $misnamed { puts $line }
if {[llength $outside] > 0 || [llength $misnamed] > 0} {
    puts "check_cells: FAIL, [llength $outside] of [llength $instances] instances outside the cell list,\
        [llength $misnamed] spare names that do not match their master; $spare_text"
    exit 1
}
puts "check_cells: PASS, [llength $instances] instances of [dict size $masters] masters in [dict size $defined] modules; $spare_text"
