if {$argc != 4} {
    puts stderr "usage: tclsh manifest.tcl DESIGN FOLDER RUN COMMIT"
    exit 2
}
lassign $argv design folder run commit

proc fail {message} {
    puts stderr "manifest: $message"
    exit 1
}

if {$run eq ""} {
    fail "no run is named"
}
if {![regexp {^[0-9a-f]{40}(-dirty)?$} $commit]} {
    fail "'$commit' is not a commit"
}
set manifest $folder/manifest.tsv
file delete $manifest

source [file dirname [info script]]/views.tcl
set views [handoff_views $design]

# A missing or empty view fails the level, and so does a file that is not
# a view, because it would pass for one.
set missing {}
foreach view $views {
    set path $folder/[lindex $view 0]
    if {![file isfile $path] || [file size $path] == 0} {
        lappend missing [lindex $view 0]
    }
}
if {[llength $missing]} {
    fail "$folder: [llength $missing] views missing or empty: [join $missing {, }]"
}
set names [lmap view $views {lindex $view 0}]
set others {}
foreach path [glob -nocomplain -directory $folder *] {
    if {[file tail $path] ni $names} {
        lappend others [file tail $path]
    }
}
if {[llength $others]} {
    fail "$folder holds files that are not views: [join [lsort $others] {, }]"
}

set rows [list [join {file view corner bytes sha256 run commit} \t]]
foreach view $views {
    lassign $view name kind corner
    set path $folder/$name
    set sum [lindex [exec sha256sum $path] 0]
    lappend rows [join [list $name $kind $corner [file size $path] $sum $run $commit] \t]
}
set file [open $manifest.part w]
puts $file [join $rows \n]
close $file
file rename $manifest.part $manifest
puts "manifest: [llength $views] views of $design in $manifest"
