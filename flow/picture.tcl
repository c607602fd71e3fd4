source [file join [file dirname [info script]] settings.tcl]

set stage [setting STAGE 6_detail_place]
foreach lef $lefs {
    read_lef $lef
}
read_def [file join $results $stage.def]

save_image -width 2400 [file join $results $stage.png]
