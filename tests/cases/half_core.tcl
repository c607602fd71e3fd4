# the northern half of the rows and of the core taken away leaves a core about four times as wide as tall
read_db $env(LAYOUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $middle} {
        odb::dbRow_destroy $row
    }
}
set half [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] $middle
$block setCoreArea $half
write_db $env(BAD)
