# usage: SIMULATE="COMMAND" tclsh scripts/scan_shift.tcl gsd_partition|gsd_top
# SIMULATE runs a four-state simulation of the file list given after it and
# exits non-zero on an error of the testbench.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/spares.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {text} {
    puts stderr "scan shift: $text"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set design [lindex $argv 0]
if {$design ni {gsd_partition gsd_top}} {
    fail "unknown design '$design'"
}
if {[setting SIMULATE ""] eq ""} {
    fail "SIMULATE is not set"
}
set stage [setting SCAN_STAGE 9_detail_route]
set kit [setting KIT_DIR build/kit]
set pnr [setting PNR_DIR build/pnr]
set out [file join [setting DFT_DIR build/dft] scan_shift $design]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
file delete -force $out
file mkdir $out

# netlists from the stitched layouts, unless given
set levels [expr {$design eq "gsd_top" ? {gsd_top gsd_partition} : {gsd_partition}}]
set netlists [setting SCAN_NETLISTS ""]
set export {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            odb::dbInst_destroy $inst
        }
    }
    write_verilog $::env(NETLIST)
}
if {$netlists ne ""} {
    set levels {}
    puts "scan shift: netlists $netlists"
}
foreach level $levels {
    set lefs [list [file join $kit sg13g2_tech.lef] [file join $kit sg13g2_stdcell.lef] \
        [file join $sram_dir lef $sram.lef]]
    if {$level eq "gsd_top"} {
        lappend lefs [file join build gsd_partition views gsd_partition.lef]
    }
    set def [file join $pnr $level $stage.def]
    foreach view [concat $lefs [list $def]] {
        if {![file readable $view]} {
            fail "cannot read $view"
        }
    }
    set netlist [file join $out $level.v]
    set log [file join $out $level.export.log]
    write_text [file join $out export.tcl] $export
    set ::env(LEFS) $lefs
    set ::env(DEF) $def
    set ::env(NETLIST) $netlist
    if {[catch {exec openroad -exit -no_init [file join $out export.tcl] > $log 2>@1}]} {
        fail "writing $netlist from $def failed, see $log"
    }
    lappend netlists $netlist
    puts "scan shift: $netlist from $def"
}

# netlist reader
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc find_net {module name} {
    upvar #0 alias_$module alias
    while {[info exists alias($name)]} {
        set name $alias($name)
    }
    return $name
}

proc read_netlist {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\mendmodule\M} $text {endmodule;} text
    set module ""
    foreach statement [split $text \;] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
            set module $name
            lappend ::modules $module
            set ::ports($module) {}
            set ::instances($module) {}
            continue
        }
        if {$statement eq "endmodule"} {
            set module ""
            continue
        }
        if {$module eq ""} {
            fail "text outside a module in $path: [string range $statement 0 60]"
        }
        if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction range msb lsb names]} {
            foreach name [split $names ,] {
                set name [net_name $name]
                if {$range eq ""} {
                    dict set ::ports($module) $name [list $direction 1]
                } else {
                    dict set ::ports($module) $name [list $direction [expr {abs($msb - $lsb) + 1}]]
                }
            }
            continue
        }
        if {[regexp {^(wire|supply0|supply1|tri)\M} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|\S+)$} $statement -> left right]} {
            set left [net_name $left]
            set right [net_name $right]
            if {[regexp {^\d+'} $right]} {
                continue
            }
            lappend ::assigns($module) [list $left $right]
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
            set name [net_name $name]
            set pins {}
            foreach {- pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)} $body] {
                dict set pins $pin $connection
            }
            lappend ::instances($module) $name
            set ::cell($module,$name) $cell
            set ::pins($module,$name) $pins
            set ::text($module,$name) $statement
            continue
        }
        fail "unparsed line in $path: [string range $statement 0 80]"
    }
}

# pins of an instance as {pin bit} and net, with buses split into bits
proc instance_bits {module name} {
    set cell $::cell($module,$name)
    set bits {}
    dict for {pin connection} $::pins($module,$name) {
        if {[string index $connection 0] eq "\{"} {
            set items [split [string trim $connection "{} \t\n"] ,]
            set index [llength $items]
            foreach item $items {
                incr index -1
                lappend bits "$pin\[$index\]" [net_name $item]
            }
        } elseif {[info exists ::ports($cell)] && [dict exists $::ports($cell) $pin] \
                && [lindex [dict get $::ports($cell) $pin] 1] > 1} {
            set net [net_name $connection]
            for {set index 0} {$index < [lindex [dict get $::ports($cell) $pin] 1]} {incr index} {
                lappend bits "$pin\[$index\]" "$net\[$index\]"
            }
        } else {
            lappend bits $pin [net_name $connection]
        }
    }
    return $bits
}

proc is_flop {cell} {
    return [string match sg13g2_sdf* $cell]
}

# single-input cells that a chain may pass through, and whether they invert
proc passes {cell} {
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        return 0
    }
    if {[string match sg13g2_inv_* $cell]} {
        return 1
    }
    return ""
}

proc is_output {cell pin} {
    regsub {\[\d+\]$} $pin {} pin
    if {[info exists ::ports($cell)]} {
        return [expr {[dict exists $::ports($cell) $pin] && [lindex [dict get $::ports($cell) $pin] 0] eq "output"}]
    }
    return [expr {$pin in {X Y Q Q_N GCLK L_HI L_LO A_DOUT B_DOUT}}]
}

# Each module keeps its ports, its instances' statements, and for every net
# the pins it drives and reaches. An assign joins two names into one net.
proc index_module {module} {
    upvar #0 alias_$module alias
    array unset alias
    if {[info exists ::assigns($module)]} {
        foreach pair $::assigns($module) {
            lassign $pair left right
            set left [find_net $module $left]
            set right [find_net $module $right]
            if {$left ne $right} {
                set alias($left) $right
            }
        }
    }
    upvar #0 sinks_$module sinks
    upvar #0 outputs_$module outputs
    upvar #0 drivers_$module drivers
    array unset sinks
    array unset outputs
    array unset drivers
    foreach name $::instances($module) {
        set cell $::cell($module,$name)
        foreach {pin net} [instance_bits $module $name] {
            set net [find_net $module $net]
            set ::bit($module,$name,$pin) $net
            if {[is_output $cell $pin]} {
                lappend drivers($net) "$name/$pin"
            } else {
                lappend sinks($net) [list $name $pin]
            }
        }
    }
    dict for {port info} $::ports($module) {
        lassign $info direction width
        set bits [expr {$width == 1 ? [list $port] : {}}]
        for {set index 0} {$width > 1 && $index < $width} {incr index} {
            lappend bits "$port\[$index\]"
        }
        foreach bit $bits {
            if {$direction eq "output"} {
                lappend outputs([find_net $module $bit]) $bit
            } else {
                lappend drivers([find_net $module $bit]) $bit
            }
        }
    }
}

# A chain net with two drivers shifts X wherever they disagree.
proc check_drivers {module net} {
    upvar #0 drivers_$module drivers
    if {[info exists drivers($net)] && [llength $drivers($net)] > 1} {
        set problem "$module: net $net has [llength $drivers($net)] drivers ([join $drivers($net) {, }])"
        if {$problem ni $::problems} {
            lappend ::problems $problem
        }
    }
}

# Scan points reached from a net through buffers and inverters: a flop's
# SCD, a scan input of a lower module, or a scan output of this one.
proc scan_points {module net} {
    upvar #0 sinks_$module sinks
    upvar #0 outputs_$module outputs
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        check_drivers $module $net
        if {[info exists outputs($net)]} {
            foreach port $outputs($net) {
                if {[string match {scan_out\[*\]} $port]} {
                    lappend found [list port $port $parity]
                }
            }
        }
        if {![info exists sinks($net)]} {
            continue
        }
        foreach sink $sinks($net) {
            lassign $sink name pin
            set cell $::cell($module,$name)
            if {[is_flop $cell] && $pin eq "SCD"} {
                lappend found [list flop $name $parity]
            } elseif {[info exists ::ports($cell)] && [string match {scan_in\[*\]} $pin]} {
                lappend found [list block $name $pin $parity]
            } elseif {[set inverts [passes $cell]] ne "" && $pin eq "A"} {
                foreach output {X Y} {
                    if {[info exists ::bit($module,$name,$output)]} {
                        lappend queue [list $::bit($module,$name,$output) [expr {$parity ^ $inverts}]]
                    }
                }
            }
        }
    }
    return $found
}

# Follows one chain from a scan input port to a scan output port. Returns
# the length, the inversion, the port reached and the flops of this module.
proc trace_chain {module input} {
    if {[info exists ::traced($module,$input)]} {
        return $::traced($module,$input)
    }
    set net [find_net $module $input]
    set length 0
    set parity 0
    set flops {}
    set limit [expr {[llength $::instances($module)] + 1}]
    while {1} {
        set points [scan_points $module $net]
        if {[llength $points] == 0} {
            fail "$module: the chain from $input ends at net $net after $length flops"
        }
        if {[llength $points] > 1} {
            fail "$module: the chain from $input forks at net $net: $points"
        }
        set point [lindex $points 0]
        switch [lindex $point 0] {
            port {
                set result [list $length [expr {$parity ^ [lindex $point 2]}] [lindex $point 1] $flops]
                set ::traced($module,$input) $result
                return $result
            }
            flop {
                set name [lindex $point 1]
                lappend flops $name
                incr length
                set parity [expr {$parity ^ [lindex $point 2]}]
                if {![info exists ::bit($module,$name,Q)]} {
                    fail "$module: flop $name of the chain from $input has no Q net"
                }
                set net $::bit($module,$name,Q)
            }
            block {
                lassign $point - name pin inverts
                set cell $::cell($module,$name)
                lassign [trace_chain $cell $pin] inner_length inner_parity inner_end
                incr length $inner_length
                set parity [expr {$parity ^ $inverts ^ $inner_parity}]
                if {![info exists ::bit($module,$name,$inner_end)]} {
                    fail "$module: $name/$inner_end is not connected"
                }
                set net $::bit($module,$name,$inner_end)
            }
        }
        if {[llength $flops] > $limit} {
            fail "$module: the chain from $input loops"
        }
    }
}

set ::modules {}
set ::problems {}
foreach netlist $netlists {
    read_netlist $netlist
}
foreach module $::modules {
    index_module $module
}
if {$design ni $::modules} {
    fail "no module $design in $netlists"
}

# trace every chain of the design
dict for {port info} $::ports($design) {
    if {$port eq "scan_in"} {
        set chain_count [lindex $info 1]
    }
}
if {![info exists chain_count]} {
    fail "$design has no scan_in port"
}
# Unused spare flops of the design stay off the chains; every other scan
# flop must be on one.
proc spare_flops {module} {
    upvar #0 sinks_$module sinks
    upvar #0 outputs_$module outputs
    set kinds {}
    foreach name $::instances($module) {
        set kind [spare_kind $name $::cell($module,$name)]
        if {$kind ne ""} {
            dict set kinds $name $kind
        }
    }
    set ties {}
    dict for {name kind} $kinds {
        if {$kind ne "tielo" || ![info exists ::bit($module,$name,L_LO)]} {
            continue
        }
        set net $::bit($module,$name,L_LO)
        set spare [expr {![info exists outputs($net)]}]
        foreach sink [expr {[info exists sinks($net)] ? $sinks($net) : {}}] {
            if {![dict exists $kinds [lindex $sink 0]]} {
                set spare 0
            }
        }
        if {$spare} {
            dict set ties $net 1
        }
    }
    set unused {}
    dict for {name kind} $kinds {
        if {$kind ne "sdfrbpq_1"} {
            continue
        }
        set held 1
        foreach pin {CLK D SCD SCE RESET_B} {
            if {![info exists ::bit($module,$name,$pin)] || ![dict exists $ties $::bit($module,$name,$pin)]} {
                set held 0
            }
        }
        if {[info exists ::bit($module,$name,Q)] && [info exists sinks($::bit($module,$name,Q))]} {
            set held 0
        }
        if {$held} {
            lappend unused $name
        }
    }
    return $unused
}

set report {}
set on_chains 0
set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $design "scan_in\[$index\]"] length parity end flops
    if {$end ne "scan_out\[$index\]"} {
        fail "$design: scan_in\[$index\] reaches $end"
    }
    if {$length == 0} {
        fail "$design: chain $index holds no flop"
    }
    set length_of($index) $length
    set parity_of($index) $parity
    incr on_chains [llength $flops]
    foreach flop $flops {
        dict set chained $flop 1
    }
    set ends [expr {[llength $flops] > 0 ? "[lindex $flops 0] to [lindex $flops end]" : "through the partitions"}]
    lappend report [format "chain %d: %d flops%s, %s" $index $length [expr {$parity ? ", inverted" : ""}] $ends]
}
set unused [spare_flops $design]
set scan_flops 0
set off {}
foreach name $::instances($design) {
    if {![is_flop $::cell($design,$name)] || $name in $unused} {
        continue
    }
    incr scan_flops
    if {![dict exists $chained $name]} {
        lappend off $name
    }
}
lappend report "$on_chains of $scan_flops scan flops of $design on its own chains,\
    [llength $unused] unused spare flops left out"
set report [concat $report $::problems]
foreach line $report {
    puts "scan shift: $line"
}
write_text [file join $out chains.txt] [join $report \n]\n
if {[llength $off] > 0} {
    fail "$design: [llength $off] scan flops are on no chain, such as [lrange $off 0 2]"
}
if {[setting SCAN_SHIFT_CASE ""] ne ""} {
    exit 0
}

# the flow's chain reports must agree with the traced lengths
proc flow_lengths {path} {
    set lengths {}
    foreach line [split [read_text $path] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] < 5 || ![string is integer -strict [lindex $fields 0]] \
                || ![string is integer -strict [lindex $fields 2]]} {
            fail "unparsed line in $path: $line"
        }
        dict set lengths [lindex $fields 0] [lindex $fields 2]
    }
    return $lengths
}
# The top's report gives the whole length of each chain, the partitions'
# flops included.
set chains_report [expr {[info exists ::env(CHAINS_REPORT)] ? $::env(CHAINS_REPORT) : [file join $pnr $design scan_chains.txt]}]
set reported [flow_lengths $chains_report]
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $reported $index]} {
        fail "the flow reports no chain $index"
    }
    if {[dict get $reported $index] != $length_of($index)} {
        fail "chain $index: the flow reports [dict get $reported $index] flops, the netlist holds $length_of($index)"
    }
}

# Each chain is filled once and then shifted out with a further chain length
# and 64 bits behind it, so the longest chain sets the pattern length.
set longest 0
set lengths {}
set inverted {}
for {set index 0} {$index < $chain_count} {incr index} {
    set longest [expr {max($longest, $length_of($index))}]
    append lengths "        $index: chain_length = $length_of($index);\n"
    append inverted "        $index: chain_inverted = $parity_of($index);\n"
}
write_text [file join $out chains.vh] [string cat \
    "localparam CHAINS = $chain_count;\n" \
    "localparam PATTERN_BITS = [expr {2 * $longest + 64}];\n\n" \
    "function integer chain_length(input integer chain);\n" \
    "    case (chain)\n" $lengths \
    "        default: chain_length = 0;\n    endcase\nendfunction\n\n" \
    "function chain_inverted(input integer chain);\n" \
    "    case (chain)\n" $inverted \
    "        default: chain_inverted = 0;\n    endcase\nendfunction\n"]

# runs
set models [list [file join $kit sg13g2_udp.v] [file join $kit sg13g2_stdcell.v] \
    [file join $sram_dir verilog RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v] \
    [file join $sram_dir verilog $sram.v]]
foreach model $models {
    if {![file readable $model]} {
        fail "cannot read $model"
    }
}

proc simulate {run sources} {
    set list [file join $run sources.f]
    set lines [list "+incdir+$::out"]
    if {$::design eq "gsd_partition"} {
        lappend lines +define+PARTITION
    }
    write_text $list [join [concat $lines $::models $sources [list tests/scan_shift_tb.v]] \n]\n
    set started [clock seconds]
    set status [catch {exec timeout 1800 {*}$::env(SIMULATE) $list > [file join $run sim.log] 2>@1}]
    set seconds [expr {[clock seconds] - $started}]
    puts "scan shift: [file tail $run] run of $::design took $seconds s, [expr {$status ? "failed" : "passed"}]"
    return [expr {!$status}]
}

proc log_has {run pattern} {
    foreach line [split [read_text [file join $run sim.log]] \n] {
        if {[regexp $pattern $line]} {
            return 1
        }
    }
    return 0
}

proc log_tail {run} {
    puts [join [lrange [split [read_text [file join $run sim.log]] \n] end-20 end] \n]
}

set good [file join $out good]
file mkdir $good
if {![simulate $good $netlists]} {
    log_tail $good
    fail "$design: the shift failed"
}
if {![log_has $good "^scan shift: $chain_count chains, $chain_count passed, 0 failed"]} {
    log_tail $good
    fail "$design: the run ended without its summary"
}
if {[llength $::problems] > 0} {
    fail "$design: the shift passed, but [llength $::problems] chain nets have more than one driver"
}

# The check must fail on a copy with one link broken. The partition's copy
# has one SCD tied low in the middle of chain 3, and the top's copy bypasses
# one flop of chain 9, which leaves that chain one flop short.
if {$design eq "gsd_partition"} {
    set broken 3
    set flops [lindex [trace_chain gsd_partition "scan_in\[3\]"] 3]
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    set connection "1'b0"
    set damage "SCD of $victim tied low"
} else {
    set broken 9
    set flops [lindex [trace_chain gsd_top "scan_in\[9\]"] 3]
    set middle [expr {[llength $flops] / 2}]
    set skipped [lindex $flops $middle]
    set victim [lindex $flops [expr {$middle + 1}]]
    set connection "[dict get $::pins(gsd_top,$skipped) SCD] "
    set damage "$skipped bypassed"
}
set statement $::text($design,$victim)
if {[regsub {\.SCD\s*\([^()]*\)} $statement ".SCD($connection)" changed] != 1} {
    fail "$design: cannot rewire SCD of $victim"
}
set bad [file join $out broken]
set bad_netlist [file join $bad $design.v]
set original [read_text [lindex $netlists 0]]
set start [string first $statement $original]
if {$start < 0} {
    fail "$design: cannot find $victim in the netlist"
}
write_text $bad_netlist [string replace $original $start [expr {$start + [string length $statement] - 1}] $changed]
if {[simulate $bad [lreplace $netlists 0 0 $bad_netlist]]} {
    fail "$design: the shift passed with $damage"
}
if {![log_has $bad "^scan shift: chain $broken, "] || [log_has $bad "^scan shift: chain $broken, .* passed"]} {
    log_tail $bad
    fail "$design: the broken copy did not fail on chain $broken"
}
puts "scan shift: $design with $damage fails on chain $broken as it should"

# A copy whose first unused spare flop takes test_mode on D is out of the
# spare state, so that flop must count as a scan flop on no chain.
if {[llength $unused] == 0} {
    puts "scan shift: $design has no unused spare flop, the case of a released one is not run"
    exit 0
}
set victim [lindex [lsort $unused] 0]
set statement $::text($design,$victim)
if {[regsub {\.D\s*\([^()]*\)} $statement ".D(test_mode)" changed] != 1} {
    fail "$design: cannot rewire D of $victim"
}
set released [file join $out released]
set released_netlist [file join $released $design.v]
set start [string first $statement $original]
write_text $released_netlist [string replace $original $start [expr {$start + [string length $statement] - 1}] $changed]
set ::env(SCAN_NETLISTS) [lreplace $netlists 0 0 $released_netlist]
set ::env(SCAN_SHIFT_CASE) released
set ::env(DFT_DIR) [file join $released dft]
if {![catch {exec tclsh [info script] $design > [file join $released check.log] 2>@1}]} {
    fail "$design: the chain check passed $victim on test_mode and on no chain"
}
if {![regexp "scan shift: $design: 1 scan flops are on no chain, such as $victim" [read_text [file join $released check.log]]]} {
    puts [read_text [file join $released check.log]]
    fail "$design: the copy with $victim released failed for another reason"
}
puts "scan shift: $design with $victim on test_mode fails as an unchained scan flop, as it should"
