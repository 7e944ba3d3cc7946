# A copy of the routed ECO report whose line 10 stops after the slack, as a report cut short
# would. The copy goes to the work folder.
set lines [read_lines [dict get $reports eco]]
lset lines 9 [join [lrange [split [lindex $lines 9] \t] 0 1] \t]
write_lines $work/eco_hold_endpoints.txt $lines
dict set reports eco $work/eco_hold_endpoints.txt
