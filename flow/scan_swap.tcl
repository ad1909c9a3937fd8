# ============================================================================
# scan_swap.tcl    Replace flops by scan flops, gates take scan_en
# ============================================================================

set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_net  [[$block findBTerm scan_en] getNet]

# The swap keeps each flop's name, place and nets. dbInst swapMaster needs
# matching pins, so the flop is rebuilt on the scan master instead.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> flop vt]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_swap $flop]_ASAP7_75t_$vt"]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}

# Clock gates open in shift, the root gates by the RTL and the leaf gates
# of synthesis here.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_net} {
        $enable disconnect
        $enable connect $scan_net
        incr gates
    }
}

remove_unloaded_ties
global_connect
puts "Scan swap: $swapped flops swapped, $kept kept plain, $gates clock gates moved to scan_en"
