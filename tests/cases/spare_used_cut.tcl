# The first planned input of a spare that the change takes goes back to the tie net it left.
set plan [open $::env(SPARE_USED)]
foreach line [split [read $plan] \n] {
    lassign [split $line \t] kind instance pin from to
    if {$kind eq "connect" && $from ne "-"} break
}
close $plan
set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
$iterm disconnect
$iterm connect [[ord::get_db_block] findNet $from]
puts "case: $instance/$pin back on $from"
