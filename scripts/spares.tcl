# Spare cells of the layouts, as scripts/spares.py reads them. A cell
# is an unused spare when its name is spare_cNN_<cell>_<k>, its master is
# sg13g2_<cell>, every input is on a spare tie net and no output drives a
# load. A spare tie net is driven by a spare sg13g2_tielo and loads spares
# alone. Any other cell with a spare's name is an ordinary cell.

set spare_pins {
    inv_2 {A Y}
    nand2_1 {{A B} Y}
    nor2_1 {{A B} Y}
    or2_1 {{A B} X}
    and2_1 {{A B} X}
    xor2_1 {{A B} X}
    mux2_1 {{A0 A1 S} X}
    a21oi_1 {{A1 A2 B1} Y}
    o21ai_1 {{A1 A2 B1} Y}
    buf_8 {A X}
    dlygate4sd3_1 {A X}
    sdfrbpq_1 {{CLK D SCD SCE RESET_B} Q}
    tielo {{} L_LO}
}

# the cell of a spare's name, or "" where the name and master do not agree
proc spare_kind {name master} {
    set name [string trimleft [lindex [split $name /] end] \\]
    if {![regexp {^spare_c\d+_(\w+)_\d+$} $name -> cell] || ![dict exists $::spare_pins $cell]} {
        return ""
    }
    if {$master ne "sg13g2_$cell"} {
        return ""
    }
    return $cell
}

proc spare_cluster {name} {
    regexp {^spare_c(\d+)_} [lindex [split $name /] end] -> cluster
    return $cluster
}

# Spares of a layout database: a dict with the unused spares, the spare tie
# nets and the cells with a spare's name outside the spare state (loose),
# each a dict keyed by name. A loose cell counts as an ordinary cell.
proc spare_state {block} {
    set state [dict create unused {} ties {} loose {}]
    set kinds {}
    foreach inst [$block getInsts] {
        set kind [spare_kind [$inst getName] [[$inst getMaster] getName]]
        if {$kind ne ""} {
            dict set kinds [$inst getName] $kind
        } elseif {[string match spare_* [$inst getName]]} {
            dict set state loose [$inst getName] 1
        }
    }
    dict for {name kind} $kinds {
        if {$kind ne "tielo"} {
            continue
        }
        set net [[[$block findInst $name] findITerm L_LO] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set spare 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![dict exists $kinds [[$iterm getInst] getName]]} {
                set spare 0
            }
        }
        if {$spare} {
            dict set state ties [$net getName] 1
        }
    }
    set held_of {}
    dict for {name kind} $kinds {
        set inst [$block findInst $name]
        lassign [dict get $::spare_pins $kind] inputs outputs
        set held 1
        foreach pin $inputs {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![dict exists $state ties [$net getName]]} {
                set held 0
            }
        }
        foreach pin $outputs {
            set net [[$inst findITerm $pin] getNet]
            if {$kind ne "tielo" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set held 0
            }
            if {$kind eq "tielo" && $net ne "NULL" && ![dict exists $state ties [$net getName]]} {
                set held 0
            }
        }
        dict set held_of $name $held
    }

    dict for {name kind} $kinds {
        if {[dict get $held_of $name]} {
            dict set state unused $name $kind
        } else {
            dict set state loose $name 1
        }
    }
    return $state
}

# one line on the spares of a layout
proc spare_summary {state} {
    set unused [dict get $state unused]
    if {[dict size $unused] == 0 && [dict size [dict get $state loose]] == 0} {
        return "no spare cells"
    }
    set ties [llength [lsearch -all [dict values $unused] tielo]]
    set flops [llength [lsearch -all [dict values $unused] sdfrbpq_1]]
    set clusters [lsort -unique [lmap name [dict keys $unused] {spare_cluster $name}]]
    set text "[expr {[dict size $unused] - $ties}] spare cells and $ties spare tie cells in [llength $clusters] clusters, $flops of them flops"
    if {[dict size [dict get $state loose]] > 0} {
        append text ", [dict size [dict get $state loose]] cells with a spare's name outside the spare state, taken as ordinary cells [lrange [dict keys [dict get $state loose]] 0 2]"
    }
    return $text
}
