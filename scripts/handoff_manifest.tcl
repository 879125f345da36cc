# Manifest of the hand-off folder
# Usage: tclsh scripts/handoff_manifest.tcl FOLDER DESIGN COMMIT RUN

lassign $argv folder design commit run
set manifest $folder/MANIFEST.txt

proc checksum {path} {
    lindex [exec sha256sum $path] 0
}

# Kinds of file: pattern, mode, corner, content; @ takes the mode or the corner from the name
set kinds [list \
    "$design.gds"              - -          "layout with the kit's cells, filler and decap cells; the register-file macros are empty black boxes" \
    "$design.lef"              - -          "abstract: signal pins on M4 (west) and M5 (north, south), outline blocked on M1 to M7, VDD and VSS on M7" \
    "$design.v"                - -          "netlist without fill and tap cells" \
    "$design.spef"             - "slow fast" "extracted parasitics; the kit's extraction rules hold one model, so both corners read this file" \
    "$design.*_*.lib"          @ @          "timing model, one session for its mode and corner" \
    "$design.*_*.sdc"          @ @          "boundary constraints, read with the timing model of the same mode and corner" \
    "$design.*.sdc"            @ -          "constraints of the flat netlist, read with the netlist and the SPEF" \
    "trunk_report*.txt"        - -          "trunk report" \
    "clock_report_*_*.txt"     @ @          "trunk report: arrivals at every gate and leaf, insertion and skew" \
]

set rows {}
set listed {}
foreach {pattern mode corner content} $kinds {
    foreach path [lsort [glob -nocomplain -directory $folder $pattern]] {
        set name [file tail $path]
        if {$name in $listed} continue
        lappend listed $name
        set file_mode $mode
        set file_corner $corner
        if {![regexp {\.(\w+)_(slow|fast)\.(lib|sdc)$} $name -> file_mode file_corner] &&
            ![regexp {^clock_report_(\w+)_(slow|fast)\.txt$} $name -> file_mode file_corner] && $mode eq "@"} {
            regexp {\.(\w+)\.sdc$} $name -> file_mode
        }
        lappend rows [list $name $file_mode $file_corner $content [string range [checksum $path] 0 15]]
    }
}
foreach path [glob -nocomplain -directory $folder *] {
    set name [file tail $path]
    if {$name ni $listed && $name ne [file tail $manifest]} {
        puts stderr "handoff_manifest: $name fits no kind of view"
        exit 1
    }
}

set channel [open $manifest w]
puts $channel "Hand-off views of $design"
puts $channel ""
puts $channel "Commit: $commit (git describe)"
puts $channel "Run: $run, the layout in build/final that every file below comes from"
puts $channel "Made by: make handoff"
puts $channel ""
puts $channel [format "%-28s %-6s %-10s %-14s %-10s %-17s %s" File Mode Corner Commit Run SHA-256 Content]
foreach row $rows {
    lassign $row name mode corner content sum
    puts $channel [format "%-28s %-6s %-10s %-14s %-10s %-17s %s" $name $mode [join $corner ,] $commit $run $sum $content]
}
close $channel
puts "handoff: [llength $rows] files in $folder, listed in $manifest"
