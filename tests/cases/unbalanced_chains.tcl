source [file join [file dirname [info script]] .. .. flow settings.tcl]

foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results [setting STAGE 6_detail_place].def]
set block [ord::get_db_block]

# scan pins reached from a net through buffers and inverters
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found flop $iterm
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found block $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 2} {
        error "net [$net getName] reaches [expr {[llength $found] / 2}] scan pins"
    }
    return $found
}

# Walks a chain and returns its top segments, each as its flops and the
# block pin or port after them.
proc segments {index} {
    set result {}
    set segment {}
    set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
    while 1 {
        lassign [scan_sinks $net] kind pin
        if {$kind eq "flop"} {
            lappend segment [$pin getInst]
            set net [[[$pin getInst] findITerm Q] getNet]
            continue
        }
        if {[llength $segment] > 0} {
            lappend result [list $segment $pin]
        }
        set segment {}
        if {$kind eq "port"} {
            return $result
        }
        set net [[[$pin getInst] findITerm scan_out\[$index\]] getNet]
    }
}

# The top segments of chains 0 to 7 leave their chains and follow the last
# flop of chain 8, as in the stitch that put every top clk flop on chain 8.
set moves {}
foreach index {0 1 2 3 4 5 6 7} {
    lappend moves {*}[segments $index]
}
set tail [[[lindex [segments 8] end 0 end] findITerm Q] getNet]
foreach move $moves {
    lassign $move flops after
    set first [[lindex $flops 0] findITerm SCD]
    $after connect [$first getNet]
    $first connect $tail
    set tail [[[lindex $flops end] findITerm Q] getNet]
}
[$block findBTerm scan_out\[8\]] connect $tail
write_def $env(BAD_DEF)
