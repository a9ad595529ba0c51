if {$argc != 4} {
    puts stderr "usage: tclsh collect.tcl DESIGN SOURCE DESTINATION GENERATOR"
    exit 2
}
lassign $argv design source destination generator

proc fail {message} {
    puts stderr "collect: $message"
    exit 1
}

proc open_source {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return [open $path rb]
}

proc copy_view {from to {header ""}} {
    set input [open_source $from]
    set output [open $to.part wb]
    if {$header ne ""} {
        puts $output $header
    }
    fcopy $input $output
    close $input
    close $output
    file rename -force $to.part $to
}

file mkdir $destination

# layout, netlist and parasitics
copy_view $source/final.gds $destination/$design.gds
copy_view $source/final.v $destination/$design.v
foreach corner {SS TT FF} {
    copy_view $source/${design}_$corner.spef $destination/${design}_$corner.spef
}

# abstract and timing models
# The header names the script and nothing that changes from one run or
# machine to another, so that a rebuild writes the committed bytes. The
# run is named in the manifest.
copy_view $source/$design.lef $destination/$design.lef \
    "# $design abstract, written by $generator"
foreach corner {SS TT FF} {
    copy_view $source/${design}_$corner.lib $destination/${design}_$corner.lib \
        "/* ${design}_$corner timing model, written by $generator */"
}
