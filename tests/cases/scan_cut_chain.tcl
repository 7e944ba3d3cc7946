# Chain 5 is cut about halfway: one flop's shift input is left open.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set flops 0
while {$flops < 500} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        set pin [$inst findITerm SI]
    } else {
        set pin [$inst findITerm A]
    }
    set net [$pin getNet]
}
$pin disconnect
puts "Shift input of [$inst getName] left open"
