source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [setting LAYOUT ""]
if {![file readable $layout]} {
    error "cannot read layout '$layout'"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $layout
}
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [setting SPEF ""]
