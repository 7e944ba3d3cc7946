# A copy of the routed ECO's first report whose line 10 stops after the slack, as a report cut
# short would. The copy goes to the work folder.
set stage eco
set lines [read_lines [dict get $reports $stage]]
lset lines 9 [join [lrange [split [lindex $lines 9] \t] 0 1] \t]
write_lines $work/${stage}_hold_endpoints.txt $lines
dict set reports $stage $work/${stage}_hold_endpoints.txt
