# A copy of the model whose rise arcs to ftx_data2[17] are 20 ps early in every table entry.
set file [open $model]
set lines [split [read -nonewline $file] \n]
close $file
set pin ""
set table 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {$pin eq "ftx_data2\[17\]" && [regexp {^\s*cell_rise\(} $line]} {
        set table 1
    } elseif {$table && [string trim $line] eq "\}"} {
        set table 0
    } elseif {$table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap number [split $numbers ,] { format %.2f [expr {$number - 20.0}] }] ,]$tail
    }
    lappend edited $line
}
set model $work/early_arc.lib
set file [open $model w]
puts $file [join $edited \n]
close $file
