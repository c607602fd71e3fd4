source [file join [file dirname [info script]] settings.tcl]

read_views

# The netlist reader takes no parameter values on instances, which synthesis
# leaves on the hardened partitions, so a copy without them is read.
set channel [open $netlist]
set text [read $channel]
close $channel
set count [regsub -all {(\n\s*\S+)\s+#\((?:[^()]|\([^()]*\))*\)} $text {\1} text]
if {$count > 0} {
    set netlist [file join $results [file tail $netlist]]
    set channel [open $netlist w]
    puts -nonewline $channel $text
    close $channel
}
read_verilog $netlist
link_design $design
timing_setup

source [file join $root flow $level floorplan.tcl]
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
report_stage 1_floorplan 0
