# PLAN
# The plan names each spare cell that the change takes, the tie net that each of its inputs
# leaves and the net it joins, and the loads that move to a new net. Every line is checked
# against the database before anything changes, so a plan written for another layout stops here.
proc read_plan {path} {
    set lines {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[lindex $fields 0] ni {net spare connect move}} { error "plan line cannot be read: $line" }
        lappend lines $fields
    }
    close $channel
    return $lines
}

proc plan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "plan names net $name, which the database lacks" }
    return $net
}

proc plan_pin {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "plan names cell $instance, which the database lacks" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "cell $instance has no pin $pin" }
    return $iterm
}

# Returns the names of the nets whose pins change, which are the nets to route again.
proc apply_plan {path} {
    set block [ord::get_db_block]
    set lines [read_plan $path]
    set touched [dict create]

    # CHECKS
    foreach fields $lines {
        switch -- [lindex $fields 0] {
            net {
                if {[$block findNet [lindex $fields 1]] ne "NULL"} { error "net [lindex $fields 1] already exists" }
            }
            spare {
                lassign $fields - instance master
                set inst [$block findInst $instance]
                if {$inst eq "NULL"} { error "spare $instance is not in the database" }
                if {[[$inst getMaster] getName] ne $master} { error "spare $instance is [[$inst getMaster] getName], not $master" }
            }
            connect {
                lassign $fields - instance pin from
                set net [[plan_pin $instance $pin] getNet]
                set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
                if {$current ne $from} { error "$instance/$pin is on $current, not $from as planned" }
            }
            move {
                lassign $fields - instance pin from
                set net [[plan_pin $instance $pin] getNet]
                if {$net eq "NULL" || [$net getName] ne $from} { error "$instance/$pin is not on $from as planned" }
            }
        }
    }

    # CONNECTIONS
    # Spares and their tie nets are dont_touch so that no repair takes them. They are released
    # only while their pins move, and held again after.
    foreach fields $lines {
        switch -- [lindex $fields 0] {
            net {
                set net [odb::dbNet_create $block [lindex $fields 1]]
                $net setSigType SIGNAL
                dict set touched [lindex $fields 1] 1
            }
            connect - move {
                lassign $fields - instance pin from to
                set iterm [plan_pin $instance $pin]
                set inst [$iterm getInst]
                set hold [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                if {$from ne "-"} {
                    set old [$iterm getNet]
                    set old_hold [$old isDoNotTouch]
                    $old setDoNotTouch 0
                    $iterm disconnect
                    $old setDoNotTouch $old_hold
                    dict set touched $from 1
                }
                set net [plan_net $to]
                set net_hold [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm connect $net
                $net setDoNotTouch $net_hold
                $inst setDoNotTouch $hold
                dict set touched $to 1
            }
        }
    }
    return [lsort [dict keys $touched]]
}
