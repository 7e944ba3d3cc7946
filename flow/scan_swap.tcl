source flow/settings.tcl
source flow/platform.tcl
read_db $results/pdn.odb

# SCAN FLOPS
# Each plain flop is replaced by the scan flop of the same drive and threshold. Until the chains
# are stitched, every scan flop shifts from its own output.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_masters $master]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Scan flops: $swapped"

write_db $results/scan_swap.odb
