# route_alone: detailed routing of a few changed nets on a routed database.
# A plain detailed_route there reroutes the whole block: on the route
# stage's database its first pass reached 14,698 violations at 40% after 20
# minutes, and the eco stage ended with 5,016. Here the router sees only the
# touched nets. Every other signal net is marked special for the run, with its wire
# detached (the router rewrites every wire it finds) and its guides cleared,
# and its shapes are copied onto special wires of its own net, which the
# router must avoid. The database's pin access is kept
# (-no_pin_access), so that new connections land where the old ones did.
# Afterwards each wire is attached to its net again.
# The caller opens global_route -start_incremental before its edits.

proc route_alone_copy_wire {wire swire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    set count 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    return $count
}

# The held shapes can leave a violation that no pass removes, and the
# stubborn passes then grow until each takes several minutes, so the passes
# are bounded. A held net in a violation that is left is then routed again
# with the touched ones, up to route_alone_attempts routes in all.
set route_alone_passes 8
set route_alone_attempts 4

# With fresh_access, the router computes pin access again, which cells new
# to the database need.
proc route_alone {touched drc_report {fresh_access 0}} {
    set block [ord::get_db_block]

    for {set attempt 1} {1} {incr attempt} {
        foreach net [dict values $touched] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental

        # Every held net's wire is copied to special wires of its own net,
        # so that its shapes stay on its own pins and the router sees them
        # all: a wire left out would be a short that the router never
        # reports.
        set held {}
        set swires {}
        set shapes 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
            lappend held $net
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set swire [odb::dbSWire_create $net ROUTED]
            lappend swires $swire
            incr shapes [route_alone_copy_wire $wire $swire]
        }
        # The touched nets lose their non-default rules: with the double
        # spacing of the clock rule, a leaf routed again among fixed
        # neighbours kept spacing violations at its pins. Sign-off holds
        # every net to the LEF's spacing.
        set ruled 0
        foreach net [dict values $touched] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr ruled
            }
        }
        set wires {}
        foreach net $held {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $wire detach
                lappend wires $net $wire
            }
            $net setSpecial
            $net clearGuides
        }
        puts "attempt $attempt: [dict size $touched] nets to route ($ruled lost a non-default rule), [llength $held] held, $shapes of their shapes kept as obstacles"

        set command [list detailed_route -output_drc $drc_report -droute_end_iter $::route_alone_passes -verbose 1]
        if {!$fresh_access} { lappend command -no_pin_access }
        set failed [catch {tee -variable ::route_alone_log $command} message]

        foreach swire $swires { odb::dbSWire_destroy $swire }
        foreach net $held { $net clearSpecial }
        foreach {net wire} $wires { $wire attach $net }
        set restored 0
        foreach {net wire} $wires {
            if {[$net getWire] eq $wire} { incr restored }
        }
        if {$restored != [llength $wires] / 2} { error "[expr {[llength $wires] / 2 - $restored}] held wires not restored" }
        if {!$failed} {
            set violations [drt::detailed_route_num_drvs]
            if {$violations == 0 || $attempt == $::route_alone_attempts} { return $violations }
            # A held net in a violation is in the way of a touched one: it
            # is routed again too, and the route runs again.
            set file [open $drc_report]
            set names [regexp -all -inline {net:(\S+)} [read $file]]
            close $file
            set more {}
            foreach {match name} $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $name] || $net in $more} continue
                lappend more $net
            }
            if {![llength $more]} { return $violations }
            global_route -start_incremental
            foreach net $more {
                route_alone_mark $net
                dict set touched [$net getName] $net
            }
            puts "attempt $attempt left $violations violations; [llength $more] held nets in them are routed again too"
            continue
        }

        # DRT-1231 on a pin without an access point: the nets of its cell
        # are routed again too
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_alone_log]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == $::route_alone_attempts} { error $message }
        global_route -start_incremental
        foreach {match pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { error "$message on $pin, whose cell was not found" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                    route_alone_mark $net
                    dict set touched [$net getName] $net
                }
            }
        }
        puts "attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins"
    }
    error "route_alone: no attempt left"
}

# The incremental global route gives new guides only to nets whose pins
# changed, so a net added to the touched ones has one pin taken off and put
# back (a kept cell's flag is lifted for it).
proc route_alone_mark {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { return }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    if {$kept} { $inst setDoNotTouch 1 }
}
