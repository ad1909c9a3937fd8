# ============================================================================
# eco2_edit.tcl    Pin moves of a metal-only change
# ============================================================================

# Every net whose pins change is kept in touched, so that its wires alone
# are routed again.
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "ECO net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc eco_connect {name pin net_name} {
    global block
    set cell [$block findInst $name]
    set net  [$block findNet $net_name]
    if {$cell eq "NULL" || $net eq "NULL"} {
        error "ECO connection $name/$pin to $net_name names a missing object"
    }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO connection names a missing pin $name/$pin"
    }
    touch [$iterm getNet]

    # The spares are dont_touch, so that no repair resizes or removes them,
    # and keep it once connected.
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $cell setDoNotTouch $kept
    touch $net
}
